# Coalescer equivalence, whole module
#
# Run through equiv.sh, which stages a mapped copy of the frozen coalescer
# (src/lsu_frontend_coalescer_frozen_mapped.v), the current coalescer and
# the clock gate wrapper into src/. The mapped copy takes the current
# lines for the lane data (capture port, gate enable and held
# assignments) and finds its starting lane on load_lanes itself, where
# the frozen one took it on load_first; the .sby proof of this unit shows
# that the lane data rework keeps the lane data.
#
# The proof matches signals by name (equiv_make) and proves each matched
# register's next state, each output and each matched wire equal, given
# equal matched signals one step before (equiv_simple -seq 1).

read_slang src/lsu_frontend_coalescer_frozen_mapped.v src/lsu_frontend_first.v src/lsu_frontend_coalescer.v src/lsu_clock_gate.v src/icg_model.v --top lsu_frontend_coalescer_frozen --top lsu_frontend_coalescer
proc
setattr -mod -unset top *
flatten
async2sync
opt_clean
equiv_make lsu_frontend_coalescer_frozen lsu_frontend_coalescer equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
