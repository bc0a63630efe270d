# Slice serializer equivalence
#
# Run through equiv.sh, which stages the frozen serializer (renamed
# lsu_slice_serializer_frozen), the current serializer and the clock gate
# wrapper into src/.
#
# The two keep the same registers and the same clock gates, so the proof
# matches them by name (equiv_make) and proves each matched register's next
# state, each gate's enable and each output equal, given equal matched
# signals one step before (equiv_simple -seq 1); equiv_status fails on any
# point left unproven. The 8-bank select is the whole difference: a SAT
# check per point settles it, where a SymbiYosys miter of the two by
# k-induction was still running after 10 minutes at depth 2.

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
