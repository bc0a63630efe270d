# Pin placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

read_db $build_dir/2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set pin_length 0.3
array set layer_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
array set track_pitch {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
array set track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}

# List the bits of a bus, field by field
proc bus_bits {prefix fields} {
  set bits [list]
  foreach field $fields {
    set members [list]
    foreach port [get_ports -quiet ${prefix}${field}*] {
      set name [get_full_name $port]
      if {[regexp "^[string map {[ \\[ ] \\]} ${prefix}${field}](\\\[(\\d+)\\\])?\$" $name -> - index]} {
        lappend members [list [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend bits [lindex $member 1]
    }
  }
  return $bits
}

# Put one pin on an edge, centred on the nearest track
proc put_pin {name edge layer position} {
  global width height pin_length layer_width track_pitch track_offset placed_pins
  set track [expr {$track_offset($layer) + round(($position - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
  switch $edge {
    west  { set location [list [expr {$pin_length / 2}] $track]; set size [list $pin_length $layer_width($layer)] }
    east  { set location [list [expr {$width - $pin_length / 2}] $track]; set size [list $pin_length $layer_width($layer)] }
    south { set location [list $track [expr {$pin_length / 2}]]; set size [list $layer_width($layer) $pin_length] }
    north { set location [list $track [expr {$height - $pin_length / 2}]]; set size [list $layer_width($layer) $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  incr placed_pins
}

# List the tracks of a layer along an edge that keep clear of the straps
# North and south pins keep clear of the M5 strap pairs and the via
# stacks under them, west and east M6 pins of the M6 pairs. The M5 pairs
# start half a pitch from the core's corner, and the M6 pairs at the strap
# offset of the plan, above the core's lowest edge at 0.54 um.
proc free_tracks {edge layer from to} {
  global track_pitch track_offset layer_width
  global m5_strap_pitch m5_strap_width m5_strap_spacing m6_strap_pitch m6_strap_width m6_strap_spacing m6_strap_offset
  set clearance 0.1
  if {$edge in {north south}} {
    set pitch $m5_strap_pitch
    set start [expr {$m5_strap_pitch / 2 - $m5_strap_width / 2}]
    set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  } elseif {$layer eq "M6"} {
    set pitch $m6_strap_pitch
    set start [expr {0.54 + $m6_strap_offset - $m6_strap_width / 2}]
    set pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  } else {
    set pitch 0
  }
  set tracks [list]
  set first [expr {int(ceil(($from - $track_offset($layer)) / $track_pitch($layer)))}]
  for {set k $first} {$track_offset($layer) + $k * $track_pitch($layer) <= $to} {incr k} {
    set position [expr {$track_offset($layer) + $k * $track_pitch($layer)}]
    if {$pitch > 0} {
      set phase [expr {fmod($position - $start + $clearance + $layer_width($layer) / 2 + 100 * $pitch, $pitch)}]
      if {$phase < $pair + 2 * $clearance + $layer_width($layer)} {
        continue
      }
    }
    lappend tracks $position
  }
  return $tracks
}

# Spread pins evenly along an edge, alternating over the given layers
proc spread_pins {names edge layers from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set layer_count [llength $layers]
  for {set l 0} {$l < $layer_count} {incr l} {
    set layer [lindex $layers $l]
    set tracks($layer) [free_tracks $edge $layer $from $to]
    set share [expr {($count - $l + $layer_count - 1) / $layer_count}]
    if {[llength $tracks($layer)] < $share} {
      error "pins: $share pins need $layer tracks on the $edge edge, [llength $tracks($layer)] are free"
    }
    set step($layer) [expr {double([llength $tracks($layer)]) / $share}]
  }
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % $layer_count}]]
    set index [expr {int((($i / $layer_count) + 0.5) * $step($layer))}]
    put_pin $name $edge $layer [lindex $tracks($layer) $index]
    incr i
  }
}

# Report how the broadcast divides between the bands
proc report_broadcast_split {slots} {
  global sram_bottom
  set counts [dict create]
  foreach slot $slots {
    lassign $slot layer y
    dict incr counts "$layer [expr {$y > $sram_bottom ? {over the SRAMs} : {in the southern band}}]"
  }
  dict for {band count} $counts {
    puts "pins: $count broadcast pins on $band"
  }
}

set placed_pins 0
# Broadcast fields, in the order of their slots
# The FIFO word (lane rows and controls, 371 wires) crosses over the
# SRAMs. The lane split's fields (valid, lane valids and lane banks, 193
# wires) run at the top of the southern band, because the lane split
# sits at the slice's west end, and their taps from over the SRAMs made
# most of the vertical overflow there (run slice-place-7).
set broadcast_fields {lane_row warp write entry_valid entry snapshot tag valid lane_valid lane_bank}
set broadcast_upper 371

# Slice pins
if {$level eq "lsu_slice"} {
  # Place the broadcast feedthrough
  # bc_in enters on the west edge and bc_out leaves on the east edge at
  # the same height, so mirrored neighbours line up.
  set inputs [bus_bits bc_in_ $broadcast_fields]
  set outputs [bus_bits bc_out_ $broadcast_fields]
  set slots [broadcast_slots [llength $inputs] $broadcast_upper]
  foreach input $inputs output $outputs slot $slots {
    lassign $slot layer y
    put_pin $input west $layer $y
    put_pin $output east $layer $y
  }
  report_broadcast_split $slots

  # Place the per-slice fields and controls at the west end of the south edge
  # The west end faces the front end in every slice, mirrored or not,
  # which is where credit goes and where the strip carries completion.
  set controls [concat [bus_bits "" {clk rst_n slice_id scan_en test_mode scan_in scan_out credit}] \
    [bus_bits bank_ {done write warp entry tag}] [bus_bits cpl_ {valid tag replay}] [bus_bits ecc_ {single double}]]
  set control_end [expr {2.0 + [llength $controls] * 4 * 0.048}]
  spread_pins $controls south {M5} 2.0 $control_end

  # Place the bank requests in bank order along the rest of the south edge
  set banks [list]
  for {set bank 0} {$bank < 8} {incr bank} {
    lappend banks "bank_valid\[$bank\]"
    for {set bit [expr {11 * $bank}]} {$bit < 11 * $bank + 11} {incr bit} {
      lappend banks "bank_row\[$bit\]"
    }
    for {set bit [expr {32 * $bank}]} {$bit < 32 * $bank + 32} {incr bit} {
      lappend banks "bank_lanes\[$bit\]"
    }
  }
  spread_pins $banks south {M5} [expr {$control_end + 2.0}] [expr {$width - 2.0}]
}

# Front-end pins
if {$level eq "lsu_frontend"} {
  # Place the collector along the north edge on M3 and M5
  set collector [bus_bits col_ {valid ready warp opcode base imm mask offset}]
  spread_pins $collector north {M5 M3} 1.0 [expr {$width - 1.0}]

  # Place both broadcast copies on the slices' heights
  set west_bits [bus_bits bcw_ $broadcast_fields]
  set east_bits [bus_bits bce_ $broadcast_fields]
  set slots [broadcast_slots [llength $west_bits] $broadcast_upper]
  foreach west_bit $west_bits east_bit $east_bits slot $slots {
    lassign $slot layer y
    put_pin $west_bit west $layer $y
    put_pin $east_bit east $layer $y
  }
  report_broadcast_split $slots

  # Place the rest on the south edge
  set south [list]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(col_|bcw_|bce_)} $name]} {
      lappend south $name
    }
  }
  set south [lsort -dictionary $south]
  spread_pins $south south {M5 M3} 1.0 [expr {$width - 1.0}]
}

# Top pins
if {$level eq "tarland_lsu"} {
  set south_limit 45.0

  # Follow a block pin straight across the strip
  # Each bank port takes the x and layer of the slice pin it drives, so
  # the wire from its buffer is one straight segment. The collector's
  # ports keep the front end's order but take the top's own free tracks,
  # since the north margin has rows and straps of its own.
  set followed [list]
  set collector [list]
  foreach port [get_ports {col_* bank_*}] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target $iterm
        break
      }
    }
    if {$target eq ""} {
      continue
    }
    set mterm [$target getMTerm]
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$pin_box getTechLayer] getName]
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[string match col_* $name]} {
      lappend collector [list $name $x]
    } else {
      put_pin $name south $layer $x
    }
    lappend followed $name
  }
  puts "pins: $placed_pins top pins follow partition pins"
  set frontend [[$block findInst u_frontend] getBBox]
  set names [list]
  foreach entry [lsort -real -index 1 $collector] {
    lappend names [lindex $entry 0]
  }
  spread_pins $names north {M5 M3} [expr {[$frontend xMin] / double($dbu) + 1.0}] [expr {[$frontend xMax] / double($dbu) - 1.0}]
  puts "pins: [llength $names] collector pins over the front end in its order"

  # Place the scheduler, commit, register and test ports on the west edge
  set west [list]
  foreach port [get_ports {clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out* cmt_* rpl_* ahb_*}] {
    lappend west [get_full_name $port]
  }
  spread_pins [lsort -dictionary $west] west {M4 M6} 1.0 $south_limit

  # Place the line requests on the east edge
  set east [list]
  foreach port [get_ports lrq_*] {
    lappend east [get_full_name $port]
  }
  spread_pins [lsort -dictionary $east] east {M4 M6} 1.0 $south_limit

  # Place what is left over the front end or under the slices
  set north [list]
  set south [list]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getFirstPinPlacementStatus] ne "NONE"} {
      continue
    }
    if {[string match col_* $name]} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  # A north port that top logic drives goes over the channel west of the
  # front end, where rows reach the north edge for its driver.
  set frontend [[$block findInst u_frontend] getBBox]
  set west_neighbour [[$block findInst u_slice1] getBBox]
  set channel_west [expr {[$west_neighbour xMax] / double($dbu) + 2.0}]
  set channel_east [expr {[$frontend xMin] / double($dbu) - 2.0}]
  spread_pins $north north {M5} $channel_west $channel_east
  spread_pins $south south {M5} $west_region [expr {$width - $east_region}]
}

# Check that every pin is placed
set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: ERROR [$bterm getName] has no place"
    incr missing
  }
}
if {$missing > 0} {
  error "pins: $missing pins without a place"
}
puts "pins: $placed_pins pins placed"

write_db $build_dir/3_pins.odb
