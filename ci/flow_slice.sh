#!/usr/bin/env bash
# Slice flow to global placement
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

# Run synthesis, floorplan, macros, pins, grid and global placement
# The macro, supply and constraint checks run inside their stages and
# stop the flow with an error.
echo "flow_slice: lsu_slice from synthesis to global placement, 8 threads"
start=$(date +%s)
make -f flow/flow.mk NUM_CORES=8 lsu_slice-global
echo "flow_slice: passed in $(( $(date +%s) - start )) s"
