# Tarland-LSU build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base

FLOW := $(MAKE) -f flow/flow.mk REVISION=$(VARIANT)
HANDOFF := build/handoff/$(VARIANT)

.PHONY: all ci test model flow handoff signoff pin-displacement-test

all: handoff

# Run the checks that every landing must pass
ci:
	CI_FUNCTION_CHECKS="$(CI_FUNCTION_CHECKS)" scripts/ci_steps.sh

CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# Run the testbench through sign-off
test:
	signoff run signoff/tarland_lsu.toml --only design,bench --out build/test

# Test the pin displacement report on moved copies of a base top database
PIN_TEST_DB ?= build/tarland_lsu/base/3_pins.odb
pin-displacement-test:
	scripts/pin_displacement_test.sh $(PIN_TEST_DB)

# Run the protocol models (outside CI)
model:
	model/run.sh

# Build every level to GDS, all three side by side
# The top is placed against the partitions' views after their trees, built
# from its own tree on against their routed views, and streamed once their
# GDS exists. The top's reset synchronizer input has
# only the rst_n bound, which check_setup lists as unconstrained, so the
# top lists its endpoints.
flow:
	$(FLOW) -j3 UNCONSTRAINED_ENDPOINTS_tarland_lsu=report lsu_slice-views lsu_frontend-views tarland_lsu-final
	$(FLOW) -j3 UNCONSTRAINED_ENDPOINTS_tarland_lsu=report lsu_slice-gds lsu_frontend-gds tarland_lsu-gds

# Collect the hand-off views
handoff: flow
	scripts/handoff.sh $(VARIANT) $(HANDOFF)

# Rebuild every level and sign it off, then run the project's own checks
signoff: flow
	scripts/signoff_all.sh $(VARIANT)
