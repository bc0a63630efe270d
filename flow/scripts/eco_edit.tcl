# Edits of a routed block

# Set the wire models and routing layers
# The nets that the repairs change are estimated on their incremental
# global routes until the wires are extracted again, so the router gets
# the layers and derating of the global-route stage.
proc eco_routing_layers {} {
  global platform_dir level partition_m6_adjustment top_m6_adjustment
  source $platform_dir/setRC.tcl
  set top_layer [expr {$level eq "tarland_lsu" ? "M7" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  if {$level ne "tarland_lsu"} {
    set_global_routing_layer_adjustment M6 $partition_m6_adjustment
  } else {
    set_global_routing_layer_adjustment M6 $top_m6_adjustment
  }
}

# Pins of a net, by instance and pin name
proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell's master and place, and every net's pins
proc record_block {block} {
  global master_before place_before pins_before unrouted_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set place_before($name) [list {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins_before([$net getName]) [net_pins $net]
    if {[$net getWire] eq "NULL"} {
      set unrouted_before([$net getName]) 1
    }
  }
}

# Mark the new and resized cells, and count them and the removed ones
proc count_changes {block} {
  global master_before changed
  set added 0
  set resized 0
  set present 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr present
    if {![info exists master_before($name)]} {
      set changed($name) 1
      incr added
    } elseif {[[$inst getMaster] getName] ne $master_before($name)} {
      set changed($name) 1
      incr resized
    }
  }
  return [list $added $resized [expr {[array size master_before] + $added - $present}]]
}

# Legalize the changes, with the clock tree and its sinks locked
# The clock nets keep their wires: routed anew in run flow-9, the top's
# long clock hangs came out differently and its port registers missed
# hold by 47 ps at FF after a clean route. Cells on a clock net are
# therefore locked for the legalizer and placed again after it, unless
# the repairs changed them (a register sized up overlapped its locked
# neighbour, DPL-0033). The other cells may move, so that the new cells
# find sites beside the pins they serve: with every unchanged cell
# locked, the front end's 372 hold buffers landed up to 19.9 um away in
# its full north rows, and its global route there overflowed (2,376,
# against none before the edits). Returns the number of cells locked.
proc legalize_changes {block} {
  global changed
  set locked [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [info exists changed([$inst getName])]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  return [llength $locked]
}

# Mark the cells that changed or moved, and count those that only moved
proc mark_touched {block} {
  global changed place_before touched
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists changed($name)]} {
      set touched($name) 1
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place_before($name)} {
      set touched($name) 1
      incr moved
    }
  }
  return $moved
}

# Whether a net reaches a changed or moved cell
proc reaches_touched {net} {
  global touched
  foreach iterm [$net getITerms] {
    if {[info exists touched([[$iterm getInst] getName])]} {
      return 1
    }
  }
  return 0
}
