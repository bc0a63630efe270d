# Global placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
source $platform_dir/setRC.tcl
set top_layer [expr {$level eq "tarland_lsu" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {$level ne "tarland_lsu"} {
  set_global_routing_layer_adjustment M6 $partition_m6_adjustment
}

# Bar the cells that the platform and the scan flow exclude, and SLVT until timing repair
set_dont_use [concat $dont_use_patterns *_ASAP7_75t_SL]

# Remove the synthesis buffers
remove_buffers

# Remove the logic that drives nothing
# The keep attributes on the prefix wires of the adders, the find-first
# and the window hold their unused bits through synthesis. The dead-logic
# pass leaves a tie cell with no load, so that goes by hand.
eliminate_dead_logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "global: removing [[$inst getMaster] getName] [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Place globally, timing driven
# Routability-driven placement raised the slice's overflow by 60% and
# needed twice the SLVT swaps for a similar slack, so it stays off.
# At the top, the repairs that timing-driven placement keeps grew the
# cells by 30% in run flow-3, more than the west region holds, so the top
# keeps none of them and its placement stage repairs instead.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
set keep_resize [expr {$level eq "tarland_lsu" ? 0.0 : 1.0}]
puts "global: placing at density $density"
global_placement -timing_driven -keep_resize_below_overflow $keep_resize -density $density -pad_left 1 -pad_right 1

# Move cells out of the SRAM halos
# Global placement spreads cells by bin density, so some end partly over
# a blockage's edge. Each is moved by the shortest step that clears every
# halo, so that the stitch and the repairs see the places that
# legalization keeps.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set halos [list]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] eq "fakeram7_64x256"} {
    set box [$sram getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc halo_hit {halos x0 y0 x1 y1} {
  set hits [list]
  foreach box $halos {
    lassign $box hx0 hy0 hx1 hy1
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
      lappend hits $box
    }
  }
  return $hits
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  set hits [halo_hit $halos [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  if {[llength $hits] == 0} {
    continue
  }
  set best ""
  foreach box $hits {
    lassign $box hx0 hy0 hx1 hy1
    foreach shift [list [list [expr {$hx0 - [$cell xMax]}] 0] [list [expr {$hx1 - [$cell xMin]}] 0] \
        [list 0 [expr {$hy0 - [$cell yMax]}]] [list 0 [expr {$hy1 - [$cell yMin]}]]] {
      lassign $shift dx dy
      set nx0 [expr {[$cell xMin] + $dx}]
      set ny0 [expr {[$cell yMin] + $dy}]
      set nx1 [expr {[$cell xMax] + $dx}]
      set ny1 [expr {[$cell yMax] + $dy}]
      if {$nx0 < [$die xMin] || $ny0 < [$die yMin] || $nx1 > [$die xMax] || $ny1 > [$die yMax]} {
        continue
      }
      if {[llength [halo_hit $halos $nx0 $ny0 $nx1 $ny1]] > 0} {
        continue
      }
      if {$best eq "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1])} {
        set best $shift
      }
    }
  }
  if {$best eq ""} {
    error "global: no way out of the SRAM halos for [$inst getName]"
  }
  lassign $best dx dy
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  incr moved
}
puts "global: $moved cells moved out of the SRAM halos"

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Check the constraints
# The check runs only now, because every SI pin is open until the stitch.
source $::env(FLOW_SCRIPTS)/constraints.tcl

# Report timing before repair
estimate_parasitics -placement
puts [format "global: WNS %.3f ns before repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]]

write_db $build_dir/5_global.odb
