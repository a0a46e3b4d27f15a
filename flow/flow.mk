# Physical design flow

BENXI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= $(or $(THREADS),8)
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_DIR := flow
STAMP := $(FLOW_DIR)/stamp.sh

export FLOW_HOME NUM_CORES BENXI_ROOT
export TMPDIR := /tmp

# Cells that synthesis and the flow never use
# The platform bars the small drives and the scan and clock-gate cells. DFFHQx4
# is added because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# Read a design's file list, or take every RTL file before it exists
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard rtl/lib/*.sv rtl/port/*.sv $(2)))

PCU_PORT_FILES ?= $(call design_files,designs/pcu_port.json,)
BENXI_PCU_FILES ?= $(call design_files,design.json,rtl/top/*.sv)

# Settings of each level
pcu_port_FILES = $(PCU_PORT_FILES)
pcu_port_VT = L R
pcu_port_TOP_LAYER = M5
pcu_port_DENSITY = 0.68
pcu_port_ASYNC = rx_rst_n
pcu_port_MACRO_LEFS =
pcu_port_MACRO_LIBS =
pcu_port_FLOORPLAN = 2_1_scan 2_2_floorplan 2_4_pins 2_5_tap 2_6_pdn

benxi_pcu_FILES = $(BENXI_PCU_FILES)
benxi_pcu_VT = L R
benxi_pcu_TOP_LAYER = M7
benxi_pcu_DENSITY = 0.68
benxi_pcu_ASYNC = core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3
benxi_pcu_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/pcu_port/abstract/pcu_port.lef
benxi_pcu_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/pcu_port/abstract/pcu_port_ss.lib
benxi_pcu_FLOORPLAN = 2_1_scan 2_2_floorplan 2_3_macros 2_4_pins 2_5_tap 2_6_pdn

PLACE_STAGES = 3_1_global 3_2_stitch 3_3_resize 3_4_repair 3_5_detail

# Script of each stage
script_2_1_scan = common/scan_swap.tcl
script_2_2_floorplan = $(1)/floorplan.tcl
script_2_3_macros = $(1)/macros.tcl
script_2_4_pins = $(1)/pins.tcl
script_2_5_tap = common/tap.tcl
script_2_6_pdn = $(1)/pdn.tcl
script_3_1_global = common/global_place.tcl
script_3_2_stitch = common/scan_stitch.tcl $(1)/scan_chains.tcl
script_3_3_resize = $(if $(filter benxi_pcu,$(1)),benxi_pcu/resize.tcl,common/resize.tcl)
script_3_4_repair = common/repair.tcl
script_3_5_detail = common/detail_place.tcl

# Session environment of a level
level_env = BENXI_LEVEL=$(1) BENXI_BUILD=build/$(1) BENXI_VT="$($(1)_VT)" \
  BENXI_TOP_LAYER=$($(1)_TOP_LAYER) BENXI_PLACE_DENSITY=$($(1)_DENSITY) \
  BENXI_ASYNC_PORTS="$($(1)_ASYNC)" BENXI_DONT_USE="$(FLOW_DONT_USE)" \
  BENXI_MACRO_LEFS="$($(1)_MACRO_LEFS)" BENXI_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  BENXI_SDC_FUNC=constraints/$(1).func.sdc BENXI_SDC_SHIFT=constraints/$(1).shift.sdc \
  BENXI_OFFSET_PATHS=$(FLOW_DIR)/$(1)/offset_paths.tcl

.PHONY: FORCE
FORCE:

# Synthesis through ORFS, redone when the sources or settings change
define synth_rules
build/$(1)/stamps/1_synth: FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $$($(1)_FILES) $(FLOW_DIR)/$(1)/config.mk -- "$(SYNTH_DONT_USE)"

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth
	@echo "synthesizing $(1)"
	rm -rf build/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	  WORK_HOME=build/$(1)/orfs NUM_CORES=$(NUM_CORES) BENXI_VERILOG_FILES="$$(abspath $$($(1)_FILES))" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > build/$(1)/1_synth.log 2>&1 \
	  || (tail -30 build/$(1)/1_synth.log; exit 1)
	@# Drop parameter overrides on black-box instances, which OpenROAD's reader refuses
	perl -0pe 's/\b(\w+) #\(\s*(?:\.\w+\([^()]*\),?\s*)+\)\s*(\S+ \()/$$$$1 $$$$2/g' \
	  build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt
	@grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells" build/$(1)/1_synth_stat.txt

synth-$(1): build/$(1)/1_synth.v
endef

# One OpenROAD session per stage, redone when its scripts change or the stage before it was redone
# $(1) level, $(2) stage, $(3) input file
define stage_rule
build/$(1)/stamps/$(2): FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(addprefix $(FLOW_DIR)/,$(call script_$(2),$(1))) $(FLOW_DIR)/common/setup.tcl \
	  $(if $(filter-out 2_1_scan,$(2)),constraints/$(1).func.sdc constraints/$(1).shift.sdc) \
	  -- "$(call level_env,$(1))"

build/$(1)/$(2).odb: $(3) build/$(1)/stamps/$(2) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS)
	@echo "running $(1) $(2)"
	@mkdir -p build/$(1)/logs
	$(call level_env,$(1)) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  $(FLOW_DIR)/$(firstword $(call script_$(2),$(1))) > build/$(1)/logs/$(2).log 2>&1 \
	  || (grep -E "ERROR|Error" build/$(1)/logs/$(2).log | tail -20; rm -f $$@; exit 1)
	@tail -3 build/$(1)/logs/$(2).log
endef

# The word before $(1) in the list $(2)
before = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(call before,$(1),$(wordlist 2,99,$(2))))

# The file a stage starts from
stage_input = $(if $(filter 2_1_scan,$(2)),build/$(1)/1_synth.v,build/$(1)/$(call before,$(2),$($(1)_FLOORPLAN) $(PLACE_STAGES)).odb)

# Placed timing of one mode at SS
define timing_rule
build/$(1)/stamps/timing_$(2): FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(FLOW_DIR)/common/timing.tcl $(FLOW_DIR)/common/setup.tcl constraints/$(1).$(2).sdc \
	  $(wildcard $(FLOW_DIR)/$(1)/offset_paths.tcl) -- "$(call level_env,$(1))"

build/$(1)/reports/timing_$(2).summary: build/$(1)/3_place.odb build/$(1)/stamps/timing_$(2)
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$(call level_env,$(1)) BENXI_MODE=$(2) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  $(FLOW_DIR)/common/timing.tcl > build/$(1)/logs/timing_$(2).log 2>&1 \
	  || (grep -E "ERROR|Error" build/$(1)/logs/timing_$(2).log | tail -20; exit 1)
	@cat $$@
endef

define level_rules
$(call synth_rules,$(1))
$(foreach stage,$($(1)_FLOORPLAN) $(PLACE_STAGES),$(eval $(call stage_rule,$(1),$(stage),$(call stage_input,$(1),$(stage)))))

build/$(1)/2_floorplan.odb: build/$(1)/$(lastword $($(1)_FLOORPLAN)).odb
	cp $$< $$@

build/$(1)/3_place.odb: build/$(1)/3_5_detail.odb
	cp $$< $$@

$(foreach mode,func shift,$(eval $(call timing_rule,$(1),$(mode))))

floorplan-$(1): build/$(1)/2_floorplan.odb
gpl-$(1): build/$(1)/3_1_global.odb
place-$(1): build/$(1)/2_floorplan.odb build/$(1)/3_place.odb build/$(1)/reports/timing_func.summary \
  build/$(1)/reports/timing_shift.summary
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1)
endef

$(eval $(call level_rules,pcu_port))
$(eval $(call level_rules,benxi_pcu))

# Partition views for the top, one session per corner
# A view is replaced only when its content changes, so that the top is not
# redone for an unchanged partition. The views come from the routed partition,
# or from the placed one with VIEW_STAGE=3_place, as in CI, which routes nothing.
VIEW_STAGE ?= 6_final

build/pcu_port/stamps/abstract: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOW_DIR)/pcu_port/abstract.tcl $(FLOW_DIR)/common/setup.tcl constraints/pcu_port.func.sdc \
	  -- "$(call level_env,pcu_port) $(VIEW_STAGE)"

build/pcu_port/abstract/written: build/pcu_port/$(VIEW_STAGE).odb build/pcu_port/stamps/abstract
	@echo "writing pcu_port views"
	@mkdir -p build/pcu_port/abstract/new build/pcu_port/logs
	for corner in SS TT FF; do \
	  $(call level_env,pcu_port) BENXI_VIEWS=build/pcu_port/abstract/new BENXI_CORNER=$$corner BENXI_STAGE=$(VIEW_STAGE) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) $(FLOW_DIR)/pcu_port/abstract.tcl \
	    > build/pcu_port/logs/abstract_$$corner.log 2>&1 \
	    || { grep -E "ERROR|Error" build/pcu_port/logs/abstract_$$corner.log | tail -20; exit 1; }; \
	done
	for view in pcu_port.lef pcu_port_ss.lib pcu_port_tt.lib pcu_port_ff.lib; do \
	  cmp -s build/pcu_port/abstract/new/$$view build/pcu_port/abstract/$$view \
	    || cp build/pcu_port/abstract/new/$$view build/pcu_port/abstract/$$view; \
	done
	touch $@

# Write the views when missing, and otherwise only on request
# The top's stages follow the views' dates, so a partition run that is still
# going on never starts the top, nor the top a partition run.
build/pcu_port/abstract/pcu_port.lef build/pcu_port/abstract/pcu_port_ss.lib \
  build/pcu_port/abstract/pcu_port_tt.lib build/pcu_port/abstract/pcu_port_ff.lib:
	$(MAKE) --no-print-directory abstract-pcu_port

abstract-pcu_port: build/pcu_port/abstract/written
.PHONY: abstract-pcu_port

# Floorplan and scan check of a placed level
check-floorplan-%: build/%/3_place.odb
	CHECK_LEVEL=$* CHECK_DB=build/$*/3_place.odb CHECK_TOP_LAYER=$($*_TOP_LAYER) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# CI places the partition only, so the plain target checks that level
check-floorplan: check-floorplan-pcu_port
check-floorplan-all: check-floorplan-pcu_port check-floorplan-benxi_pcu

# The check must fail on a floorplan that breaks the plan
test-check-floorplan: build/pcu_port/3_place.odb
	$(OPENROAD) -exit -no_splash tests/cases/check_floorplan_bad.tcl
	! CHECK_LEVEL=pcu_port CHECK_DB=build/pcu_port/check_floorplan_bad.odb CHECK_TOP_LAYER=M5 \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	@echo "check_floorplan failed on the bad floorplan, as it must"

.PHONY: check-floorplan check-floorplan-all test-check-floorplan

# Layout picture of each placed level
picture_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$($(1)_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $($(1)_MACRO_LEFS)

runs/%_place.png: build/%/3_place.odb $(FLOW_DIR)/common/layout_image.py
	$(call level_env,$*) $(OPENROAD) -exit -no_splash $(FLOW_DIR)/common/write_def.tcl > build/$*/logs/write_def.log 2>&1
	klayout -zz -rd def_file=build/$*/3_place.def -rd lefs="$(call picture_lefs,$*)" -rd png=$@ \
	  -rd width=1200 -rd height=$(if $(filter pcu_port,$*),480,260) \
	  -rd layers="OUTLINE:#7f9fc8 PLACEMENT_BLK:#e0a040" -r $(FLOW_DIR)/common/layout_image.py

pictures: runs/pcu_port_place.png runs/benxi_pcu_place.png
.PHONY: pictures

# Clock tree, routing and final views of the partition
CTS_STAGES = 4_1_cts 4_2_offsets 4_3_repair 4_4_shift
ROUTE_STAGES = 5_1_grt 5_2_route

script_4_1_cts = common/cts.tcl
script_4_2_offsets = $(1)/offsets.tcl $(1)/offset_report.tcl common/lockup_clock.tcl
script_4_3_repair = common/post_cts.tcl pcu_port/capture_delay.tcl pcu_port/hold_delay.tcl
script_4_4_shift = common/post_cts.tcl pcu_port/hold_delay.tcl
script_5_1_grt = common/global_route.tcl $(if $(filter pcu_port,$(1)),pcu_port/hold_delay.tcl)
script_5_3_eco = pcu_port/eco.tcl pcu_port/eco_apply.tcl
script_5_2_route = $(if $(filter benxi_pcu,$(1)),benxi_pcu/detail_route.tcl,common/detail_route.tcl)
script_5_4_finish = pcu_port/route_finish.tcl pcu_port/hold_delay.tcl
script_5_4_fix = benxi_pcu/route_fix.tcl benxi_pcu/route_fix_apply.tcl
script_5_5_power = benxi_pcu/power_eco.tcl
script_5_6_timing = benxi_pcu/route_timing.tcl benxi_pcu/route_timing_apply.tcl
script_5_7_hold = benxi_pcu/route_hold.tcl benxi_pcu/route_hold_apply.tcl benxi_pcu/offset_report.tcl
script_5_8_finish = benxi_pcu/route_finish.tcl
script_5_9_eco = benxi_pcu/route_eco.tcl benxi_pcu/route_eco_apply.tcl benxi_pcu/channel_m6.tcl \
  benxi_pcu/lockup_rehang.tcl common/lockup_clock.tcl benxi_pcu/offset_report.tcl
script_6_final = common/final.tcl $(1)/offset_report.tcl

env_4_3_repair = BENXI_MODE=func BENXI_INPUT=4_2_offsets.odb BENXI_OUTPUT=4_3_repair.odb
env_4_4_shift = BENXI_MODE=shift BENXI_INPUT=4_3_repair.odb BENXI_OUTPUT=4_4_shift.odb
env_5_5_power = BENXI_POWER_IN=5_4_fix BENXI_POWER_OUT=5_5_power

input_4_1_cts = 3_place
input_4_2_offsets = 4_1_cts
input_4_3_repair = 4_2_offsets
input_4_4_shift = 4_3_repair
input_5_1_grt = 4_cts
input_5_2_route = 5_1_grt
input_5_3_eco = 5_2_route
input_5_4_finish = 5_3_eco
input_5_4_fix = 5_3_eco
input_5_5_power = 5_4_fix
input_5_6_timing = 5_5_power
input_5_7_hold = 5_6_timing
input_5_8_finish = 5_7_hold
input_5_9_eco = 5_8_finish
input_6_final = 5_route

# One OpenROAD session per stage after placement
# $(1) level, $(2) stage
define late_stage_rule
build/$(1)/stamps/$(2): FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(addprefix $(FLOW_DIR)/,$(call script_$(2),$(1))) $(FLOW_DIR)/common/setup.tcl \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc -- "$(call level_env,$(1)) $(env_$(2))"

build/$(1)/$(2).odb: build/$(1)/$(input_$(2)).odb build/$(1)/stamps/$(2)
	@echo "running $(1) $(2)"
	@mkdir -p build/$(1)/logs
	$(call level_env,$(1)) $(env_$(2)) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  $(FLOW_DIR)/$(firstword $(call script_$(2),$(1))) > build/$(1)/logs/$(2).log 2>&1 \
	  || (grep -E "ERROR|Error" build/$(1)/logs/$(2).log | tail -20; rm -f $$@; exit 1)
	@tail -3 build/$(1)/logs/$(2).log
endef

$(foreach stage,$(CTS_STAGES) $(ROUTE_STAGES) 5_3_eco 5_4_finish 6_final,$(eval $(call late_stage_rule,pcu_port,$(stage))))

build/pcu_port/4_cts.odb: build/pcu_port/4_4_shift.odb
	cp $< $@

build/pcu_port/5_route.odb: build/pcu_port/5_4_finish.odb
	cp $< $@

# Stream the final layout with the platform's layer map, cells kept as instances
# The technology file names its LEFs relative to the DEF's folder, so it is
# generated for build/pcu_port; from elsewhere the GDS would lose its vias.
build/pcu_port/6_final.gds: build/pcu_port/6_final.odb
	@echo "streaming pcu_port"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/pcu_port/klayout.lyt --reference-dir build/pcu_port \
	  --lef-files $(call picture_lefs,pcu_port)
	klayout -zz -rd design_name=pcu_port -rd in_def=build/pcu_port/6_final.def \
	  -rd in_files="$(foreach vt,$(pcu_port_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=build/pcu_port/6_final.new.gds -rd tech_file=build/pcu_port/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/pcu_port/logs/6_gds.log 2>&1 \
	  || (tail -20 build/pcu_port/logs/6_gds.log; exit 1)
	mv build/pcu_port/6_final.new.gds $@

cts-pcu_port: build/pcu_port/4_cts.odb
route-pcu_port: build/pcu_port/5_route.odb
final-pcu_port: build/pcu_port/6_final.odb build/pcu_port/6_final.gds
.PHONY: cts-pcu_port route-pcu_port final-pcu_port

# Timing of a late stage in one mode and corner, one session each as at sign-off
# $(1) stage, $(2) mode, $(3) corner
define late_timing_rule
build/pcu_port/reports/timing_$(1)_$(2)_$(3).summary: build/pcu_port/$(1).odb $(FLOW_DIR)/common/stage_timing.tcl \
  $(FLOW_DIR)/pcu_port/offset_report.tcl constraints/pcu_port.$(2).sdc
	@mkdir -p build/pcu_port/reports build/pcu_port/logs
	$(call level_env,pcu_port) BENXI_STAGE=$(1) BENXI_MODE=$(2) BENXI_CORNER=$(3) \
	  BENXI_OFFSET_REPORT=$(FLOW_DIR)/pcu_port/offset_report.tcl \
	  $(OPENROAD) -exit -no_splash -threads 2 $(FLOW_DIR)/common/stage_timing.tcl \
	  > build/pcu_port/logs/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || (grep -E "ERROR|Error" build/pcu_port/logs/timing_$(1)_$(2)_$(3).log | tail -20; exit 1)
	@cat $$@
endef

$(foreach stage,4_cts 5_1_grt 6_final,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call late_timing_rule,$(stage),$(mode),$(corner))))))

late_timing = $(foreach mode,func shift,$(foreach corner,SS TT FF,build/pcu_port/reports/timing_$(1)_$(mode)_$(corner).summary))
timing-cts-pcu_port: $(call late_timing,4_cts)
timing-grt-pcu_port: $(call late_timing,5_1_grt)
timing-final-pcu_port: $(call late_timing,6_final)
.PHONY: timing-cts-pcu_port timing-grt-pcu_port timing-final-pcu_port

# Layout picture of the routed partition, cells over the upper routing layers
runs/pcu_port_route.png: build/pcu_port/6_final.odb $(FLOW_DIR)/common/layout_image.py
	klayout -zz -rd def_file=build/pcu_port/5_route.def -rd lefs="$(call picture_lefs,pcu_port)" -rd png=$@ \
	  -rd width=1200 -rd height=480 \
	  -rd layers="M5:#d8e8d0 M4:#f0dcc0 OUTLINE:#7f9fc8" -r $(FLOW_DIR)/common/layout_image.py

# Hand-off views of a routed level: GDS, netlist, SPEF and each mode's SDC,
# and for the partition its LEF and its Liberty of each corner
define views_rule
build/$(1)/views/written: build/$(1)/6_final.gds $(FLOW_DIR)/common/write_sdc.tcl \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(if $(filter pcu_port,$(1)),build/pcu_port/abstract/written)
	@mkdir -p build/$(1)/views build/$(1)/logs
	for mode in func shift; do \
	  $(call level_env,$(1)) BENXI_MODE=$$$$mode BENXI_VIEWS=build/$(1)/views \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) $(FLOW_DIR)/common/write_sdc.tcl \
	    > build/$(1)/logs/views_$$$$mode.log 2>&1 \
	    || { grep -E "ERROR|Error" build/$(1)/logs/views_$$$$mode.log | tail -20; exit 1; }; \
	done
	cp build/$(1)/6_final.gds build/$(1)/views/$(1).gds
	cp build/$(1)/6_final.v build/$(1)/views/$(1).v
	cp build/$(1)/6_final.spef build/$(1)/views/$(1).spef
	$(if $(filter pcu_port,$(1)),cp build/pcu_port/abstract/pcu_port.lef build/pcu_port/abstract/pcu_port_*.lib build/pcu_port/views/)
	ls build/$(1)/views
	touch $$@

views-$(1): build/$(1)/views/written
.PHONY: views-$(1)
endef

$(foreach level,pcu_port benxi_pcu,$(eval $(call views_rule,$(level))))

# Clock tree, routing and final views of the top
-include $(FLOW_DIR)/benxi_pcu/late.mk
