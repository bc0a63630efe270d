# Floorplan and scan check

set misses 0
set checks 0

proc pass {item text} {
  global checks
  incr checks
  puts [format "PASS  %-14s %s" $item $text]
}

proc miss {item text} {
  global checks misses
  incr checks
  incr misses
  puts [format "MISS  %-14s %s" $item $text]
}

proc note {item text} {
  puts [format "      %-14s %s" $item $text]
}

proc finish {} {
  global checks misses
  if {$misses > 0} {
    puts "check_floorplan: FAIL, $misses of $checks items missed"
    exit 1
  }
  puts "check_floorplan: PASS, $checks items"
  exit 0
}

# Stop at once on an input that is missing
proc stop {text} {
  puts "MISS  input          $text"
  puts "check_floorplan: FAIL, an input is missing"
  exit 1
}

# Targets from the specification
set utilization_target(lsu_slice) 0.41
set utilization_target(lsu_frontend) 0.48
set utilization_tolerance 0.01
set side_pin_limit 45.0
set channel_limit 12.0
set sram_master fakeram7_64x256
set chain_count(tarland_lsu) 12
set chain_count(lsu_slice) 2
set chain_count(lsu_frontend) 2

# Read the command line
foreach name {LEVEL DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set db_file $::env(DB)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set stitched [expr {[info exists ::env(STITCHED)] && $::env(STITCHED) eq "1"}]
if {$level ni {tarland_lsu lsu_slice lsu_frontend}} {
  stop "LEVEL $level is none of tarland_lsu, lsu_slice, lsu_frontend"
}
puts "check_floorplan: $level ($revision) from $db_file"

# Check that every input exists
set limits_file signoff/$level.limits.toml
foreach file [list $db_file $limits_file $flow_dir/scripts/plan.tcl $flow_dir/scripts/macros.tcl \
                $flow_dir/scripts/place.tcl $flow_dir/scripts/pdn.tcl rtl/lsu_slice.v] {
  if {![file readable $file]} {
    stop "$file cannot be read"
  }
}

# Read the routing limits
set limits [read [open $limits_file]]
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^$key\\s*=\\s*\"(M\\d+)\"" $limits -> limit($key)]} {
    stop "$limits_file has no \[routing\] $key"
  }
}
note input "routing limits: signals to $limit(top_layer), supplies to $limit(top_supply_layer)"

# Read the number of SRAMs per slice
if {![regexp {parameter\s+PENDING_ENTRIES\s*=\s*(\d+)} [read [open rtl/lsu_slice.v]] -> entries]} {
  stop "rtl/lsu_slice.v has no PENDING_ENTRIES default"
}

# Read the flow's settings
# Each setting is taken from the flow's own lines, evaluated for this level in a separate interpreter.
proc flow_lines {file pattern} {
  set found [list]
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp $pattern $line]} {
      lappend found $line
    }
  }
  return $found
}

set settings [interp create]
$settings eval [list set level $level]
$settings eval [list array set ::env [list REVISION $revision]]
if {[catch {$settings eval [list source $flow_dir/scripts/plan.tcl]} message]} {
  stop "$flow_dir/scripts/plan.tcl does not evaluate: $message"
}
$settings eval {proc set_routing_layers {args} { set ::routing_layers $args }}
set lines [flow_lines $flow_dir/scripts/place.tcl {^\s*(set top_layer\s|set_routing_layers\s)}]
foreach line $lines {
  if {[catch {$settings eval $line} message]} {
    stop "flow line '[string trim $line]' does not evaluate: $message"
  }
}
foreach variable {macro_halo routing_layers partition_height} {
  if {![$settings eval [list info exists $variable]]} {
    stop "the flow's scripts set no $variable"
  }
}
set macro_halo [$settings eval {set macro_halo}]
set routing_layers [$settings eval {set routing_layers}]

# Read the database
if {[catch {read_db $db_file} message]} {
  stop "$db_file does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_file has no block"
}
if {[$block getName] ne $level} {
  stop "$db_file holds [$block getName], not $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
note input [format "die %.3f x %.3f um, %d instances" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength [$block getInsts]]]

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

proc physical_only {master} {
  return [expr {[string match "CORE_WELLTAP" [$master getType]] || [string match "ENDCAP*" [$master getType]] \
    || [string match "CORE_SPACER" [$master getType]] || [string match "DECAP*" [$master getName]] \
    || [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]}]
}

# Compute the starting utilization
# The synthesized netlist gives the cell area, as when the flow sized the outline, and the database
# gives the core and SRAM areas. Taps, end caps, fill and decaps do not count.
proc placed_area {master} {
  global dbu
  set name [$master getName]
  if {[regexp {^SDF([HL])x(\d)(_ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    set plain [[ord::get_db] findMaster "DFF${edge}QNx[expr {min($size, 3)}]$suffix"]
    if {$plain ne "NULL"} {
      set master $plain
    }
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts "check_floorplan: utilization"
if {$level eq "tarland_lsu"} {
  note utilization "the top has no starting utilization target"
} else {
  set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$level/synth.v"}]
  if {![file readable $netlist]} {
    stop "$netlist cannot be read"
  }

  # Add up the synthesized cells
  set synth_area 0.0
  set synth_cells 0
  set unknown [dict create]
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s+(\w+)\s+(\\\S+|\w+)\s*\($} $line -> cell_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      dict incr unknown $cell_name
      continue
    }
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr synth_cells
  }
  close $source
  if {[dict size $unknown] > 0} {
    stop "$netlist has cells that the database does not know: [dict keys $unknown]"
  }

  # Add up the cells and macros of the database
  set placed_cells 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } elseif {![physical_only $master]} {
      set placed_cells [expr {$placed_cells + [placed_area $master]}]
    }
  }
  set free [expr {$core_area - $macro_area}]
  set measured [expr {$synth_area / $free}]

  # Hold a revision to the base's widths
  # Revision B keeps each partition's width and cuts only its height, so its
  # area at the base's height must give the base's starting utilization.
  # Its own figure follows from that cut and is reported beside it.
  if {$revision ne "base"} {
    set width [expr {([$core xMax] - [$core xMin]) / $dbu}]
    set cut [expr {[$settings eval {set partition_height_base}] - [$settings eval {set partition_height}]}]
    set base_measured [expr {$synth_area / ($free + $width * $cut)}]
    set text [format "revision %s at %.1f%% (%d synthesized cells, %.0f um2, over %.0f um2 free); %.1f%% at the base's height (target %.0f%%, within %.0f point)" \
      $revision [expr {100 * $measured}] $synth_cells $synth_area $free [expr {100 * $base_measured}] \
      [expr {100 * $utilization_target($level)}] [expr {100 * $utilization_tolerance}]]
    if {$cut <= 0 || abs($base_measured - $utilization_target($level)) > $utilization_tolerance} {
      miss utilization $text
    } else {
      pass utilization $text
    }
  } else {
    set setting [$settings eval [list set utilization($level)]]
    set text [format "%.1f%%: %d synthesized cells, %.0f um2, over %.0f um2 free (target %.0f%%, flow %.0f%%, within %.0f point)" \
      [expr {100 * $measured}] $synth_cells $synth_area $free [expr {100 * $utilization_target($level)}] \
      [expr {100 * $setting}] [expr {100 * $utilization_tolerance}]]
    if {abs($setting - $utilization_target($level)) > 1e-6} {
      miss utilization "the flow starts at [expr {100 * $setting}]%, not the target; $text"
    } elseif {abs($measured - $utilization_target($level)) > $utilization_tolerance} {
      miss utilization $text
    } else {
      pass utilization $text
    }
  }
  note utilization [format "%.1f%% with the database's own cells, scan flops at their plain flops' area" [expr {100 * $placed_cells / $free}]]
}

# Collect the macros
set srams [list]
set partitions [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    lappend partitions $inst
  }
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Check the SRAMs
puts "check_floorplan: SRAMs"
if {$level ne "lsu_slice"} {
  if {[llength $srams] > 0} {
    miss sram_count "[llength $srams] $sram_master outside the slices"
  } else {
    pass sram_count "no SRAM at this level"
  }
} else {
  if {[llength $srams] != $entries} {
    miss sram_count "[llength $srams] $sram_master, PENDING_ENTRIES is $entries"
  } else {
    pass sram_count "$entries $sram_master"
  }

  # Check that each SRAM is placed against the north edge
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      miss sram_place "$name is not placed"
    } elseif {abs($y1 - $die_y1) > 0.001} {
      miss sram_place [format "%s ends at y %.3f, the north edge is at %.3f" $name $y1 $die_y1]
    } else {
      pass sram_place [format "%s at x %.3f to %.3f, flush with the north edge, %s" $name $x0 $x1 [$inst getOrient]]
    }
  }

  # Check that the SRAMs face each other in pairs
  # A pin side is where the SRAM's signal pins lie after its orientation.
  set ordered [list]
  foreach inst $srams {
    lappend ordered [list [expr {[[$inst getBBox] xMin] / $dbu}] $inst]
  }
  set ordered [lsort -real -index 0 $ordered]
  set sides [list]
  foreach entry $ordered {
    set inst [lindex $entry 1]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
      set sum [expr {$sum + ($px0 + $px1) / 2}]
      incr count
    }
    lappend sides [expr {$count > 0 && $sum / $count > ($x0 + $x1) / 2 ? "east" : "west"}]
  }
  for {set i 0} {$i + 1 < [llength $ordered]} {incr i 2} {
    set left [lindex $ordered $i 1]
    set right [lindex $ordered [expr {$i + 1}] 1]
    set gap [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
    set text [format "%s pins %s, %s pins %s, %.2f um channel" [$left getName] [lindex $sides $i] \
      [$right getName] [lindex $sides [expr {$i + 1}]] $gap]
    if {[lindex $sides $i] eq "east" && [lindex $sides [expr {$i + 1}]] eq "west"} {
      pass sram_pairs $text
    } else {
      miss sram_pairs "not facing: $text"
    }
  }
  if {[llength $ordered] % 2 != 0} {
    miss sram_pairs "an odd number of SRAMs cannot form facing pairs"
  }

  # Check the keep-out around each SRAM
  if {$macro_halo <= 0} {
    miss keepout "the flow sets no SRAM halo"
  }
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  foreach sram $srams {
    set box [$sram getBBox]
    set keep_x0 [expr {[$box xMin] - $halo_dbu}]
    set keep_y0 [expr {[$box yMin] - $halo_dbu}]
    set keep_x1 [expr {[$box xMax] + $halo_dbu}]
    set keep_y1 [expr {[$box yMax] + $halo_dbu}]
    set intruders [list]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $keep_x0 && [$cell xMin] < $keep_x1 && [$cell yMax] > $keep_y0 && [$cell yMin] < $keep_y1} {
        lappend intruders [$inst getName]
      }
    }
    if {[llength $intruders] > 0} {
      miss keepout [format "%d cells within %.2f um of %s: %s" [llength $intruders] $macro_halo [$sram getName] [lrange $intruders 0 4]]
    } else {
      pass keepout [format "no cell within %.2f um of %s" $macro_halo [$sram getName]]
    }
  }
}

# Check the partition row of the top
if {$level eq "tarland_lsu"} {
  puts "check_floorplan: partition row"
  set row [list]
  foreach inst $partitions {
    lappend row [list [expr {[[$inst getBBox] xMin] / $dbu}] $inst]
  }
  set row [lsort -real -index 0 $row]
  set names [list]
  foreach entry $row {
    lappend names [[lindex $entry 1] getName]
  }
  set expected {u_slice0 u_slice1 u_frontend u_slice2 u_slice3}
  if {$names ne $expected} {
    miss partition_row "west to east: $names, expected $expected"
  } else {
    pass partition_row "west to east: $names"
  }
  foreach entry $row {
    set inst [lindex $entry 1]
    set want [expr {[$inst getName] in {u_slice0 u_slice1} ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      miss partition_row "[$inst getName] is [$inst getOrient], expected $want"
    } else {
      pass partition_row "[$inst getName] $want"
    }
  }
  for {set i 0} {$i + 1 < [llength $row]} {incr i} {
    set left [lindex $row $i 1]
    set right [lindex $row [expr {$i + 1}] 1]
    set gap [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
    set text [format "%s to %s: %.3f um (at most %.0f)" [$left getName] [$right getName] $gap $channel_limit]
    if {$gap > $channel_limit || $gap < 0} {
      miss channel $text
    } else {
      pass channel $text
    }
  }
}

# Check the pin sides
# Top: collector north, bank requests south, line requests east, the rest west, and west and
# east pins no more than 45 um above the south edge. Partitions: the broadcast on the side
# edges, the collector on the north edge of the front end, the rest on the south edge.
proc expected_side {level name} {
  switch $level {
    tarland_lsu {
      if {[string match col_* $name]} { return north }
      if {[string match bank_* $name]} { return south }
      if {[string match lrq_* $name]} { return east }
      return west
    }
    lsu_slice {
      if {[string match bc_in_* $name]} { return west }
      if {[string match bc_out_* $name]} { return east }
      return south
    }
    lsu_frontend {
      if {[string match col_* $name]} { return north }
      if {[string match bcw_* $name]} { return west }
      if {[string match bce_* $name]} { return east }
      return south
    }
  }
}

puts "check_floorplan: pins"
set wrong_side [list]
set too_high [list]
set unplaced [list]
set pins_above [list]
set side_count [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set side ""
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit(top_layer)]} {
        lappend pins_above $name
      }
      if {abs($x0 - $die_x0) < 0.001} {
        set side west
      } elseif {abs($x1 - $die_x1) < 0.001} {
        set side east
      } elseif {abs($y0 - $die_y0) < 0.001} {
        set side south
      } elseif {abs($y1 - $die_y1) < 0.001} {
        set side north
      }
      if {$level eq "tarland_lsu" && $side in {west east} && $y1 - $die_y0 > $side_pin_limit} {
        lappend too_high [format "%s (%.1f um)" $name [expr {$y1 - $die_y0}]]
      }
    }
  }
  set want [expected_side $level $name]
  dict incr side_count $want
  if {$side ne $want} {
    lappend wrong_side "$name on [expr {$side eq "" ? "no edge" : $side}], expected $want"
  }
}
if {[llength $unplaced] > 0} {
  miss pin_place "[llength $unplaced] pins have no place: [lrange $unplaced 0 4]"
} else {
  pass pin_place "[llength [$block getBTerms]] pins placed"
}
if {[llength $wrong_side] > 0} {
  miss pin_side "[llength $wrong_side] pins on the wrong edge: [lrange $wrong_side 0 4]"
} else {
  pass pin_side "every pin on its edge ([join [lmap {side count} $side_count {set _ "$count $side"}] {, }])"
}
if {$level eq "tarland_lsu"} {
  if {[llength $too_high] > 0} {
    miss pin_height "[llength $too_high] west or east pins more than $side_pin_limit um above the south edge: [lrange $too_high 0 4]"
  } else {
    pass pin_height "every west and east pin within $side_pin_limit um of the south edge"
  }
}

# Check the routing layers
puts "check_floorplan: routing layers"
if {[llength $pins_above] > 0} {
  miss pin_layer "[llength $pins_above] pins above $limit(top_layer): [lrange [lsort -unique $pins_above] 0 4]"
} else {
  pass pin_layer "no pin above $limit(top_layer)"
}

set flow_top ""
foreach {option value} $routing_layers {
  if {$option eq "-signal" && [regexp {^M\d+-(M\d+)$} $value -> flow_top]} {
    break
  }
}
if {$flow_top eq ""} {
  miss flow_layers "the flow's set_routing_layers '$routing_layers' names no signal range"
} elseif {$flow_top ne $limit(top_layer)} {
  miss flow_layers "the flow routes signals to $flow_top, the limit is $limit(top_layer)"
} else {
  pass flow_layers "the flow routes signals to $flow_top ($routing_layers)"
}

proc wire_layers {net} {
  set layers [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        lappend layers [[$via getTopLayer] getName]
      } else {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  return $layers
}

set supply_top 0
set signal_top 0
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach layer [wire_layers $net] {
      set supply_top [expr {max($supply_top, [layer_number $layer])}]
      incr straps
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set signal_top [expr {max($signal_top, [layer_number [$layer getName]])}]
      }
    }
  }
}
if {$straps == 0} {
  note supply_layer "no supply grid in the database yet"
} elseif {$supply_top > [layer_number $limit(top_supply_layer)]} {
  miss supply_layer "supply wires reach M$supply_top, the limit is $limit(top_supply_layer)"
} else {
  pass supply_layer "supply wires end on M$supply_top (limit $limit(top_supply_layer))"
}
if {$signal_top > [layer_number $limit(top_layer)]} {
  miss signal_layer "signal wires reach M$signal_top, the limit is $limit(top_layer)"
} elseif {$signal_top > 0} {
  pass signal_layer "signal wires end on M$signal_top (limit $limit(top_layer))"
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  miss signal_layer "ROUTED=1, but the database has no signal routing"
} else {
  note signal_layer "no signal routing in the database yet"
}

# Check the scan ports and chains
puts "check_floorplan: scan"
set port_misses [list]
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend port_misses $name
  }
}
for {set i 0} {$i < $chain_count($level)} {incr i} {
  foreach name [list "scan_in\[$i\]" "scan_out\[$i\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend port_misses $name
    }
  }
}
if {[$block findBTerm "scan_in\[$chain_count($level)\]"] ne "NULL"} {
  lappend port_misses "more than $chain_count($level) chains"
}
if {[llength $port_misses] > 0} {
  miss scan_ports "missing or extra: $port_misses"
} else {
  pass scan_ports "scan_en, test_mode and $chain_count($level) chains declared"
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc is_plain_flop {master} {
  return [regexp {^DFF[HL]Q} [$master getName]]
}

# Find where a chain net leads, through buffers and inverters
# Returns the scan-in pins of scan flops, scan_in pins of partitions and scan_out ports that it reaches.
# Other output ports are not stops, because a flop's own fanout often reaches one through an inverter.
proc chain_stops {net} {
  set stops [list]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
        lappend stops [list block $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[is_plain_flop $master]} {
    incr plain_flops
  }
}

if {$scan_flops == 0 && !$stitched} {
  note chains "not stitched yet: $plain_flops plain flops, no scan flop (STITCHED=1 requires chains)"
} elseif {$scan_flops == 0} {
  miss chains "STITCHED=1, but the database has no scan flop ($plain_flops plain flops)"
} else {
  if {$plain_flops > 0} {
    miss chains "$plain_flops flops are not scan flops"
  }
  set on_chain [dict create]
  for {set i 0} {$i < $chain_count($level)} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss chains "scan_in\[$i\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {1} {
      set stops [chain_stops $net]
      if {[llength $stops] != 1} {
        set end "a fork or a break after $length flops ([llength $stops] next stops)"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "block"} {
        set inst [$object getInst]
        set out [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          set end "[$inst getName] leaves its chain open"
          break
        }
        set last [$inst getName]
        set net [$out getNet]
        continue
      }
      if {[dict exists $on_chain [$object getName]]} {
        set end "a loop at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $i
      incr length
      set last [$object getName]
      set net ""
      foreach out [$object getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net [$out getNet]
        }
      }
      if {$net eq ""} {
        set end "[$object getName] drives nothing"
        break
      }
    }
    if {$end ne "scan_out\[$i\]"} {
      miss chains "scan_in\[$i\] ends at $end"
    } elseif {[regexp {sync.*stage1} $last]} {
      miss chains "chain $i ends on the synchronizer's first stage $last"
    } else {
      pass chains "chain $i: $length flops from scan_in\[$i\] to scan_out\[$i\]"
    }
  }
  set off_chain [expr {$scan_flops - [dict size $on_chain]}]
  if {$off_chain > 0} {
    miss chains "$off_chain scan flops are on no chain"
  } else {
    pass chains "all $scan_flops scan flops are on a chain"
  }
}

finish
