# Clock pins hung on the register tree by arrival

# Clock tree settings
# The SRAMs are clocked this far ahead of the registers' mean, in ps. Their
# inputs need 50 ps of hold, and at placement their write data had 178 ps
# of setup slack at SS and a worst hold of -4 ps at FF with ideal clocks.
set sram_clock_lead 30.0

# Hold repair may use the delay cells, which the platform bars with every
# cell of less than unit drive. One such cell does the work of two or
# three BUFx2 on an input that needs 20 to 40 ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Late arrival at a pin, in ps
proc late_arrival {pin_name} {
  set vertex [lindex [sta::Pin_vertices [get_pins $pin_name]] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL"} {
    error "cts: no arrival at $pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Walk a clock tree from its port
# Returns the nets reached through buffers only, each with its driver's
# output pin and location, and the registers reached through buffers
# and clock gates.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set nets [list]
  set registers [list]
  set queue [list [list [[$block findBTerm $port] getNet] 1]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net ungated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master_name]} {
        lappend registers $inst
        continue
      }
      if {[string match BUF* $master_name]} {
        set out [$inst findITerm Y]
        set gated 0
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
        set gated 1
      } else {
        continue
      }
      set next [$out getNet]
      if {$next eq "NULL"} {
        continue
      }
      if {$ungated && !$gated} {
        lassign [$inst getLocation] x y
        lappend nets [list $next "[$inst getName]/Y" $x $y]
      }
      lappend queue [list $next [expr {$ungated && !$gated}]]
    }
  }
  return [list $nets $registers]
}

# Mean late arrival at a list of registers
proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [late_arrival "[$inst getName]/CLK"]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# The tree net that best meets a target, with wire delay k ps per um
# Nets beyond the reach are left out: on a long wire the delay grows with
# the square of the length, and one hop of 772 um came 650 ps late.
proc pick_net {tree_nets px py target k buffer_delay reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_error 1e12
  foreach entry $tree_nets {
    lassign $entry tree_net driver_pin x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {[late_arrival $driver_pin] + $buffer_delay + $k * $distance}]
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $tree_net $driver_pin $distance $estimate]
    }
  }
  return $best
}

# Hang clock pins on buffers of their own
# Each item is {instance pin target}. The buffer sits next to the pin, on
# the tree net within reach whose driver arrives closest to the target
# less the buffer and its wire, first taken as 0.3 ps per um. Each choice
# is then corrected from the arrival it gives, for up to six rounds, until
# the pin arrives within the tolerance of its target. Arrivals are those
# of the clock's later edge at the pin, the same for every pin.
proc hang_on_tree {items tree_nets buffer_master buffer_delay tolerance reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hung [list]
  foreach item $items {
    lassign $item inst pin target
    set name [$inst getName]
    set pin_box [[$inst findITerm $pin] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [pick_net $tree_nets $px $py $target 0.3 $buffer_delay $reach] tree_net driver_pin distance estimate
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_clkbuf]
    set buffer_net [odb::dbNet_create $block ${name}_clk]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm $pin] connect $buffer_net
    lassign [buffer_site $inst $px $py] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s (from %s, %.0f um away), estimated %.0f ps against a target of %.0f ps" \
      $name [$tree_net getName] $driver_pin $distance $estimate $target]
    lappend hung [list $inst $pin $buffer $target $px $py $driver_pin $distance]
  }
  detailed_placement

  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed 0
    set next [list]
    foreach entry $hung {
      lassign $entry inst pin buffer target px py driver_pin distance
      set arrival [late_arrival "[$inst getName]/$pin"]
      set miss [expr {$arrival - $target}]
      puts [format "cts: round %d, %s arrives at %.0f ps, %+.0f ps from its target" $round [$inst getName] $arrival $miss]
      if {abs($miss) > $tolerance} {
        set k [expr {$distance > 1.0 ? max(0.05, ($arrival - [late_arrival $driver_pin] - $buffer_delay) / $distance) : 0.3}]
        lassign [pick_net $tree_nets $px $py $target $k $buffer_delay $reach] tree_net new_driver new_distance estimate
        set input [$buffer findITerm A]
        if {[$tree_net getName] ne [[$input getNet] getName]} {
          $input disconnect
          $input connect $tree_net
          set driver_pin $new_driver
          set distance $new_distance
          set changed 1
          puts [format "cts: round %d, %s moved to %s (%.0f um, %.2f ps per um), estimated %.0f ps" \
            $round [$inst getName] [$tree_net getName] $distance $k $estimate]
        }
      }
      lappend next [list $inst $pin $buffer $target $px $py $driver_pin $distance]
    }
    set hung $next
    if {!$changed} {
      break
    }
  }
  return $hung
}

# A first place for a pin's buffer, just outside its instance
# The legalizer moves it to the nearest free site.
proc buffer_site {inst px py} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set west [expr {abs($px - [$box xMin]) < abs($px - [$box xMax])}]
    set x [expr {$west ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
    return [list $x $py]
  }
  return [list [expr {max(0, $px - $dbu)}] [expr {$py - 2 * $dbu}]]
}
