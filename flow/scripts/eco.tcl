# Post-route timing repair

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
source $::env(FLOW_SCRIPTS)/eco_edit.tcl

read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/eco_drc.rpt

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
eco_routing_layers
set_dont_use $dont_use_patterns

# Read the global routes back from the guides
# The repairs build their buffer trees on these routes, and with them
# unread at the start of the incremental route, repair_design stopped on
# a net whose route reached one of its 14 pins (RSZ-0074). The estimate
# gives way to the extracted wires below.
estimate_parasitics -global_routing
puts "eco: global routes read from the guides"

# Time the routed block
# Its wires were extracted in a session of their own. On the unchanged
# block, a detailed route after extraction in the same session found
# 591,091 violations a third of the way into its first round, against 12
# without it.
read_extraction $build_dir/9_route.spef
set before [timing_figures before]

# Record every cell's master and place, and every net's pins
record_block $block
puts "eco: [array size master_before] cells and [array size pins_before] signal nets recorded"

# Follow every edit in the global routes from here on
global_route -start_incremental -allow_congestion

# Repair slew and capacitance in LVT
# New nets are timed on their global routes until they are extracted,
# and routed they came out up to 22% slower, so repair keeps a margin.
# In the slice, the wires of the broadcast feedthroughs cross its width
# from pin buffer to pin buffer: on flow-11's first routing pass, 64 pins
# missed the 320 ps slew limit, up to 951 ps at a bc_out buffer 178 um
# from the BUFx16f that drove it, which the placement stage's estimate had
# passed. There repair also keeps every wire within 80 um.
set_dont_use *_ASAP7_75t_SL
if {$level eq "lsu_slice"} {
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 80
} else {
  repair_design -slew_margin 20 -cap_margin 10
}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_patterns
puts "eco: repair_design done"

# Straighten the slice's broadcast feedthroughs
# A feedthrough is a chain of buffers from the bc_in port to its bc_out
# port. The legalizer had put some of the chain's buffers far off its
# route: on flow-12's final slice, 114 of 559 chains were more than 15%
# longer than the straight way, up to 343 um against 180, and
# bc_in_lane_row[111], whose pins lie at y = 58 um beside the SRAMs, went
# down to y = 14 um and up again and missed by 0.086 ns at SS in run
# signoff-11. Each such chain's inner buffers move to even steps on the
# straight line between its port buffers, at the pins' height or at 45 um
# where the pins lie beside the SRAMs (their bottom edge is at 47.5 um),
# and the legalization below puts them on the nearest free sites (at
# most 3 um away in a trial on that final slice, after which every chain
# was under 280 um). feedthrough_chains is in clock_hang.tcl.
proc chain_length {cells} {
  set length 0
  lassign [[lindex $cells 0] getLocation] px py
  foreach cell [lrange $cells 1 end] {
    lassign [$cell getLocation] x y
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  return $length
}
proc straighten_feedthroughs {block ratio band_top} {
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {round($band_top * $dbu)}]
  set moved 0
  set straightened 0
  foreach chain [feedthrough_chains $block] {
    lassign $chain name pin_y cells
    if {[llength $cells] < 3} {
      continue
    }
    lassign [[lindex $cells 0] getLocation] x_in y_in
    lassign [[lindex $cells end] getLocation] x_out y_out
    set y [expr {min($pin_y, $top)}]
    set ideal [expr {abs($x_out - $x_in) + abs($y_in - $y) + abs($y_out - $y)}]
    if {[chain_length $cells] <= $ratio * $ideal} {
      continue
    }
    set inner [lrange $cells 1 end-1]
    set count [llength $inner]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$x_in + round(double($i + 1) / ($count + 1) * ($x_out - $x_in))}]
      [lindex $inner $i] setLocation $x $y
      [lindex $inner $i] setPlacementStatus PLACED
      incr moved
    }
    incr straightened
  }
  return [list $straightened $moved]
}
if {$level eq "lsu_slice"} {
  lassign [straighten_feedthroughs $block 1.15 45.0] straightened moved_buffers
  puts "eco: $straightened broadcast feedthroughs straightened, $moved_buffers buffers moved"
}

# Give the feedthroughs' repeaters the drive of a long wire
# Every buffer of a feedthrough but the one at its bc_out pin drives a
# hop of 25 to 55 um, and repair leaves many at the size that met slew:
# on flow-13's final slice, bc_in_lane_row[152]'s BUFx2 port buffer took
# 124 ps over its first 52 um, and each BUFx3 after it about 60 ps over
# 30 um, against 38 ps for a BUFx12 over the same 30 um; that
# feedthrough missed by 0.120 ns at SS with no delay cell on it (run
# signoff-13). Each buffer below the given drive becomes that size; the
# legalization below places the wider cells.
proc size_feedthroughs {block master_name drive} {
  set resized 0
  foreach chain [feedthrough_chains $block] {
    foreach cell [lrange [lindex $chain 2] 0 end-1] {
      if {[regexp {^BUFx(\d+)} [[$cell getMaster] getName] -> size] && $size < $drive} {
        replace_cell [$cell getName] $master_name
        incr resized
      }
    }
  }
  return $resized
}
if {$level eq "lsu_slice"} {
  set resized_buffers [size_feedthroughs $block BUFx6f_ASAP7_75t_L 6]
  puts "eco: $resized_buffers feedthrough buffers made BUFx6f"
}

# Give far clock sinks a buffer of their own
# Above 55 ps at SS, the clock pin's slew can exceed sign-off's 60 ps at
# TT: the front end's worst pin read 68.7 ps at SS in the flow and 61.7
# ps at TT in run signoff-9 (clock_far_sinks in clock_hang.tcl). The new
# buffers are changed cells, so their clock nets are routed again below;
# the timing repairs that follow see them. Each buffer serves pins within
# a 60 um box, which holds each net's far sinks in the partitions in run
# flow-12 (up to 51.9 um across and 55.1 um high, in the slice). In the
# slice a buffer serves a 30 um box, from 50 ps at SS: the BUFx4 that
# drove nine pins in a 52 x 44 um box read 85 to 88 ps at TT there, and a
# net of 13 pins over 54 um, all under 55 ps on this stage's estimate,
# read 107.7 ps at SS once routed (run signoff-11).
if {$level eq "lsu_slice"} {
  set far_buffers [clock_far_sinks 50.0 BUFx4_ASAP7_75t_L 30.0]
} else {
  set far_buffers [clock_far_sinks 55.0 BUFx4_ASAP7_75t_L 60.0]
}
puts "eco: [llength $far_buffers] clock buffers for far sinks"

# Make collector delay cells faster where setup or slew is short
# The tree stage makes a collector input buffer a delay cell where hold
# misses on its estimate with 100 ps of setup left (clock_hang.tcl). On
# routed wires, in run flow-10, one of them (col_valid's, ahead of the
# skid's 64 gate enables) missed setup by 17 ps, and repair_timing does
# not size a cell that the platform bars (collector_buffers_for_setup in
# clock_hang.tcl). A delay cell with less than the setup repair's 30 ps
# margin becomes a faster cell, and hold is repaired below.
lassign [collector_buffers_for_setup 30.0 "" ""] undone kept
puts "eco: [llength $undone] collector delay cells made faster for setup, $kept kept for hold"

# Repair setup, with SLVT and larger scan flops allowed
# Every register is an SDFHx1 after the scan swap, and the outputs that
# leave a block straight from a register need the stronger drive.
# A net that a repair touches is timed on its global route until the next
# extraction, and that estimate reads faster than the routed wire: in run
# flow-6 eight Vt swaps beside the front end's worst path raised its
# estimate from -16 to +6 ps, and the extracted block read -13 ps again
# with the path itself unchanged. The margin asks the repair for that
# difference and more.
# Buffers are not removed here: removing one merges two nets, which the
# incremental global route could not follow in run flow-7 (GRT-0013 on a
# broadcast output of the slice).
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
set_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
puts "eco: setup repair done"

# Make the collector's input buffers delay cells where hold misses
# On routed wires the front end's skid registers' gates came 33 ps later
# than the tree stage's estimate (run flow-8), and 185 of the 1,146 input
# buffers missed hold at FF, by up to 40 ps. Hold repair then put 372
# buffers into the full north rows, whose global route overflowed. See
# collector_delay_cells in clock_hang.tcl; at the top and in the slice it
# finds no candidate.
set swapped [collector_delay_cells 100.0]
puts "eco: [lindex $swapped 0] of [lindex $swapped 1] collector input buffers made delay cells"

# Move the delay of slow collector nets to their loads
# The routing passes route every net again, and in run flow-11 two
# collector delay cells' nets came out at 351 and 413 ps of slew against
# 320, from 273 and 306 ps on the routed block's extraction; repair does
# not size those cells. Above 250 ps the delay cell becomes a BUFx4 and
# an HB4xp67 beside the loads takes its delay (collector_slew_cells in
# clock_hang.tcl). It follows the step above, which made both of those
# nets' buffers delay cells in flow-11.
set slew_cells [collector_slew_cells 250.0]
puts "eco: [llength $slew_cells] collector delay cells' delay moved to their loads for slew"

# Repair hold at both corners, with the delay cells
# Setup is not traded for hold here, since no later stage repairs it. In
# the slice the broadcast feedthroughs' nets are kept (see the tree
# stage).
unset_dont_use $hold_delay_cells
if {$level eq "lsu_slice"} {
  repair_hold_sparing_feedthroughs -hold_margin 5
} else {
  repair_timing -hold -hold_margin 5
}
set_dont_use $hold_delay_cells
puts "eco: hold repair done"

# Give input paths 15 ps of hold with a delay cell at their endpoint
# In run signoff-9 the front end's col_valid paths to three skid
# registers read 11.7 ps less hold at FF than the flow's final estimate
# (input_hold_cells in clock_hang.tcl); on that final database those
# three were the only input endpoints below 15 ps. The cell goes only
# where 100 ps of setup remain.
set input_cells [input_hold_cells 15.0 100.0 HB1xp67_ASAP7_75t_L]
puts "eco: [llength $input_cells] input endpoints given a delay cell for hold"

# Count the new, resized and removed cells
lassign [count_changes $block] added resized removed
puts "eco: $added cells added, $resized resized, $removed removed"

# Legalize the changes, with the clock tree and its sinks locked
# Every signal net is routed again below, and a clock net only where it
# reaches a changed or moved cell (legalize_changes in eco_edit.tcl).
set locked [legalize_changes $block]
puts "eco: $locked cells on clock nets locked"
puts "eco: changes legalized, the clock tree's cells placed again"

# Find the cells that changed or moved
set moved [mark_touched $block]
puts "eco: [array size touched] cells changed or moved, $moved of them unchanged"

# Close the incremental global route that the repairs worked on
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: incremental global route done"

# Route every net again, globally first
# The incremental route keeps every unchanged net's route, and in run
# flow-8 it squeezed the new nets of the front end and the slice into
# full gcells and ended with overflow (GRT-0115). On its guides the front
# end's detailed route, every wire destroyed, still had 6,904 violations
# after four rounds, where the routing stage's, on a global route without
# overflow, had 29. A global route called with the wires in place routes
# only the nets without them and counts the others' wires as used, so
# every signal wire is destroyed first, and the routing passes route
# every net on the new guides. The clock nets keep theirs, but for those
# that reach a changed or moved cell (see above).
set cleared 0
set clock_cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    if {![reaches_touched $net]} {
      continue
    }
    incr clock_cleared
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {![info exists unrouted_before($name)]} {
    set rerouted($name) 1
  }
  if {![info exists pins_before($name)]} {
    incr new_nets
  }
}
puts "eco: wires of $cleared routed signal nets destroyed, $clock_cleared of them clock nets to changed cells, [array size rerouted] nets to route, $new_nets of them new"
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $report_dir/eco_congestion_full.rpt
puts "eco: full global route done"

# Write the block for its detailed route
# The router runs in sessions of its own. Run in this one, after the
# edits, it left 1,337 violations on the front end, and in a session of
# its own none.
write_db $build_dir/9_eco.odb
puts "eco: 9_eco.odb written"

# Write the figures
set metrics [open $build_dir/eco.metrics w]
puts $metrics "level $level"
puts $metrics [join [metric_lines $before before] \n]
puts $metrics "cells_added $added"
puts $metrics "cells_resized $resized"
puts $metrics "cells_removed $removed"
puts $metrics "nets_rerouted [array size rerouted]"
close $metrics
