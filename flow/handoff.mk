# Hand-off views of both levels

# Name the runs that built the databases, for the manifest:
#   make handoff HANDOFF_PORT_RUN=pcu_port_route_third HANDOFF_TOP_RUN=benxi_pcu_route_second
# A run's commit defaults to the checkout's HEAD; give HANDOFF_PORT_COMMIT or
# HANDOFF_TOP_COMMIT when a database is older than the checkout.
HANDOFF_OUT ?= build/handoff
HANDOFF_PORT_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_PORT_COMMIT ?=
HANDOFF_TOP_COMMIT ?=

handoff_env = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PORT_RUN=$(HANDOFF_PORT_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
  HANDOFF_PORT_COMMIT=$(HANDOFF_PORT_COMMIT) HANDOFF_TOP_COMMIT=$(HANDOFF_TOP_COMMIT) \
  HANDOFF_PORT_VIEWS=build/pcu_port/views HANDOFF_TOP_VIEWS=build/benxi_pcu/views

# Gather the views, write the top's abstract and the manifest, then read them back
handoff: build/pcu_port/6_final.gds build/benxi_pcu/6_final.gds build/pcu_port/abstract/written \
  build/pcu_port/views/written build/benxi_pcu/views/written
	$(call level_env,benxi_pcu) $(handoff_env) OPENROAD=$(OPENROAD) scripts/handoff.sh
	HANDOFF_OUT=$(HANDOFF_OUT) THREADS=$(NUM_CORES) scripts/handoff_readback.sh

# Read back a hand-off folder that is already written
handoff-readback:
	HANDOFF_OUT=$(HANDOFF_OUT) THREADS=$(NUM_CORES) scripts/handoff_readback.sh

# The read-back must fail on incomplete views
test-handoff-readback:
	HANDOFF_OUT=$(HANDOFF_OUT) tests/cases/handoff_readback_bad.sh

.PHONY: handoff handoff-readback test-handoff-readback
