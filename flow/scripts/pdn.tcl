# Power grid

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

read_db $build_dir/3_pins.odb
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# Partitions end on M6, whose straps are their supply pins. The top adds
# M7 over everything and feeds the partitions through their M6.
set top_layer [expr {$level eq "tarland_lsu" ? "M7" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$level eq "tarland_lsu"} {
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Reach the SRAMs' M4 rails
# M6 runs at twice the pitch over the SRAMs to leave tracks for the
# broadcast that crosses the slice there.
if {$level eq "lsu_slice"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch_sram -offset [expr {$m6_strap_pitch_sram / 2}]
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Reach the partitions' M6 straps from M7
# Above and below a partition the halo is 0.1 um, half the taps' 0.2 um.
# At 0.2 pdngen dropped every M2-M5 via stack of the first rail below
# the partitions (VSS at y = 11.88 um) and of the first above them (VDD at
# 106.65 um) but at the channels, and in run signoff-10 the strip's VSS
# dropped 11.16% under slice 0; at 0.1 all 170 stacks of each rail stay.
if {$level eq "tarland_lsu"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells {lsu_slice lsu_frontend} -halo {0.5 0.1 0.5 0.1}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# Make the M6 straps over the SRAMs supply pins too
# pdngen makes pins of the core grid's straps only, and those stop at the
# SRAMs' halos, so the slice was fed only in the channels between its
# SRAM pairs and at its edges: in run signoff-9 its drop read 7.36% of
# VDD at SRAM 2, against 2%. The top's M7 straps cross every M6 strap of
# a partition (add_pdn_connect M6 M7 on its pins), so the straps over the
# SRAMs become pins of the same nets.
if {$level eq "lsu_slice"} {
  set made 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    set pinned [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set key [list M6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $pinned $key]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        dict set pinned $key 1
        incr made
      }
    }
  }
  puts "pdn: $made M6 straps over the SRAMs made supply pins"
}

source $::env(FLOW_SCRIPTS)/check_supply.tcl

# Check that no pin lies on or beside a strap of its layer
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set clearance [expr {round(0.032 * [$block getDbUnitsPerMicron])}]
set conflicts 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance && [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
          puts "pdn: ERROR pin [$bterm getName] on $layer touches a strap"
          incr conflicts
          break
        }
      }
    }
  }
}
if {$conflicts > 0} {
  error "pdn: $conflicts pins on or beside a strap"
}
puts "pdn: every signal pin clears the straps"

write_db $build_dir/4_pdn.odb
