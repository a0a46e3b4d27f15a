# benxi_pcu clock tree, routing and final views

# The tree and offset stages run the top's own scripts
# The offsets follow the partition's insertion, so the figures that they read
# of it, from the partition's slow view or else its latest timing summary,
# go into the stamp. The summaries are never prerequisites, which would
# build the partition from here, nor stamped whole: the offset reports of a
# sign-off run write them again after the top is built.
benxi_pcu_script_4_1_cts = cts.tcl
benxi_pcu_script_4_2_offsets = offsets.tcl
benxi_pcu_insertion_4_1_cts =
benxi_pcu_insertion_4_2_offsets = $$(shell $(PYTHON) $(FLOW_DIR)/benxi_pcu/insertion_source.py \
  build/pcu_port/abstract/pcu_port_ss.lib build/pcu_port/reports)

# $(1) stage
define top_tree_rule
build/benxi_pcu/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $$@ $(FLOW_DIR)/benxi_pcu/$(benxi_pcu_script_$(1)) $(FLOW_DIR)/benxi_pcu/offset_report.tcl \
	  $(FLOW_DIR)/common/lockup_clock.tcl \
	  $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/benxi_pcu/insertion_source.py constraints/benxi_pcu.func.sdc \
	  -- "$(call level_env,benxi_pcu) $(benxi_pcu_insertion_$(1))"

build/benxi_pcu/$(1).odb: build/benxi_pcu/$(input_$(1)).odb build/benxi_pcu/stamps/$(1)
	@echo "running benxi_pcu $(1)"
	@mkdir -p build/benxi_pcu/logs
	$(call level_env,benxi_pcu) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  $(FLOW_DIR)/benxi_pcu/$(benxi_pcu_script_$(1)) > build/benxi_pcu/logs/$(1).log 2>&1 \
	  || (grep -E "ERROR|Error" build/benxi_pcu/logs/$(1).log | tail -20; rm -f $$@; exit 1)
	@grep -E "^(core_clk|cfg_clk) flops|^(offset|hierarchy|balance) " build/benxi_pcu/logs/$(1).log
endef

$(foreach stage,4_1_cts 4_2_offsets,$(eval $(call top_tree_rule,$(stage))))
$(foreach stage,4_3_repair 4_4_shift $(ROUTE_STAGES) 5_3_eco 5_4_fix 5_5_power 5_6_timing 5_7_hold 5_8_finish 5_9_eco 6_final,$(eval $(call late_stage_rule,benxi_pcu,$(stage))))

build/benxi_pcu/4_cts.odb: build/benxi_pcu/4_4_shift.odb
	cp $< $@

# Repair the routed database in seven stages
# 5_3_eco swaps RVT cells of the failing paths to LVT with the partition's
# scripts, since an LVT twin has the same footprint and pins. 5_4_fix
# repairs hold, slew and the clock pins on the extracted wires and routes
# again. 5_5_power adds M8 straps over the core and M5 straps in the
# channels between the SRAMs.
# 5_6_timing repairs setup, hold and slew once more on the extracted wires
# of the repaired database and routes again. 5_7_hold swaps LVT cells on the
# last hold misses and on the SRAM clock branches to RVT, which needs no
# routing. 5_8_finish gives the drivers of nets still over a slew or
# capacitance limit a larger drive and routes their nets again. 5_9_eco
# gives the endpoints still under 5 ps of hold at FF a hold buffer on the
# extracted wires, draws the SRAMs' topmost M6 straps into the channels
# between them, and routes every signal net again on its guides.
build/benxi_pcu/5_route.odb: build/benxi_pcu/5_9_eco.odb
	cp $< $@

# 5_7_hold brings the SRAM clocks back to the offset that the tree stage's
# timing report at SS measured
build/benxi_pcu/5_7_hold.odb: build/benxi_pcu/reports/timing_4_cts_func_SS.summary

# Stream the final layout with the partition's GDS merged in
# The SRAMs have LEF views only, so their cells stay empty in the GDS.
# 6_final_alone.gds leaves the partition empty as well, for checks of the
# top before the partition's own GDS exists.
# $(1) output, $(2) cells allowed to stay empty, $(3) GDS of the partition or nothing
define stream_rule
$(1): build/benxi_pcu/6_final.odb $(3)
	@echo "streaming benxi_pcu into $(1)"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/benxi_pcu/klayout.lyt --reference-dir build/benxi_pcu \
	  --lef-files $(call picture_lefs,benxi_pcu)
	GDS_ALLOW_EMPTY="$(2)" klayout -zz -rd design_name=benxi_pcu -rd in_def=build/benxi_pcu/6_final.def \
	  -rd in_files="$(foreach vt,$(benxi_pcu_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(3)" \
	  -rd seal_file="" -rd out_file=$(1:.gds=.new.gds) -rd tech_file=build/benxi_pcu/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/benxi_pcu/logs/$(notdir $(1:.gds=_gds.log)) 2>&1 \
	  || (tail -20 build/benxi_pcu/logs/$(notdir $(1:.gds=_gds.log)); exit 1)
	@if grep "^\[ERROR\]" build/benxi_pcu/logs/$(notdir $(1:.gds=_gds.log)); then rm -f $(1:.gds=.new.gds); exit 1; fi
	mv $(1:.gds=.new.gds) $(1)
endef

$(eval $(call stream_rule,build/benxi_pcu/6_final.gds,fake.*,build/pcu_port/6_final.gds))
$(eval $(call stream_rule,build/benxi_pcu/6_final_alone.gds,fake.*|pcu_port,))

cts-benxi_pcu: build/benxi_pcu/4_cts.odb
route-benxi_pcu: build/benxi_pcu/5_route.odb
final-benxi_pcu: build/benxi_pcu/6_final.odb build/benxi_pcu/6_final.gds
.PHONY: cts-benxi_pcu route-benxi_pcu final-benxi_pcu

# Timing of a late stage of the top in one mode and corner
# $(1) stage, $(2) mode, $(3) corner
define top_timing_rule
build/benxi_pcu/reports/timing_$(1)_$(2)_$(3).summary: build/benxi_pcu/$(1).odb $(FLOW_DIR)/common/stage_timing.tcl \
  $(FLOW_DIR)/benxi_pcu/offset_report.tcl constraints/benxi_pcu.$(2).sdc
	@mkdir -p build/benxi_pcu/reports build/benxi_pcu/logs
	$(call level_env,benxi_pcu) BENXI_STAGE=$(1) BENXI_MODE=$(2) BENXI_CORNER=$(3) \
	  BENXI_OFFSET_REPORT=$(FLOW_DIR)/benxi_pcu/offset_report.tcl \
	  $(OPENROAD) -exit -no_splash -threads 2 $(FLOW_DIR)/common/stage_timing.tcl \
	  > build/benxi_pcu/logs/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || (grep -E "ERROR|Error" build/benxi_pcu/logs/timing_$(1)_$(2)_$(3).log | tail -20; exit 1)
	@cat $$@
endef

$(foreach stage,4_cts 5_1_grt 6_final,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call top_timing_rule,$(stage),$(mode),$(corner))))))

top_timing = $(foreach mode,func shift,$(foreach corner,SS TT FF,build/benxi_pcu/reports/timing_$(1)_$(mode)_$(corner).summary))
timing-cts-benxi_pcu: $(call top_timing,4_cts)
timing-grt-benxi_pcu: $(call top_timing,5_1_grt)
timing-final-benxi_pcu: $(call top_timing,6_final)
.PHONY: timing-cts-benxi_pcu timing-grt-benxi_pcu timing-final-benxi_pcu

# Hold-buffer share of the standard-cell area at a stage
build/benxi_pcu/reports/hold_share_%.txt: build/benxi_pcu/%.odb $(FLOW_DIR)/benxi_pcu/hold_share.tcl
	$(call level_env,benxi_pcu) BENXI_STAGE=$* $(OPENROAD) -exit -no_splash -threads 1 \
	  $(FLOW_DIR)/benxi_pcu/hold_share.tcl > build/benxi_pcu/logs/hold_share_$*.log 2>&1 \
	  || (grep -E "ERROR|Error" build/benxi_pcu/logs/hold_share_$*.log | tail -20; exit 1)
	@cat $@

timing-cts-benxi_pcu: build/benxi_pcu/reports/hold_share_4_cts.txt
timing-grt-benxi_pcu: build/benxi_pcu/reports/hold_share_5_1_grt.txt
timing-final-benxi_pcu: build/benxi_pcu/reports/hold_share_6_final.txt

# Layout picture of the routed top, cells over the upper routing layers
runs/benxi_pcu_route.png: build/benxi_pcu/6_final.odb $(FLOW_DIR)/common/layout_image.py
	klayout -zz -rd def_file=build/benxi_pcu/5_route.def -rd lefs="$(call picture_lefs,benxi_pcu)" -rd png=$@ \
	  -rd width=1200 -rd height=260 \
	  -rd layers="M7:#d8e8d0 M6:#f0dcc0 OUTLINE:#7f9fc8" -r $(FLOW_DIR)/common/layout_image.py
