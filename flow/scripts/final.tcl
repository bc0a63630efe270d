# Fill, extraction and hand-off files

source $::env(FLOW_SCRIPTS)/load.tcl

read_db $build_dir/9_resize.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Swap cells on the last setup misses to SLVT
# The ECO and resize stages repair setup on estimates and on the extraction
# before their routing passes; a few paths then miss by a few ps on the final wires (the
# front end by 9 ps in run flow-10, on u_skid.read_select to
# u_broadcast_east.entry). An SLVT twin has the cell's footprint and pins,
# so the routed wires stay as they are. Each round takes the worst path
# below the margin and swaps the first of its LVT logic cells not tried
# before, kept only where the paths through the cell keep 15 ps of hold at
# both corners (sign-off read the front end's col_valid paths 11.7 ps
# below the flow in run signoff-9); registers and clock gates stay as
# they are. A block whose worst hold misses elsewhere can still swap. It runs before the fill, whose fillers
# follow their neighbours' flavour.
# The swaps are timed on the last routing pass's extraction (9_resize.spef),
# whose wires these are. An extraction here comes before the block is
# written, and it rewrites each net's wire in its own order: in run
# flow-10 the front end's DEF written after it held 13.6 MB of nets
# against 34.4 MB, and the GDS streamed from it failed one item of
# sign-off's lvs, where the GDS written before the change had passed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_resize.spef
}
set vt_margin 5.0
set vt_hold_margin 15.0
set vt_rounds 500
set vt_swapped 0
set vt_tried [dict create]
set vt_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set round 0} {$round < $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # Instances first: a swap makes the path's points stale, and a name
  # with brackets would be read as a pattern
  set cells [list]
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set changed 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $vt_tried $name]} {
      continue
    }
    dict set vt_tried $name 1
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|ICG|DFF)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      continue
    }
    replace_cell $cell $twin
    set hold_left ""
    foreach out [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $out slack_min]
      if {$hold_left eq "" || $slack < $hold_left} {
        set hold_left $slack
      }
    }
    if {$hold_left eq "" || $hold_left < $vt_hold_margin} {
      replace_cell $cell $master
      continue
    }
    incr vt_swapped
    set changed 1
    break
  }
  if {!$changed} {
    break
  }
}
puts [format "final: %d cells swapped to SLVT, setup %.3f to %.3f ns" $vt_swapped [expr {$vt_before / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]]

# Fill the empty sites
# Both flavours' fillers are offered, since a gap beside an SLVT cell
# needs an SLVT filler for the implant (DPL-0050 otherwise).
set fillers [list]
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement

# Connect the supplies of every cell, fill included
global_connect

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Report timing at both corners on the extracted wires
# The constraints were read above, before the swaps.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_design_area

# Count cells by threshold voltage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set wns [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]
set tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]
if {![file exists $report_dir/resize_drc.rpt]} {
  error "final: no routing report resize_drc.rpt from the resize stage"
}
set drc [regexp -all -line {^violation type:} [read [open $report_dir/resize_drc.rpt]]]
set metrics [open $build_dir/final.metrics w]
puts $metrics "level $level"
puts $metrics [format "wns_ns %.3f" $wns]
puts $metrics [format "tns_ns %.3f" $tns]
puts $metrics [format "hold_ns %.3f" $hold]
puts $metrics "cells $cells"
puts $metrics "slvt_cells $slvt"
puts $metrics "route_drc $drc"
close $metrics
puts [format "final: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells (%d SLVT), %d routing violations" $wns $tns $hold $cells $slvt $drc]
