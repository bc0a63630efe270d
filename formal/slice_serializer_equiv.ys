# Slice serializer equivalence
#
# Run through equiv.sh, which stages the frozen serializer (renamed
# lsu_slice_serializer_frozen), the current serializer and the clock gate
# wrapper into src/.
#
# The two keep the same registers but for the lanes. The revised
# serializer holds the lanes in left_lanes, loaded_lanes and fresh, each
# share of 32 lanes behind a clock gate of its own with the frozen
# pending gate's clock, enable and test enable, and its pending is a wire
# of those three; the
# proof matches signals by name (equiv_make), the frozen pending register
# with that wire among them, and proves each matched register's next state,
# each gate's enable, each output and pending equal, given equal matched
# signals one step before (equiv_simple -seq 1); equiv_status fails on any
# point left unproven. A SymbiYosys miter of the select tree alone against
# the frozen serializer by k-induction was still running after 10 minutes
# at depth 2.

read_slang src/lsu_slice_serializer_frozen.v src/lsu_slice_serializer.v src/lsu_clock_gate.v src/icg_model.v --top lsu_slice_serializer_frozen --top lsu_slice_serializer
proc
setattr -mod -unset top *
flatten
async2sync
opt_clean
equiv_make lsu_slice_serializer_frozen lsu_slice_serializer equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
