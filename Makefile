# Tarland-LSU build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base

.PHONY: all ci test model clean-ci

all: test

# Run the checks that every landing must pass
ci:
	CI_FUNCTION_CHECKS="$(CI_FUNCTION_CHECKS)" scripts/ci_steps.sh

CI_FUNCTION_CHECKS := lock,design,bench,mutants

# Run the testbench through sign-off
test:
	signoff run signoff/tarland_lsu.toml --only design,bench --out build/test

# Run the protocol models (outside CI)
model:
	model/run.sh
