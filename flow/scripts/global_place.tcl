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
} else {
  set_global_routing_layer_adjustment M6 $top_m6_adjustment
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
# a blockage's edge. Moving them now lets the stitch and the repairs see
# the places that legalization keeps.
set dbu [$block getDbUnitsPerMicron]
set moved [clear_sram_halos]
puts "global: $moved cells moved out of the SRAM halos"

# Move the top's cells off the partitions
# Global placement stops at its overflow target with some cells still
# over the partitions (about 670 in run flow-4) and in the north margin
# above the slices, and the legalizer then put them in the channels and
# the north margin. Their nets crossed the partitions and made 2,374 of
# the placed overflow.
if {$level eq "tarland_lsu"} {
  clear_partitions $block global
}

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Check the constraints
# The check runs only now, because every SI pin is open until the stitch.
source $::env(FLOW_SCRIPTS)/constraints.tcl

# Report timing before repair
estimate_parasitics -placement
puts [format "global: WNS %.3f ns before repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]]

write_db $build_dir/5_global.odb
