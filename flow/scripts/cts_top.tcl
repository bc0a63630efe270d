# Clock tree of the top
#
# The tree builder puts the partitions' clock pins on a macro tree of
# their own, and with them every clock gate, so gated registers were
# clocked up to 400 ps after the others. Here the partitions leave the
# clock net first; the registers and gates get one tree; then each
# partition is driven by a buffer of its own, hung on the tree net whose
# arrival is the registers' mean less the partition's own insertion
# delay, so that its registers are clocked with the top's.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl

read_db $build_dir/6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
# The platform estimates clock wires at M2's resistance; the tree runs on
# M4 to M7, so M5 stands for it.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use $dont_use_patterns

# Copy the clock gates next to their flops
source $::env(FLOW_SCRIPTS)/clone_gates.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Take the partitions off the clock net
set partitions [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni {lsu_slice lsu_frontend}} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend partitions [list $inst $net]
  $iterm disconnect
}
puts "cts: [llength $partitions] partition clock pins taken off the tree"

# Build the tree of the registers and gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Read a partition's insertion delay from its slow view: the mean of the
# first entries of its min and max clock tree paths
proc insertion_delay {master_name} {
  set file [open $::env(BLOCKS_DIR)/$master_name/$::env(REVISION)/${master_name}_slow.lib r]
  set text [read $file]
  close $file
  set values [list]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts: no $kind in the slow view of $master_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

lassign [walk_tree clk] tree_nets registers
if {[llength $tree_nets] == 0 || [llength $registers] == 0} {
  error "cts: no buffered tree or no register under the clock port"
}

# Mean late arrival at the registers of clk
set register_mean [mean_arrival $registers]
puts [format "cts: mean clock arrival at %d top registers on clk %.0f ps" [llength $registers] $register_mean]

# Hang each partition on its own buffer
# The target is the registers' mean less the partition's own insertion
# delay; a BUFx12 and its wire take about 30 ps.
set items [list]
foreach item $partitions {
  lassign $item inst net
  lappend items [list $inst clk [expr {$register_mean - [insertion_delay [[$inst getMaster] getName]]}]]
}
hang_on_tree $items $tree_nets BUFx12_ASAP7_75t_L 30.0 20.0 300.0

# Legalize the tree buffers
check_placement

# Read the constraints again against the built tree
# The port delays count from the mean arrival at the registers, which
# exists only now.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $partitions {
  lassign $item inst net
  if {[catch {late_arrival "[$inst getName]/clk"} arrival]} {
    puts "cts: [$inst getName] clock pin has no arrival ($arrival)"
  } else {
    puts [format "cts: %s clock pin arrives at %.0f ps" [$inst getName] $arrival]
  }
}
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_hold_before_repair.rpt
puts [format "cts: WNS %.3f ns, hold %.3f ns before repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 50 -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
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
