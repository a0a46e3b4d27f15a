# Benxi-PCU build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all check lint bench signoff-fast signoff-early signoff clean-signoff

all: check

include flow/flow.mk

# Build the bench and run every run
bench:
	tb/run_bench.sh

# Lint the RTL of both levels
lint:
	scripts/lint.sh

# Short checks for every landing
check:
	scripts/ci_check.sh

# Bench-level sign-off items, both levels
signoff-fast:
	signoff run signoff/pcu_port.toml --only lock,design,bench --out build/signoff/fast-pcu_port
	signoff run signoff/benxi_pcu.toml --only lock,design,bench --out build/signoff/fast-benxi_pcu

# Every level to GDS, sign-off and the project's own checks, outside CI
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# Constraints and taps before routing
signoff-early: place-pcu_port synth-benxi_pcu
	signoff run signoff/pcu_port.toml --early build/pcu_port/3_place.odb
	signoff run signoff/benxi_pcu.toml --early build/benxi_pcu/1_synth.v
include flow/checks.mk
include flow/handoff.mk
include flow/sims.mk
