# Floorplan figures

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Outline
# The north margin holds eight rows above the partitions, for the
# collector's input buffers over the front end.
set strip_height 12.096
set north_margin 2.424
set west_region 24.0
set east_region 12.0
set channel_width 10.0

# Partition row
# The SRAMs sit flush with the north edge, so their lower edge lands on
# the 2.16 um grid that both the 0.27 um rows and the 0.048 um M4 tracks
# share. 94.32 um is the height on that grid that brings the outline
# nearest 8:1 at the starting utilizations.
set sram_width 33.25
set sram_height 46.8
set sram_grid 2.16
set macro_halo 1.08
set partition_height_base 94.32
set outline_height [expr {$strip_height + $partition_height_base + $north_margin}]
set north_cut [expr {$revision eq "B" ? 0.1 * $outline_height : 0.0}]
set sram_bottom [expr {floor(($partition_height_base - $north_cut - $sram_height) / $sram_grid + 1e-6) * $sram_grid}]
set partition_height [expr {$sram_bottom + $sram_height}]

# A partition keeps 0.2 um from the top's rows above and below it. At the
# SRAM halo of 1.08 um the taps cut the four lowest rows of the north
# margin over every partition, and the collector's input buffers and
# their hold cells found no site in the four that were left.
set partition_halo 0.2

# Block widths are 0.432 * n + 0.216 um, so that a block placed R0 or MY
# at an origin on the 0.432 um grid keeps its M5 pins on the top's tracks.
set block_grid 0.432
set block_offset 0.216

# Starting utilizations
# The top's logic goes into its west region, sized at 50%.
set utilization(lsu_slice) 0.41
set utilization(lsu_frontend) 0.48
set utilization(tarland_lsu) 0.50

# Supply straps
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_pitch_sram 10.8

# The top's M6 straps continue the partitions' own pattern, which starts
# half a pitch above a partition's lowest row. Started half a pitch above
# the top's lowest row instead, a top strap crossed each channel on 47
# broadcast tracks.
set m6_strap_offset [expr {$m6_strap_pitch / 2}]
if {$level eq "tarland_lsu"} {
  set m6_strap_offset [expr {fmod($strip_height + $m6_strap_pitch / 2, $m6_strap_pitch)}]
}
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8

# Derating of a partition's M6 for global routing
# M6 carries no cell or SRAM pin, and over the SRAMs every free track
# holds a broadcast wire from pin to pin, 564 wires where the 25% that
# suits the lower layers would leave the router 516. With M6 at 5% the
# placed slice's overflow fell from 20,583 to 5,122.
set partition_m6_adjustment 0.05

# Derating of the top's M6
# Each broadcast wire crosses its channel on its own M6 track, straight
# from pin to pin, and the partitions put those pins on every free track,
# so the channels' M6 is full by design. At 25% the placed top read
# 13,531 overflow there, and at 5% about 1,100 a channel, because a
# gcell's capacity rounds down below the nine tracks that it holds.
set top_m6_adjustment 0.0

# Broadcast slots
# The broadcast crosses every slice on horizontal tracks. The first
# upper_count wires take M6 over the SRAMs, where M6 is the only
# horizontal layer and little else needs it, and the rest take every
# second M6 and every fourth M4 track at the top of the southern band,
# nearest the SRAMs first. The slice's bc_in and bc_out pins and the
# front end's bcw and bce pins all use this list, so the pins of
# neighbouring blocks face each other.
# pdngen centres the first M6 pair half a pitch above the lowest row
# (0.54 um), and the wider straps over the SRAMs fall on every second
# of those places, so every M6 slot keeps clear of that one pattern.
proc broadcast_slots {count upper_limit} {
  global partition_height sram_bottom m6_strap_pitch m6_strap_width m6_strap_spacing

  set m4_pitch 0.048
  set m4_offset 0.012
  set m6_pitch 0.064
  set m6_offset 0.016
  set row_origin 0.54
  set clearance 0.1

  set strap_start [expr {$row_origin + $m6_strap_pitch / 2 - $m6_strap_width / 2}]
  set strap_pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  set upper [list]
  set lower_m6 [list]
  set lower_m4 [list]

  # Take every M6 track over the SRAMs
  for {set y [expr {$m6_offset + ceil(($sram_bottom + 0.5 - $m6_offset) / $m6_pitch) * $m6_pitch}]} \
      {$y < $partition_height - 0.5} {set y [expr {$y + $m6_pitch}]} {
    set phase [expr {fmod($y - $strap_start + $clearance, $m6_strap_pitch)}]
    if {$phase < $strap_pair + 2 * $clearance} {
      continue
    }
    lappend upper [list M6 [format %.3f $y]]
  }

  # Take every second M6 and every fourth M4 track in the southern band
  for {set y [expr {$m6_offset + ceil((4.0 - $m6_offset) / $m6_pitch) * $m6_pitch}]} \
      {$y < $sram_bottom - 1.0} {set y [expr {$y + 2 * $m6_pitch}]} {
    set phase [expr {fmod($y - $strap_start + $clearance, $m6_strap_pitch)}]
    if {$phase < $strap_pair + 2 * $clearance} {
      continue
    }
    lappend lower_m6 [list M6 [format %.3f $y]]
  }
  for {set y [expr {$m4_offset + ceil((4.0 - $m4_offset) / $m4_pitch) * $m4_pitch}]} \
      {$y < $sram_bottom - 1.0} {set y [expr {$y + 4 * $m4_pitch}]} {
    lappend lower_m4 [list M4 [format %.3f $y]]
  }

  # Fill the SRAM band up to the limit, and put the rest alternately on M4 and M6 below
  set lower_m4 [lreverse $lower_m4]
  set lower_m6 [lreverse $lower_m6]
  set upper_count [expr {min([llength $upper], $count, $upper_limit)}]
  set slots [lrange $upper 0 [expr {$upper_count - 1}]]
  set i 0
  set j 0
  while {[llength $slots] < $count} {
    if {($i + $j) % 2 == 0 && $i < [llength $lower_m4]} {
      lappend slots [lindex $lower_m4 $i]
      incr i
    } elseif {$j < [llength $lower_m6]} {
      lappend slots [lindex $lower_m6 $j]
      incr j
    } elseif {$i < [llength $lower_m4]} {
      lappend slots [lindex $lower_m4 $i]
      incr i
    } else {
      error "broadcast needs $count slots, the partition has [llength $slots]"
    }
  }
  return $slots
}

# Scan twin of a plain flop
# The scan flop has the plain flop's edge and flavour, and only QN.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> edge flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster "SDF${edge}x1_ASAP7_75t_$flavour"]
}

# Move every movable cell out of the SRAM halos
# Each cell that overlaps a halo moves by the shortest step that clears
# every halo and stays on the die. Returns the number of cells moved.
# The legalizer searches only about 27 um around a cell, which can miss
# every free site from a place over an SRAM.
proc clear_sram_halos {} {
  global macro_halo
  set block [ord::get_db_block]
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

    # Pull the cell onto the die first, since the tree builder can leave a buffer over the edge
    lassign [$inst getLocation] x y
    set x [expr {max([$die xMin], min($x, [$die xMax] - ([$cell xMax] - [$cell xMin])))}]
    set y [expr {max([$die yMin], min($y, [$die yMax] - ([$cell yMax] - [$cell yMin])))}]
    $inst setLocation $x $y
    set cell [$inst getBBox]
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
      error "no way out of the SRAM halos for [$inst getName]"
    }
    lassign $best dx dy
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
  }
  return $moved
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

# Move the top's cells off the partitions
# The top has no horizontal layer below M7 over a partition, and its
# vertical routes across a slice took M3 and M5, so a cell left over a
# partition or in the north margin above the partition row is moved
# straight down into the strip. A cell on a collector net goes up into
# the north margin instead (col_ready's driver).
proc clear_partitions {block stage} {
  set partitions [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set span_x0 [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
  set span_x1 [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
  set row_y0 [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
  set row_y1 [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
  set lowered 0
  set raised 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set centre [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {$centre <= $span_x0 || $centre >= $span_x1 || [$cell yMax] <= $row_y0} {
      continue
    }
    set collector 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match col_* [$bterm getName]]} {
          set collector 1
        }
      }
    }
    lassign [$inst getLocation] x y
    if {!$collector} {
      $inst setLocation $x [expr {$row_y0 - [$cell getDY]}]
      incr lowered
    } elseif {[$cell yMin] < $row_y1} {
      $inst setLocation $x $row_y1
      incr raised
    }
  }
  puts "$stage: $lowered cells moved off the partitions into the strip, $raised into the north margin"
}
