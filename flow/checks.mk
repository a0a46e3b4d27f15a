# Flat timing and the targets that sign-off does not measure

CHECKS := build/checks
STA ?= sta
CHECK_TIMEOUT ?= 1800
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
TARGET_CORNERS ?= SS TT FF

# Inputs of each level
# CHECK_INPUTS=estimate takes the latest databases before routing instead:
# make flat-estimate writes their netlists and estimated parasitics, and
# every figure from them is marked as an estimate. {corner} in a SPEF path
# is replaced by SS, TT or FF, as for sign-off's parasitics/CORNER.spef.
CHECK_INPUTS ?= final
ESTIMATE_TOP_DB ?= build/benxi_pcu/5_1_grt.odb
ESTIMATE_PORT_DB ?= build/pcu_port/5_1_grt.odb
ifeq ($(CHECK_INPUTS),estimate)
FLAT_TOP_NETLIST ?= $(CHECKS)/estimate/benxi_pcu.v
FLAT_PORT_NETLIST ?= $(CHECKS)/estimate/pcu_port.v
FLAT_TOP_SPEF ?= $(CHECKS)/estimate/benxi_pcu.spef
FLAT_PORT_SPEF ?= $(CHECKS)/estimate/pcu_port.spef
TARGET_TOP_DB ?= $(ESTIMATE_TOP_DB)
TARGET_PORT_DB ?= $(ESTIMATE_PORT_DB)
CHECK_ESTIMATE ?= yes
else
FLAT_TOP_NETLIST ?= build/benxi_pcu/6_final.v
FLAT_PORT_NETLIST ?= build/pcu_port/6_final.v
FLAT_TOP_SPEF ?= build/benxi_pcu/6_final.spef
FLAT_PORT_SPEF ?= build/pcu_port/6_final.spef
TARGET_TOP_DB ?= build/benxi_pcu/6_final.odb
TARGET_PORT_DB ?= build/pcu_port/6_final.odb
CHECK_ESTIMATE ?= no
endif
FLAT_SDC ?= constraints/benxi_pcu.{mode}.sdc
PORT_SDC ?= constraints/pcu_port.func.sdc
TARGET_TOP_IR ?= build/signoff/benxi_pcu/report.json
TARGET_PORT_IR ?= build/signoff/pcu_port/report.json
TARGET_OFFSET_PLAN ?= $(FLOW_DIR)/pcu_port/offset_report.tcl
TARGET_TOP_OFFSET_PLAN ?= $(FLOW_DIR)/benxi_pcu/offset_report.tcl

# Offsets measured on each level's tree at each corner, which are the routed offsets' plan,
# and the top's offsets on the inputs checked, which give the partitions' clock pins
# The late timing rules write them (make timing-cts-pcu_port timing-cts-benxi_pcu timing-final-benxi_pcu).
TARGET_PORT_TREE_REPORT ?= build/pcu_port/reports/clock_offsets_4_cts_{corner}.txt
TARGET_TOP_TREE_REPORT ?= build/benxi_pcu/reports/clock_offsets_4_cts_{corner}.txt
TARGET_TOP_FINAL_REPORT ?= build/benxi_pcu/reports/clock_offsets_$(if $(filter estimate,$(CHECK_INPUTS)),5_1_grt,6_final)_{corner}.txt

flat_env = FLOW_HOME=$(FLOW_HOME) FLAT_ESTIMATE=$(CHECK_ESTIMATE) FLAT_PORT_SDC=$(PORT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_PORT_SPEF="$(FLAT_PORT_SPEF)"

# Run one session and keep its exit code, so that every session runs and the verdict comes last
# $(1) log, $(2) command
run_session = rm -f $(1).status; { timeout $(CHECK_TIMEOUT) env $(2) > $(1) 2>&1; echo $$? > $(1).status; }; \
  tail -n 2 $(1)

# Fail unless every session ended with 0, and say how the others ended
# $(1) logs
define session_verdict
	@failed=0; for log in $(1); do \
	  status=$$(cat $$log.status 2>/dev/null || echo missing); \
	  case $$status in \
	    0) ;; \
	    124) echo "FAIL $$log: timed out after $(CHECK_TIMEOUT) s"; failed=1 ;; \
	    *) echo "FAIL $$log: exit $$status"; grep -E "^FAIL|Error" $$log | head -5; failed=1 ;; \
	  esac; \
	done; exit $$failed
endef

# Netlists and estimated parasitics of the levels before routing
$(CHECKS)/estimate/%.v $(CHECKS)/estimate/%.spef: FORCE
	@mkdir -p $(CHECKS)/estimate
	@echo "estimating $* from $(if $(filter benxi_pcu,$*),$(ESTIMATE_TOP_DB),$(ESTIMATE_PORT_DB))"
	ESTIMATE_DB=$(if $(filter benxi_pcu,$*),$(ESTIMATE_TOP_DB),$(ESTIMATE_PORT_DB)) \
	  ESTIMATE_NETLIST=$(CHECKS)/estimate/$*.v ESTIMATE_SPEF=$(CHECKS)/estimate/$*.spef \
	  ESTIMATE_MACRO_LIBS="$(filter-out %/pcu_port_ss.lib,$($*_MACRO_LIBS))" FLOW_HOME=$(FLOW_HOME) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads 2 scripts/flat_estimate.tcl \
	  > $(CHECKS)/estimate/$*.log 2>&1 || (tail -n 20 $(CHECKS)/estimate/$*.log; exit 1)
	@tail -n 1 $(CHECKS)/estimate/$*.log

flat-estimate: $(CHECKS)/estimate/benxi_pcu.v $(CHECKS)/estimate/pcu_port.v

# Flat timing, one sta session for each mode and corner
$(CHECKS)/flat/%.log: FORCE
	@mkdir -p $(CHECKS)/flat
	@echo "flat timing $(subst _, at ,$*)"
	@rm -f $(CHECKS)/flat/$*.summary
	@$(call run_session,$@,$(flat_env) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_OUT=$(CHECKS)/flat FLAT_SDC=$(subst {mode},$(word 1,$(subst _, ,$*)),$(FLAT_SDC)) \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl)

flat_logs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).log))

flat-timing: $(flat_logs)
	@cat $(flat_logs:.log=.summary) 2>/dev/null || true
	$(call session_verdict,$(flat_logs))
	@echo "flat timing passed in every mode and corner"

# Area figures of each level from its database
$(CHECKS)/targets/level_%.log: FORCE
	@mkdir -p $(CHECKS)/targets
	@echo "area targets of $*"
	@rm -f $(CHECKS)/targets/level_$*.txt
	@$(call run_session,$@,TARGET_LEVEL=$* TARGET_DB=$(if $(filter benxi_pcu,$*),$(TARGET_TOP_DB),$(TARGET_PORT_DB)) \
	  TARGET_OUT=$(CHECKS)/targets/level_$*.txt TARGET_ESTIMATE=$(CHECK_ESTIMATE) \
	  $(OPENROAD) -exit -no_splash -threads 1 scripts/targets_level.tcl)

# Clock figures of the partition alone and of the flat design, one session for each corner
$(CHECKS)/targets/clock_partition_%.log: FORCE
	@mkdir -p $(CHECKS)/targets
	@echo "partition clock targets at $*"
	@rm -f $(CHECKS)/targets/clock_partition_$*.txt
	@$(call run_session,$@,$(flat_env) FLAT_SCOPE=partition FLAT_CORNER=$* FLAT_OUT=$(CHECKS)/targets \
	  FLAT_SDC=$(PORT_SDC) TARGET_OFFSET_PLAN=$(TARGET_OFFSET_PLAN) TARGET_PORT_TREE_REPORT="$(TARGET_PORT_TREE_REPORT)" \
	  TARGET_OUT=$(CHECKS)/targets/clock_partition_$*.txt $(STA) -no_splash -exit scripts/targets_clock.tcl)

$(CHECKS)/targets/clock_flat_%.log: FORCE
	@mkdir -p $(CHECKS)/targets
	@echo "flat clock targets at $*"
	@rm -f $(CHECKS)/targets/clock_flat_$*.txt
	@$(call run_session,$@,$(flat_env) FLAT_SCOPE=flat FLAT_CORNER=$* FLAT_OUT=$(CHECKS)/targets \
	  FLAT_SDC=$(subst {mode},func,$(FLAT_SDC)) TARGET_OFFSET_PLAN=$(TARGET_OFFSET_PLAN) \
	  TARGET_TOP_OFFSET_PLAN=$(TARGET_TOP_OFFSET_PLAN) TARGET_TOP_TREE_REPORT="$(TARGET_TOP_TREE_REPORT)" \
	  TARGET_TOP_FINAL_REPORT="$(TARGET_TOP_FINAL_REPORT)" \
	  TARGET_OUT=$(CHECKS)/targets/clock_flat_$*.txt $(STA) -no_splash -exit scripts/targets_clock.tcl)

clock_logs = $(foreach corner,$(TARGET_CORNERS),$(CHECKS)/targets/clock_partition_$(corner).log \
  $(CHECKS)/targets/clock_flat_$(corner).log)
target_logs = $(CHECKS)/targets/level_pcu_port.log $(CHECKS)/targets/level_benxi_pcu.log $(clock_logs)

# Judge every figure, and fail on any session that did not end cleanly
targets: $(target_logs)
	@$(PYTHON) scripts/targets_judge.py $(patsubst %.log,%.txt,$(target_logs)) \
	  --ir pcu_port=$(TARGET_PORT_IR) --ir benxi_pcu=$(TARGET_TOP_IR) --summary $(CHECKS)/targets/summary.txt \
	  --sessions $(target_logs)

# Table of the skew schedule in the documentation, from the clock sessions of a routed run
# SCHEDULE_RUNS names the runs that built the databases, for the table's heading.
SCHEDULE_RUNS ?=
SCHEDULE_DOC ?= doc/skew_schedule.rst

skew-schedule: $(clock_logs)
	$(PYTHON) scripts/skew_schedule.py --runs "$(SCHEDULE_RUNS)" --doc $(SCHEDULE_DOC) \
	  --sessions $(clock_logs) --figures $(clock_logs:.log=.txt)

# Each check must fail on its bad inputs
test-flat-timing:
	$(flat_env) tests/cases/flat_timing_bad.sh

test-targets:
	$(flat_env) CHECKS=$(CHECKS) tests/cases/targets_bad.sh

.PHONY: flat-estimate flat-timing targets skew-schedule test-flat-timing test-targets
