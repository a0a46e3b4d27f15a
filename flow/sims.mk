# Scan shift and reset simulations

# Databases to simulate, the final ones once they exist
SCAN_DB_pcu_port ?= $(firstword $(wildcard build/pcu_port/6_final.odb) build/pcu_port/3_place.odb)
SCAN_DB_benxi_pcu ?= $(firstword $(wildcard build/benxi_pcu/6_final.odb) build/benxi_pcu/3_place.odb)

# Icarus adds the four-state run, about 2 minutes on the partition and 50 at the top
SCAN_SIMULATORS_pcu_port ?= verilator icarus
SCAN_SIMULATORS_benxi_pcu ?= verilator

# Shift every chain of a level
scan-shift-pcu_port:
	SCAN_DB=$(SCAN_DB_pcu_port) SCAN_SIMULATORS="$(SCAN_SIMULATORS_pcu_port)" THREADS=$(NUM_CORES) \
	  scripts/scan_shift.sh pcu_port

# The top's netlist runs with the partition's netlist in each of its four places
scan-shift-benxi_pcu:
	SCAN_DB=$(SCAN_DB_benxi_pcu) SCAN_PORT_DB=$(SCAN_DB_pcu_port) SCAN_SIMULATORS="$(SCAN_SIMULATORS_benxi_pcu)" \
	  THREADS=$(NUM_CORES) scripts/scan_shift.sh benxi_pcu

# Four-state reset simulation of the top RTL
reset-sim:
	scripts/reset_sim.sh

# Each simulation must fail on its bad inputs
test-scan-shift: scan-shift-pcu_port
	tests/cases/scan_shift_bad.sh

test-reset-sim:
	tests/cases/reset_sim_bad.sh

.PHONY: scan-shift-pcu_port scan-shift-benxi_pcu reset-sim test-scan-shift test-reset-sim
