# Post-route repair on extracted wires

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
source $::env(FLOW_SCRIPTS)/eco_edit.tcl

read_db $build_dir/9_eco.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
file delete $report_dir/resize_drc.rpt

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
eco_routing_layers
set_dont_use $dont_use_patterns

# Time the block on the last routing pass's wires
# The ECO stage routes every net again after its repairs, and on flow-11's
# final slice the new wires left 34 pins above the 320 ps slew limit and
# drivers such as u_decode_stage.compare_bank_row[78] (an SDFHx1 at 263
# ps of slew into 26 fF) that its estimates had passed. This stage
# repairs on the extracted wires and routes only the nets that it
# changes, so the wires that it times stay as they are.
estimate_parasitics -global_routing
read_extraction $build_dir/9_eco.spef
set before [timing_figures resize_before]

record_block $block
puts "resize: [array size master_before] cells and [array size pins_before] signal nets recorded"
global_route -start_incremental -allow_congestion

# Repair slew and capacitance, and setup except in the slice
# On the slice of run flow-12 the full repair changed 1,775 cells, the
# legalizer moved 1,574 more, and of the 7,453 nets to route again two
# routing passes left 6,000 violations and -0.221 ns, where the ECO stage
# had left -0.139 ns. The slice's slack is left to the ECO stage and the
# final stage's swaps. Its slew is repaired here: the hold-only stage of
# that run left 19 pins over the 320 ps limit (up to 385 ps, run
# signoff-11), each on a net that the ECO stage's routing had lengthened.
# The ECO stage's 80 um wire limit is not repeated: on that slice it found
# 491 routed nets longer and buffered every one.
repair_design -slew_margin 10 -cap_margin 5
puts "resize: repair_design done"
if {$level ne "lsu_slice"} {
  # Allow the larger scan flops for setup
  # The changed nets are timed on their incremental global routes, which
  # read faster than routed wires (see the ECO stage), hence the margin.
  unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
  set_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
  puts "resize: setup repair done"
}

# Give input paths behind a port's own delay cell 15 ps of hold too
# input_hold_cells (clock_hang.tcl) passes over every path that has a
# delay cell on it, and so over the collector ports whose own buffer the
# tree stage makes an HB4xp67 (the buffer keeps the name input<n> that
# buffer_ports gave it). In run signoff-18 the front end's col_base[18]
# to u_skid.slot1[1106], whose only delay cell is that buffer, missed
# hold by 1.9 ps at FF, where the flow's final database read +4.7 ps.
# Here a path counts as repaired only with a delay cell other than a
# port buffer or a collector delay cell, and the endpoint gets the same
# cell as input_hold_cells gives, named as it names them, where the given
# setup slack remains.
proc port_buffer_hold_cells {margin min_setup cell} {
  set block [ord::get_db_block]
  set endpoints [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set repaired 0
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set point_cell [get_cells -of_objects $point_pin]
      if {[string match HB* [get_property $point_cell ref_name]]
          && ![regexp {^(input[0-9]+|collector_delay_.*)$} [get_full_name $point_cell]]} {
        set repaired 1
        break
      }
    }
    if {!$repaired} {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set given [list]
  set index 0
  dict for {name pin} $endpoints {
    if {[get_property $pin slack_max] <= $min_setup} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    while {[$block findInst input_hold_$index] ne "NULL"} {
      incr index
    }
    buffer_loads $cell input_hold_$index input_hold_net_$index [list $iterm]
    incr index
    lappend given $name
  }
  return $given
}

# Repair hold at both corners, with the delay cells
# In the slice the broadcast feedthroughs' nets are kept (see the tree
# stage).
unset_dont_use $hold_delay_cells
if {$level eq "lsu_slice"} {
  repair_hold_sparing_feedthroughs -hold_margin 5
} else {
  repair_timing -hold -hold_margin 5
}
set_dont_use $hold_delay_cells
set input_cells [input_hold_cells 15.0 100.0 HB1xp67_ASAP7_75t_L]
set port_cells [port_buffer_hold_cells 15.0 100.0 HB1xp67_ASAP7_75t_L]
puts "resize: hold repair done, [llength $input_cells] input endpoints given a delay cell, [llength $port_cells] more behind a port's delay cell"

lassign [count_changes $block] added resized removed
puts "resize: $added cells added, $resized resized, $removed removed"
set locked [legalize_changes $block]
set moved [mark_touched $block]
puts "resize: changes legalized with $locked clock cells locked, [array size touched] cells changed or moved, $moved of them unchanged"

# Free the wires of every net that reaches a changed or moved cell
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || ![reaches_touched $net]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![info exists unrouted_before([$net getName])]} {
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/resize_congestion.rpt
puts "resize: wires of $cleared nets destroyed, $rerouted nets to route, incremental global route done"

# Write the block for its detailed route
write_db $build_dir/9_resize.odb
puts "resize: 9_resize.odb written"

set metrics [open $build_dir/resize.metrics w]
puts $metrics "level $level"
puts $metrics [join [metric_lines $before before] \n]
puts $metrics "cells_added $added"
puts $metrics "cells_resized $resized"
puts $metrics "cells_removed $removed"
puts $metrics "nets_rerouted $rerouted"
close $metrics
