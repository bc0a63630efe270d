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

# Make collector input buffers delay cells where hold misses
# The front end's collector inputs carry a -50 ps minimum delay. An
# HB4xp67 in place of such a BUFx2 gives about 20 ps at FF in the same
# place; it is taken only with the given setup slack, in ps, at the
# buffer. Only a port buffer (buffer_ports names them input*) behind a
# collector port is a candidate: the top's are delay cells from its tree
# stage on, and the slice has no collector. collector_port_behind walks
# from a cell up through delay cells and buffers to the port. Returns
# the number swapped and the number of candidates.
proc collector_port_behind {inst} {
  for {set step 0} {$step < 4} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

proc collector_delay_cells {min_setup} {
  set block [ord::get_db_block]
  set candidates [list]
  foreach inst [$block getInsts] {
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] \
        && [string match col_* [collector_port_behind $inst]]} {
      lappend candidates $inst
    }
  }
  set swapped [list]
  if {[llength $candidates] > 0} {
    set delay_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    foreach inst $candidates {
      set pin [get_pins [$inst getName]/Y]
      if {[get_property $pin slack_min] < 0 && [get_property $pin slack_max] > $min_setup} {
        lappend swapped $inst
      }
    }
    # The nets stay as they are, so their parasitics still hold
    foreach inst $swapped {
      $inst swapMaster $delay_buffer
    }
  }
  return [list [llength $swapped] [llength $candidates]]
}

# Worst slew of a pin's net, in ps
# The slow corner's rise or fall slew at any pin of the net.
proc output_net_slew {pin} {
  set worst 0.0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $net_pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Is a collector delay cell's net slow enough to need a faster cell
proc misses_setup_or_slew {pin min_setup max_slew} {
  return [expr {[get_property $pin slack_max] < $min_setup || ($max_slew ne "" && [output_net_slew $pin] > $max_slew)}]
}

# A collector delay cell by name pattern
# An HB4xp67 whose name matches the pattern and that sits behind a
# collector port (collector_port_behind).
proc collector_delay_cell {inst name_pattern} {
  return [expr {[regexp $name_pattern [$inst getName]] && [[$inst getMaster] getName] eq "HB4xp67_ASAP7_75t_L"
    && [string match col_* [collector_port_behind $inst]]}]
}

# Make collector delay cells faster again where setup or slew misses
# A collector input's delay cell (collector_delay_cells) can miss setup on
# routed wires that its estimate met, and repair_timing does not size a
# cell that the platform bars. A delay cell is a candidate with less than
# min_setup ps of setup slack, or, given max_slew, with more than max_slew
# ps of slew (the slow corner's) at any pin of its output net: in run
# flow-11 the front end's rerouted nets took two of its delay cells'
# loads to 351 and 413 ps against the 320 ps limit. The smaller delay
# cells and a BUFx4, which has the delay cell's width, fit its site; they
# are tried from the slowest, and the first that meets min_setup and
# max_slew is kept. Given a hold margin in ps, a cell is taken only where
# hold slack keeps that margin at both corners, and the delay cell is put
# back where none does; with an empty margin the cell that meets setup
# and slew is kept whatever its hold, for a stage that repairs hold
# afterwards (a BUFx4 if none does). In run flow-10, on the front end's
# final database, col_valid's cell read at its output pin: HB4xp67 -16.7
# ps of setup and +60.0 ps of hold, HB3xp67 -0.2 and +51.5, BUFx4 +122.9
# and +7.6. Timing must be read first. Returns the instances changed and
# the number kept as they were. The delay cells that collector_slew_cells
# puts beside the loads are candidates too.
proc collector_buffers_for_setup {min_setup hold_margin max_slew} {
  set block [ord::get_db_block]
  set undone [list]
  set kept 0
  foreach inst [$block getInsts] {
    if {![collector_delay_cell $inst {^(input|collector_delay_)}]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {![misses_setup_or_slew $pin $min_setup $max_slew]} {
      continue
    }
    set chosen ""
    foreach master {HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      replace_cell [$inst getName] $master
      if {$hold_margin ne "" && [get_property $pin slack_min] < $hold_margin} {
        continue
      }
      if {![misses_setup_or_slew $pin $min_setup $max_slew]} {
        set chosen $master
        break
      }
    }
    if {$chosen eq "" && $hold_margin eq ""} {
      set chosen BUFx4_ASAP7_75t_L
    }
    if {$chosen eq ""} {
      replace_cell [$inst getName] HB4xp67_ASAP7_75t_L
      puts "collector: [$inst getName] kept as HB4xp67, no faster cell keeps the hold margin"
      incr kept
    } else {
      replace_cell [$inst getName] $chosen
      puts "collector: [$inst getName] made $chosen for setup or slew"
      lappend undone $inst
    }
  }
  return [list $undone $kept]
}

# Move a collector delay cell's delay to its loads where its net is slow
# A collector input's HB4xp67 drives its loads over the north rows, and
# every delay cell has the same weak drive: in run flow-11, on the front
# end's first ECO pass, input5818's net read 413 ps of slew at SS against
# the 320 ps limit as an HB4xp67, 409 to 411 ps as a smaller delay cell,
# and 109 ps as a BUFx4, whose hold then read -22 ps. Where the output
# net of such a delay cell exceeds max_slew ps at SS, the cell becomes a
# BUFx4, which drives the wire, and an HB4xp67 at the centre of the loads
# takes the delay back, on a short net. Timing must be read, and a repair
# must have run in the session (buffer_loads). Returns the delay cells
# placed.
proc collector_slew_cells {max_slew} {
  set block [ord::get_db_block]
  set placed [list]
  set index 0
  foreach inst [$block getInsts] {
    if {![collector_delay_cell $inst {^input}]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[output_net_slew $pin] <= $max_slew} {
      continue
    }
    set loads [loads_except [[$inst findITerm Y] getNet] [list $inst]]
    if {[llength $loads] == 0} {
      continue
    }
    replace_cell [$inst getName] BUFx4_ASAP7_75t_L
    while {[$block findInst collector_delay_$index] ne "NULL"} {
      incr index
    }
    set cell [buffer_loads HB4xp67_ASAP7_75t_L collector_delay_$index collector_delay_net_$index $loads]
    puts "collector: [$inst getName] made BUFx4, its delay moved to [$cell getName] beside its [llength $loads] loads"
    lappend placed [$cell getName]
    incr index
  }
  return $placed
}

# The instance pins of a net but those of the given instances
proc loads_except {net excluded} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $excluded} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Put a buffer in front of some of a net's loads
# insert_buffer places the buffer and keeps the parasitics in step; it
# stops in the legalizer (a crash in dpl::Opendp::pointOffMacro) unless a
# repair ran before it in the session, and a buffer made in the database
# by hand left the parasitics inconsistent for the next repair (EST-0104).
# The loads are instance pins of one net; the new net takes the old
# net's signal type. The buffer goes at the centre of the loads. Returns
# the buffer.
proc buffer_loads {master_name name net_name iterms} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "buffer_loads: $name or $net_name taken"
  }
  set net [[lindex $iterms 0] getNet]
  set pins [list]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      error "buffer_loads: loads on more than one net"
    }
    # The database escapes the brackets in a name, the timer does not
    set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "buffer_loads: no single pin $pin_name"
    }
    lappend pins $pin
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  set x [expr {round($sx / $n)}]
  set y [expr {round($sy / $n)}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master_name -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $net_name
  # insert_buffer may append a number to the names given
  set new_net [[lindex $iterms 0] getNet]
  set inst ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$new_net eq $net || $inst eq "" || [[$inst getMaster] getName] ne $master_name} {
    error "buffer_loads: insert_buffer made no $master_name before [[[lindex $iterms 0] getInst] getName]"
  }
  $new_net setSigType [$net getSigType]
  return $inst
}

# Give input paths a hold margin with a delay cell at their endpoint
# Sign-off reads some input paths' hold well below the flow's estimate:
# in run signoff-9, col_valid to u_skid.head_valid read -4.8 ps at FF,
# where the flow's final read +6.9 ps on the same wires, since its clock
# arrivals at the reference register and at the skid differed by 7 and
# 4 ps. Each endpoint of an input path (clocks aside) with less than
# margin ps of hold slack, and more than min_setup ps of setup slack,
# gets the delay cell in front of its pin, in its place. A path through a
# collector input's own delay cell is left to hold repair: behind those
# weak cells on long nets, the 354 cells that the first version gave in
# run flow-11 loaded them past the 320 ps slew limit at eight pins. The
# load-side delay cells of collector_slew_cells drive a few pins beside
# them, so their paths are taken: in run signoff-10 col_opcode[1] read
# -3.5 ps at FF behind one, where the flow read +4.3 ps. Timing must be
# read first. Returns the endpoints given a cell.
proc input_hold_cells {margin min_setup cell} {
  set block [ord::get_db_block]
  set endpoints [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set delayed 0
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set point_cell [get_cells -of_objects $point_pin]
      if {[string match HB* [get_property $point_cell ref_name]] && ![string match collector_delay_* [get_full_name $point_cell]]} {
        set delayed 1
        break
      }
    }
    if {$delayed} {
      continue
    }
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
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

# Give far clock sinks a buffer of their own
# The tree builder's clusters can leave a register far from its leaf
# buffer: in run flow-10 the front end's u_broadcast_west.lane_row[98]
# sat 71 um from its leaf's BUFx12, whose other sinks lay within 28 um,
# and its clock slew read 61.7 ps at TT in sign-off against 60. On each
# clock net, the register and gate clock pins whose slew exceeds
# max_slew ps (the slow corner's) get one buffer at their centre, a clock
# net like it. The buffer is driven from the leaf buffer's input, so that
# the far pins keep their siblings' latency: hung on the leaf net in run
# flow-11, lane_row[98]'s clock came 54 ps after its leaf's output and
# broke the port-register skew limit (62.6 ps against 55.6). A leaf net
# driven by a clock gate keeps the buffer on itself. The pins of one net
# are grouped into boxes of at most reach um a side, each with a buffer of
# its own: at the top, one buffer for a leaf's pins in the strip and one
# in the north margin was legalized in the strip, 230 um from the north
# pin, whose slew then read 341 ps at TT in run signoff-10. Timing must be
# read first. Returns the buffers inserted.
proc clock_far_sinks {max_slew buffer_master reach} {
  set block [ord::get_db_block]
  set far [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
        || ![regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $max_slew} {
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  set inserted [list]
  set index 0
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  dict for {net_name pins} $far {
    set leaf [$block findNet $net_name]
    set parent "NULL"
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
      }
    }
    foreach loads [group_by_box $pins $reach_dbu] {
      while {[$block findInst clock_far_$index] ne "NULL"} {
        incr index
      }
      set inst [buffer_loads $buffer_master clock_far_$index clock_far_net_$index $loads]
      set source $net_name
      if {$parent ne "NULL"} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $parent
        set source [$parent getName]
      }
      puts [format "clock far sinks: %d pins of %s on %s, driven from %s" [llength $loads] $net_name [$inst getName] $source]
      lappend inserted [$inst getName]
      incr index
    }
  }
  return $inserted
}

# Group instance pins into boxes of at most size database units a side
# Each pin joins the first group whose box still fits with it. Returns
# the groups' pin lists.
proc group_by_box {iterms size} {
  set boxes [list]
  set groups [list]
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      if {$x1 - $x0 <= $size && $y1 - $y0 <= $size} {
        lset boxes $i [list $x0 $y0 $x1 $y1]
        lset groups $i [concat [lindex $groups $i] [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend boxes [list $x $y $x $y]
      lappend groups [list $iterm]
    }
  }
  return $groups
}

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
# of the clock's later edge at the pin, the same for every pin. A pin
# ends on the tree net that gave the arrival nearest its target of those
# measured: in run flow-13 the slice's u_fifo.g_entry[1].u_gate.u_icg_copy3
# met its target within 8 to 15 ps on four leaf nets, was moved in the
# sixth round to the root net 55 um away on an estimate, unmeasured, and
# arrived 111 ps early, with its 47 registers 100 ps before the mean.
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

  set best [dict create]
  for {set round 1} {$round <= 7} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed 0
    set next [list]
    foreach entry $hung {
      lassign $entry inst pin buffer target px py driver_pin distance
      set arrival [late_arrival "[$inst getName]/$pin"]
      set miss [expr {$arrival - $target}]
      set tree_net [[$buffer findITerm A] getNet]
      set name [$inst getName]
      if {![dict exists $best $name] || abs($miss) < abs([lindex [dict get $best $name] 0])} {
        dict set best $name [list $miss $tree_net $driver_pin $distance]
      }
      puts [format "cts: round %d, %s arrives at %.0f ps, %+.0f ps from its target" $round [$inst getName] $arrival $miss]
      if {$round == 7} {
        # Measured only: go back to the best net
        lassign [dict get $best $name] best_miss best_net best_driver best_distance
        if {[$best_net getName] ne [$tree_net getName]} {
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $best_net
          set driver_pin $best_driver
          set distance $best_distance
          puts [format "cts: %s back on %s, measured %+.0f ps from its target" $name [$best_net getName] $best_miss]
        }
      } elseif {abs($miss) > $tolerance} {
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
    # With nothing moved, every pin was measured where it is: go on to
    # the last round, which only puts pins back on their best nets
    if {!$changed && $round < 6} {
      set round 6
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

# Rising-edge latency at a pin at every corner, in ps
# The midpoint of the early and late arrival, as the port budgets count it.
proc corner_latency {pin_name} {
  set vertex [lindex [sta::Pin_vertices [get_pins $pin_name]] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {[dict size $found] == 0} {
    error "cts: no clock arrival at $pin_name"
  }
  return [dict map {corner seconds} [lindex [dict values $found] 0] {expr {$seconds * 1e12}}]
}

# Repeater places on the way from a driver to a buffer
# The way runs vertically to the lane, along the lane and vertically to
# the buffer, so that across the top it keeps to the strip under the
# partitions. Stops are at most the step apart, and on a way longer than
# the step the first one is at the driver, so that the driver's net stays
# short.
proc repeater_stops {x0 y0 x1 y1 lane step} {
  set legs [list [list $x0 $y0 $x0 $lane] [list $x0 $lane $x1 $lane] [list $x1 $lane $x1 $y1]]
  set length 0
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  set count [expr {int(ceil($length / double($step))) - 1}]
  set stops [list]
  if {$count > 0} {
    lappend stops [list $x0 $y0]
  }
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1.0)}]
    foreach leg $legs {
      lassign $leg ax ay bx by
      set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $along / double($leg_length) : 0.0}]
        lappend stops [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  return $stops
}

# The tree net that best meets a target at every corner
# Each corner's estimate is the driver's latency, the buffer and k ps per
# um of the way by the lane, which repeaters keep linear. The best net is the one
# whose worst corner misses least.
proc pick_net_corners {tree_nets px py lane targets k buffer_delays reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_error 1e12
  foreach entry $tree_nets {
    lassign $entry tree_net driver_pin x y
    set distance [expr {(abs($y - $lane) + abs($x - $px) + abs($lane - $py)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set latency [corner_latency $driver_pin]
    set error 0.0
    set estimates [dict create]
    dict for {corner target} $targets {
      set estimate [expr {[dict get $latency $corner] + [dict get $buffer_delays $corner] + [dict get $k $corner] * $distance}]
      dict set estimates $corner $estimate
      set error [expr {max($error, abs($estimate - $target))}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best [list $tree_net $driver_pin $x $y $distance $estimates]
    }
  }
  return $best
}

# Feed a hang buffer from a tree net, through repeaters on a long way
# Returns the repeaters, which the next choice removes again.
proc feed_buffer {buffer tree_net x y px py lane step repeater_master name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $repeater_master]
  set net $tree_net
  set repeaters [list]
  set i 0
  foreach stop [repeater_stops $x $y $px $py $lane $step] {
    lassign $stop sx sy
    set repeater [odb::dbInst_create $block $master ${name}_repeater$i]
    set out [odb::dbNet_create $block ${name}_repeater${i}_clk]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation $sx $sy
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set net $out
    incr i
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  return $repeaters
}

# Remove a chain of repeaters and the nets that they drive
proc remove_repeaters {repeaters} {
  foreach repeater $repeaters {
    set out [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
}

# Mean rising-edge latency of a clock's registers at every corner, in ps
proc register_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
}

# Hang groups of clock pins on buffers of their own, against the mean
# Each item is {name iterms offsets x y}: the clock pins that one buffer
# at (x, y) drives, and for each corner how far ahead of the clock's
# register mean they must be, in ps. As hang_on_tree, but the choice
# minimises the worst corner's miss, and a way longer than the step gets
# repeaters along the lane (a height in um), the first one at the tree
# net, so that the reach can be long and the tree net carries no long
# wire. The hangs load the tree, so each round measures the mean again,
# and every corner of each item, and corrects k for that item. Returns
# each item's name and last misses.
proc hang_on_tree_corners {clock items tree_nets buffer_master buffer_delays tolerance reach lane step repeater_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_dbu [expr {round($step * $dbu)}]
  set lane_dbu [expr {round($lane * $dbu)}]
  set means [register_means $clock]
  set hung [list]
  set repeater_count 0
  foreach item $items {
    lassign $item name iterms offsets bx by
    set targets [dict map {corner offset} $offsets {expr {[dict get $means $corner] - $offset}}]
    set k [dict map {corner delay} $buffer_delays {expr {0.3}}]
    lassign [pick_net_corners $tree_nets $bx $by $lane_dbu $targets $k $buffer_delays $reach] tree_net driver_pin x y distance estimates
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_clkbuf]
    set buffer_net [odb::dbNet_create $block ${name}_clk]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $buffer_net
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set repeaters [feed_buffer $buffer $tree_net $x $y $bx $by $lane_dbu $step_dbu $repeater_master $name]
    incr repeater_count [llength $repeaters]
    set pin "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
    lappend hung [list $name $pin $buffer $offsets $driver_pin $distance $repeaters $k {}]
  }
  puts "cts: [llength $hung] hangs on their first nets, with $repeater_count repeaters"
  detailed_placement

  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [register_means $clock]
    set moved 0
    set worst [dict map {corner mean} $means {expr {0.0}}]
    set next [list]
    foreach entry $hung {
      lassign $entry name pin buffer offsets driver_pin distance repeaters k
      set targets [dict map {corner offset} $offsets {expr {[dict get $means $corner] - $offset}}]
      set arrival [corner_latency $pin]
      set driver_latency [corner_latency $driver_pin]
      set misses [dict create]
      set largest 0.0
      dict for {corner target} $targets {
        set miss [expr {[dict get $arrival $corner] - $target}]
        dict set misses $corner $miss
        set largest [expr {max($largest, abs($miss))}]
        if {abs($miss) > abs([dict get $worst $corner])} {
          dict set worst $corner $miss
        }
        if {$distance > 1.0} {
          dict set k $corner [expr {max(0.05, ([dict get $arrival $corner] - [dict get $driver_latency $corner] - [dict get $buffer_delays $corner]) / $distance)}]
        }
      }
      if {$largest > $tolerance} {
        set box [$buffer getBBox]
        lassign [pick_net_corners $tree_nets [$box xMin] [$box yMin] $lane_dbu $targets $k $buffer_delays $reach] tree_net new_driver x y new_distance estimates
        if {$new_driver ne $driver_pin} {
          remove_repeaters $repeaters
          set repeaters [feed_buffer $buffer $tree_net $x $y [$box xMin] [$box yMin] $lane_dbu $step_dbu $repeater_master $name]
          set driver_pin $new_driver
          set distance $new_distance
          incr moved
        }
      }
      lappend next [list $name $pin $buffer $offsets $driver_pin $distance $repeaters $k $misses]
    }
    set hung $next
    puts [format "cts: round %d, registers' mean %s ps, worst misses %s ps, %d hangs moved" $round \
      [dict map {c v} $means {format %.0f $v}] [dict map {c v} $worst {format %+.0f $v}] $moved]
    if {$moved == 0} {
      break
    }
    detailed_placement
  }
  return [lmap entry $hung {list [lindex $entry 0] [lindex $entry 8]}]
}

# Registers behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
  set registers [list]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master_name]} {
        lappend registers $inst
      } elseif {[string match BUF* $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# Hang the clock gates later, so that their registers meet the free ones
# The tree builder counts a gate as a sink, and its registers then arrive
# a gate's delay and more before the registers on the free tree: in run
# flow-8 the slice's gated registers arrived 50 ps before its free ones
# on global-route wires, and 92 ps apart on its worst path. Each gate whose
# registers come earlier than the free registers' mean by more than the
# tolerance gets a buffer of its own from the tree net that brings them
# to that mean. The gates' enables gain the same time.
proc balance_gates {port buffer_master buffer_delay tolerance reach} {
  set block [ord::get_db_block]
  lassign [walk_tree $port] tree_nets registers
  set gated [dict create]
  set gates [list]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set behind [gated_registers $inst]
    if {[llength $behind] == 0} {
      continue
    }
    lappend gates [list $inst $behind]
    foreach register $behind {
      dict set gated [$register getName] 1
    }
  }
  set free [list]
  foreach register $registers {
    if {![dict exists $gated [$register getName]]} {
      lappend free $register
    }
  }
  if {[llength $free] == 0 || [llength $gates] == 0} {
    puts "cts: no free registers or no clock gates to balance"
    return [list]
  }
  set free_mean [mean_arrival $free]
  set items [list]
  set early 0.0
  foreach entry $gates {
    lassign $entry gate behind
    set gate_arrival [late_arrival "[$gate getName]/CLK"]
    set behind_mean [mean_arrival $behind]
    set lag [expr {$free_mean - $behind_mean}]
    if {$lag > $tolerance} {
      lappend items [list $gate CLK [expr {$gate_arrival + $lag}]]
      set early [expr {$early + $lag}]
    }
  }
  puts [format "cts: %d free registers at a mean of %.0f ps; %d of %d clock gates' registers earlier by a mean of %.0f ps" \
    [llength $free] $free_mean [llength $items] [llength $gates] [expr {[llength $items] > 0 ? $early / [llength $items] : 0.0}]]
  if {[llength $items] == 0} {
    return [list]
  }
  return [hang_on_tree $items $tree_nets $buffer_master $buffer_delay $tolerance $reach]
}

# The broadcast feedthroughs of the slice
# A feedthrough is a chain of buffers from a bc_in port to its bc_out
# port (place.tcl gives the slice's own loads a tap buffer of their own
# on it). Returns each chain as {bc_out port, its pin's y, the chain's
# buffers from the bc_in port's buffer to the bc_out port's}.
proc feedthrough_chains {block} {
  set chains [list]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match bc_out_* $name]} {
      continue
    }
    set cells [list]
    set net [$bterm getNet]
    set reached 0
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
      if {[llength [$net getBTerms]] > 0} {
        set reached 1
        break
      }
    }
    if {$reached} {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      lappend chains [list $name $pin_y [lreverse $cells]]
    }
  }
  return $chains
}

# The nets of the broadcast feedthroughs, from each bc_in port to its
# bc_out port
proc feedthrough_nets {block} {
  set nets [list]
  foreach chain [feedthrough_chains $block] {
    set cells [lindex $chain 2]
    foreach cell $cells {
      lappend nets [[$cell findITerm A] getNet]
    }
    lappend nets [[[lindex $cells end] findITerm Y] getNet]
  }
  return $nets
}

# Repair hold, with the feedthroughs' nets untouched
# Hold repair buffers a path at its first driver whose loads miss, and on
# an input path that is the port: in run flow-13 it put an HB4xp67 (83
# ps at SS) on 102 of the slice's bc_in ports' nets, ahead of both the
# slice's own loads and the feedthrough, and bc_in_lane_row[29] to its
# bc_out port missed setup by 0.135 ns in run signoff-13 behind one,
# while the loads that needed hold read 33 to 60 ps of slack at FF past
# it. With the feedthroughs' nets kept, the delay goes behind the tap
# buffers or the logic, on the slice's own loads. The arguments are
# repair_timing's. Returns the number of nets kept.
proc repair_hold_sparing_feedthroughs {args} {
  set nets [feedthrough_nets [ord::get_db_block]]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_timing -hold {*}$args
  foreach net $nets {
    $net setDoNotTouch 0
  }
  return [llength $nets]
}
