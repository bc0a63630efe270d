# Clock tree

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl

read_db $build_dir/6_place.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
# The platform estimates clock wires at M2's resistance; the tree runs on
# M4 to M6, so M5 stands for it.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [expr {$level eq "tarland_lsu" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set_dont_use $dont_use_patterns

# Copy the clock gates next to their flops
# The enables now reach every copy, so their nets are repaired again.
source $::env(FLOW_SCRIPTS)/clone_gates.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Take the SRAMs off the clock net
# The tree builder would put them on a macro tree of their own, clocked
# well before the registers. They go back onto the register tree below.
set sram_clocks [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram7_64x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_clocks [list $inst $net]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the tree
# Balance the buffer levels of gated and free branches, since chains and
# enables run between them. The slice's leaves are clustered tighter than
# the tree builder's default: in run signoff-9, 38 of its clock pins read
# up to 115.9 ps of slew at TT against 60, on leaf BUFx12s that drove 9 to
# 17 registers up to 68 um away (u_serializer.group_first, 62.7 um).
set cluster_args [list]
if {$level eq "lsu_slice"} {
  set cluster_args [list -sink_clustering_max_diameter 25 -sink_clustering_size 12]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -balance_levels -repair_clock_nets {*}$cluster_args

# Move tree buffers off the SRAMs
# The tree builder puts a buffer at the centre of its sinks, which can lie
# over an SRAM or in the gap between the inner pair, out of the
# legalizer's reach of a free site (DPL-0036 on one leaf buffer).
puts "cts: [clear_sram_halos] tree buffers moved out of the SRAM halos"

# Balance the slice's clock gates against its free registers
# See balance_gates in clock_hang.tcl. The front end met its tree's
# timing without it (run flow-8), and its tree is left as it was.
if {$level eq "lsu_slice"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set balanced [balance_gates clk BUFx4_ASAP7_75t_L 20.0 8.0 60.0]
  puts "cts: [llength $balanced] clock gates hung later"
}

# Hang each SRAM on a buffer of its own, a little ahead of the registers
# A register leaf reached the SRAM's clock pin over 67 to 77 um, so the
# SRAMs were clocked late and their inputs drew 6,154 hold buffers. The
# target is the registers' mean less the lead set in clock_hang.tcl, from a tree net
# within 60 um, since farther ones missed their estimates by 30 to 70 ps.
if {[llength $sram_clocks] > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [walk_tree clk] tree_nets registers
  set register_mean [mean_arrival $registers]
  puts [format "cts: mean clock arrival at %d registers %.0f ps" [llength $registers] $register_mean]
  set items [list]
  foreach item $sram_clocks {
    lassign $item inst net
    lappend items [list $inst clk [expr {$register_mean - $sram_clock_lead}]]
  }
  hang_on_tree $items $tree_nets BUFx4_ASAP7_75t_L 20.0 8.0 60.0
}

# Legalize the tree buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement

# Read the constraints again against the built tree
# The port delays count from the mean arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_hold_before_repair.rpt
puts [format "cts: WNS %.3f ns, hold %.3f ns before repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 50 -skip_last_gasp
# The front end's collector input buffers become delay cells first, where
# hold misses and setup allows (collector_delay_cells in clock_hang.tcl).
# In run flow-9 hold repair gave 811 of its 1,146 collector inputs three
# buffers and 334 two, 3,568 in all, each beside its input buffer, and
# they filled the north rows, which hold the skid's registers too, from
# 57% to 95% of their area; its ECO stage's global route then overflowed
# there.
set swapped [collector_delay_cells 100.0]
puts "cts: [lindex $swapped 0] of [lindex $swapped 1] collector input buffers made delay cells"
# In the slice, hold repair may not spend setup: in run flow-8 it put an
# 80 ps delay cell on bc_in_valid ahead of the FIFO's gates, which then
# missed setup by 167 ps. What it leaves is repaired after routing. Nor
# may it delay the broadcast feedthroughs (see
# repair_hold_sparing_feedthroughs in clock_hang.tcl).
unset_dont_use $hold_delay_cells
if {$level eq "lsu_slice"} {
  set kept [repair_hold_sparing_feedthroughs -hold_margin 5 -max_buffer_percent 40]
  puts "cts: hold repaired with the $kept nets of the broadcast feedthroughs kept"
} else {
  repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
}
set_dont_use $hold_delay_cells
detailed_placement
check_placement
optimize_mirroring

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/cts_hold.rpt
puts [format "cts: WNS %.3f ns, TNS %.3f ns, hold %.3f ns after repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]

write_db $build_dir/7_cts.odb
