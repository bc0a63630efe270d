# Clock tree of the top

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl

read_db $build_dir/6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

read_sdc $::env(SDC_FILE)

# Set the wire models and routing layers
# Clock wires are estimated at M5's capacitance and twice its resistance
# (kohm and fF per um). At M5's own values the routed east clusters of
# run flow-11 came 93 to 210 ps later than their estimate at the slow
# corner. At twice the resistance the estimate of that tree came within
# 2 ps of the routed registers' mean at both corners.
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance 3.86e-2 -capacitance 1.716e-1
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use $dont_use_patterns

# Copy the clock gates next to their flops
source $::env(FLOW_SCRIPTS)/clone_gates.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Take the partitions off the clock net
# The tree builder put them and every clock gate on one macro tree, and
# gated registers were clocked up to 400 ps after the others. Each
# partition gets a buffer of its own below.
set partitions [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni {lsu_slice lsu_frontend}} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend partitions $inst
  $iterm disconnect
}
puts "cts: [llength $partitions] partition clock pins taken off the tree"

# Take the registers outside the west region off the clock net
# With the relay stages in the strip and the line-request stage in the
# east region on it, the tree was rooted in the middle of the die, and
# the west region's free registers, 30 um from the clock pin, were
# reached over 800 um of wire. The clock gates sat on a short tree with
# 20 delay buffers instead, which are faster at the fast corner than the
# wire, so the two kinds of register were 120 ps apart at the slow corner
# and 160 ps at the fast one, and hold repair put 1,667 delay cells into
# the completion table and broke its setup by 1.04 ns. The far registers
# are hung in clusters below, like the partitions, the east region's
# apart from the strip's.
set cluster_size 24
set west [expr {round([[odb::dbDoubleProperty_find $block west_region] getValue] * $dbu)}]
set east_edge [expr {[[$block getDieArea] xMax] - round($east_region * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set strip [list]
set east [list]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  if {$x > $east_edge} {
    lappend east [list $x $y $iterm]
  } elseif {$x > $west} {
    lappend strip [list $x $y $iterm]
  }
}
set clusters [split_sinks $strip $cluster_size]
set east_clusters [split_sinks $east $cluster_size]
foreach sink [concat $strip $east] {
  [lindex $sink 2] disconnect
}
puts "cts: [expr {[llength $strip] + [llength $east]}] registers outside the west region taken off the tree, in [llength $clusters] strip and [llength $east_clusters] east clusters"

# Take the clock gates outside the west region off the clock net
# In run flow-15 the placer put the 32 gates of u_completion's order
# queue, 11 registers each, in the strip 200 to 380 um from the clock
# pin, and the tree builder reached them with an H-tree over that span.
# The west region's registers then came about 630 ps after the pin
# before the root's chain (13 delay buffers, where flow-14 needed 25),
# the hangs that tapped the tree's long branches loaded the way to those
# gates, and ten rounds of hangs swung from +294 to -59 ps and ended 89 ps
# off. Such gates are hung below in groups, like the clusters, each group
# ahead of the registers' mean by its gates' own delay to their
# registers.
set far_gates [list]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x > $west} {
    lappend far_gates $iterm
  }
}
foreach iterm $far_gates {
  $iterm disconnect
}
puts "cts: [llength $far_gates] clock gates outside the west region taken off the tree"

# Give each far gate a buffer in front of its registers
# The tree builder no longer sees these gated nets, and an ICGx2 driving
# its 11 registers directly read over 55 ps of clock slew at SS once
# routed, so that the ECO stage gave all 32 gated nets 41 buffers after
# the tree had been balanced (trial of this run). The BUFx12 stands in for
# the one that the tree builder put below each gate in run flow-15.
set index 0
foreach iterm $far_gates {
  set gate [$iterm getInst]
  set loads [loads_except [[$gate findITerm GCLK] getNet] [list $gate]]
  buffer_loads BUFx12_ASAP7_75t_L clock_gate_buffer$index clock_gate_buffer${index}_clk $loads
  incr index
}

# Build the tree of the west region's registers and gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Move far registers to their nearest leaf
# The tree builder left u_ahb_slave.data_index[0], at x = 2.3 um in the
# west region, on the leaf of clkbuf_4_8__f_hclk 244 um away, and the
# repair buffers and far-sink buffer on that wire clocked it 0.154 ns
# after the mean of hclk's port registers at SS, against 0.125 ns (run
# signoff-12). A register more than 100 um from the tree buffer that
# drives it, through any repair buffers, moves to the leaf of the same
# clock's tree above any gate whose tree buffer is nearest, where that is
# nearer; a leaf is a net of the tree's own buffer with two registers or
# more. Buffers left without a load go.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The tree's own buffer above a net, through the repair buffers on its wire
proc tree_driver {net} {
  set driver [net_driver $net]
  while {$driver ne "" && ![string match clkbuf_* [$driver getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}
set moved_registers 0
set removed_buffers 0
foreach clock_port {clk hclk} {
  set leaves [list]
  set far [list]
  foreach tree_net [lindex [walk_tree $clock_port] 0] {
    set net [lindex $tree_net 0]
    set driver [tree_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > 100 * $dbu} {
          lappend far [list $iterm $x $y $distance]
        }
      }
    }
    if {$driver eq [net_driver $net] && $registers > 1} {
      lappend leaves [list $net $dx $dy]
    }
  }
  foreach entry $far {
    lassign $entry iterm x y old_distance
    set old_net [$iterm getNet]
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      lassign $leaf net dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$net ne $old_net && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance < $old_distance} {
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
      puts [format "cts: %s moved from %s to %s, %.1f um from its tree buffer, %.1f um before" [[$iterm getInst] getName] \
        [$old_net getName] [$best getName] [expr {double($best_distance) / $dbu}] [expr {double($old_distance) / $dbu}]]
      # Remove the buffers that now drive nothing
      set net $old_net
      while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $next
      }
    }
  }
}
puts "cts: $moved_registers registers moved to a nearer leaf, $removed_buffers buffers removed"

# Time the built tree
# The clocks are propagated here, and the constraints are read only once
# the tree is complete: OpenSTA cannot replace an input delay that has a
# reference pin, so a second reading kept the register that the first
# one had chosen, and the flow then timed the collector's inputs against
# a register 74 ps later than sign-off's at the fast corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Read a partition's insertion delay from its view at one corner: the
# mean of the first entries of its min and max clock tree paths
proc insertion_delay {master_name corner} {
  set file [open $::env(BLOCKS_DIR)/$master_name/$::env(REVISION)/${master_name}_$corner.lib r]
  set text [read $file]
  close $file
  set values [list]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts: no $kind in the $corner view of $master_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# List what hangs on the tree: each partition at its clock pin, each
# cluster at its middle, with the slow corner's delay that it needs
# beyond its way from the clock pin (0.75 ps per um of repeated wire, as
# slice 3's 92 um hops read at twice M5's resistance)
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set lane [expr {$strip_height / 2}]
set lane_dbu [expr {round($lane * $dbu)}]
set hangs [list]
foreach inst $partitions {
  set master_name [[$inst getMaster] getName]
  set pin_box [[$inst findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [buffer_site $inst $px $py] bx by
  set insertion [dict create]
  foreach corner $corners {
    dict set insertion $corner [insertion_delay $master_name $corner]
  }
  lappend hangs [list [$inst getName] [list [$inst findITerm clk]] $insertion $bx $by]
}
set none [dict create]
foreach corner $corners {
  dict set none $corner 0.0
}
set index 0
foreach cluster $clusters {
  lassign [cluster_centre $cluster] bx by
  lappend hangs [list clock_cluster$index [lmap sink $cluster {lindex $sink 2}] $none $bx $by]
  incr index
}

# The far clock gates, in groups of at most 40 um a side
# A gate's delay to its registers through its BUFx12 read 69 to 82 ps at
# the slow corner and 40 to 49 ps at the fast one on run flow-15's tree.
# The groups are hung first at about the middle of those figures and
# again below at their own measured delay.
set gate_offset_guess {slow 77.0 fast 45.0}
set gate_groups [dict create]
set index 0
foreach group [group_by_box $far_gates [expr {round(40.0 * $dbu)}]] {
  set sites [lmap iterm $group {lassign [[$iterm getInst] getLocation] x y; list $x $y $iterm}]
  lassign [cluster_centre $sites] bx by
  dict set gate_groups clock_gates$index $group
  lappend hangs [list clock_gates$index $group $gate_offset_guess $bx $by]
  incr index
}

# Give each east cluster a buffer at its centre
# The east clusters share one hang on the buffers' inputs, so that a
# single trunk crosses the die. With a chain of its own each, the routed
# chains of run flow-11 differed by 32 ps from one another. The offsets
# are the cluster buffers' delay to their registers.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set east_inputs [list]
set east_sites [list]
set index 0
foreach cluster $east_clusters {
  lassign [cluster_centre $cluster] bx by
  set buffer [odb::dbInst_create $block $buffer_master clock_east${index}_clkbuf]
  set buffer_net [odb::dbNet_create $block clock_east${index}_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  foreach sink $cluster {
    [lindex $sink 2] connect $buffer_net
  }
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend east_inputs [$buffer findITerm A]
  lappend east_sites [list $bx $by]
  incr index
}
lassign [cluster_centre $east_sites] bx by
set east_hang [list clock_east $east_inputs {slow 38.0 fast 23.0} $bx $by]

set needed 0.0
foreach hang [concat $hangs [list $east_hang]] {
  lassign $hang name iterms insertion bx by
  set way [expr {(abs($port_y - $lane_dbu) + abs($bx - $port_x) + abs($lane_dbu - $by)) / double($dbu)}]
  set needed [expr {max($needed, [dict get $insertion slow] + 30.0 + 0.75 * $way)}]
}

# Delay the west region's tree at its root
# Every far hang needs the top's registers clocked at least as late as its
# own way and insertion delay, 892 ps at the slow corner for slice 3. One
# chain of BUFx12 between the clock pin and the tree delays every west
# register alike, so that the gates and the free registers share it. Its
# links stand in a block of four columns 6 um apart and rows 3.24 um
# apart beside the pin: placed all at the pin, the 24 links of run
# flow-13 and the first repeaters of the hangs that tap them stood within
# a few um, and the static drop there read 1.11% on VSS against the top's
# 1% (run signoff-14).
set west_mean [dict get [register_means clk] slow]
set clock_net [[$block findBTerm clk] getNet]
set tree_loads [list]
foreach iterm [$clock_net getITerms] {
  lappend tree_loads $iterm
}
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed $clock_net
set links 0
while {$west_mean < $needed + 20.0 && $links < 60} {
  set count [expr {max(1, int(ceil(($needed + 20.0 - $west_mean) / 24.0)))}]
  for {set i 0} {$i < $count} {incr i} {
    set link [odb::dbInst_create $block $chain_master clock_delay$links]
    set out [odb::dbNet_create $block clock_delay${links}_clk]
    $out setSigType CLOCK
    [$link findITerm A] connect $feed
    [$link findITerm Y] connect $out
    set column [expr {$links % 4}]
    set row [expr {($links / 4) % 8}]
    $link setLocation [expr {max(0, $port_x + 2 * $dbu + round($column * 6.0 * $dbu))}] [expr {$port_y + round($row * 3.24 * $dbu)}]
    $link setPlacementStatus PLACED
    set feed $out
    incr links
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $feed
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set west_mean [dict get [register_means clk] slow]
}
puts [format "cts: %d delay buffers at the root, the west region's registers at %s ps, the far hangs need %.0f ps at the slow corner" \
  $links [dict map {c v} [register_means clk] {format %.0f $v}] $needed]

# Hang the partitions and the clusters on the tree
# The target at each corner is the registers' mean less the hang's own
# insertion delay at that corner, and the mean moves as the hangs load
# the tree. Hung by the slow corner alone, the front end's registers came
# 53 ps late at the fast corner. A way longer than 100 um gets a BUFx12
# repeater every 100 um along the middle of the strip.
# The far hangs take early taps on the root's chain, and the clusters near
# the west region take the tree's own nets.
lassign [walk_tree clk] taps registers
set misses [hang_on_tree_corners clk $hangs $taps BUFx12_ASAP7_75t_L {slow 30.0 fast 15.0} 20.0 1000.0 $lane 100.0 BUFx12_ASAP7_75t_L]

# Hang the east clusters' trunk on the tree
# The trunk's repeaters are 50 um apart, half the other hangs' step. The
# fast corner shortens the buffers' delay much more than the wires', and
# on run flow-11's tree the 900 um trunk at a 100 um step arrived 60 ps
# later against the registers' mean than at the slow corner, at 50 um
# 45 ps.
lappend misses {*}[hang_on_tree_corners clk [list $east_hang] $taps BUFx12_ASAP7_75t_L {slow 30.0 fast 15.0} 20.0 1000.0 $lane 50.0 BUFx12_ASAP7_75t_L]

# Hang the gate groups again at their measured delay
# Each group's delay is the mean, over its gates, of the gated registers'
# mean arrival less the gate's own, at each corner. A group whose delay
# is more than 5 ps off the guess at a corner is taken off the tree with
# its buffer and repeaters and hung again with that delay.
proc gate_group_delay {group} {
  set sums [dict create]
  foreach iterm $group {
    set gate [$iterm getInst]
    set gate_latency [corner_latency "[$gate getName]/CLK"]
    set registers [gated_registers $gate]
    dict for {corner value} $gate_latency {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [dict get [corner_latency "[$register getName]/CLK"] $corner]}]
      }
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $sum / [llength $registers] - $value}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $group]}}]
}
proc unhang {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst ${name}_clkbuf]
  set net [$block findNet ${name}_clk]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
    }
  }
  set repeaters [list]
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_repeater\[0-9\]+\$" [$inst getName]]} {
      lappend repeaters $inst
    }
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  remove_repeaters $repeaters
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set rehang [list]
dict for {name group} $gate_groups {
  set delay [gate_group_delay $group]
  set off 0
  dict for {corner value} $delay {
    if {abs($value - [dict get $gate_offset_guess $corner]) > 5.0} {
      set off 1
    }
  }
  puts "cts: $name, [llength $group] gates, delay to their registers [dict map {c v} $delay {format %.0f $v}] ps"
  if {$off} {
    unhang $name
    set sites [lmap iterm $group {lassign [[$iterm getInst] getLocation] x y; list $x $y $iterm}]
    lassign [cluster_centre $sites] bx by
    lappend rehang [list $name $group $delay $bx $by]
  }
}
if {[llength $rehang] > 0} {
  lappend misses {*}[hang_on_tree_corners clk $rehang $taps BUFx12_ASAP7_75t_L {slow 30.0 fast 15.0} 20.0 1000.0 $lane 100.0 BUFx12_ASAP7_75t_L]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name group} $gate_groups {
    puts "cts: $name hung again, delay to their registers [dict map {c v} [gate_group_delay $group] {format %.0f $v}] ps"
  }
}
set means [register_means clk]
set last_misses [dict create]
foreach entry $misses {
  dict set last_misses {*}$entry
}
dict for {name miss} $last_misses {
  if {$name in [concat [lmap inst $partitions {$inst getName}] clock_east [dict keys $gate_groups]]} {
    puts "cts: $name misses its targets by [dict map {c v} $miss {format %+.0f $v}] ps"
  }
}
dict for {name group} $gate_groups {
  set registers [concat {*}[lmap iterm $group {gated_registers [$iterm getInst]}]]
  set sums [dict create]
  foreach register $registers {
    dict for {corner value} [corner_latency "[$register getName]/CLK"] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $value}]
    }
  }
  puts "cts: $name's registers [dict map {c v} $sums {format %+.0f [expr {$v / [llength $registers] - [dict get $means $c]}]}] ps from the registers' mean"
}

# Spread the hangs' repeaters over five rows of the strip
# Each hang's repeaters stand a step apart along the strip's lane, and the
# hangs leave the tree at nearby taps, so their stops fell together: in run
# signoff-12, 14 BUFx12 within x = 75 to 82 um on the lane's row drew VSS
# down by 1.10% at clock_cluster23_repeater1, against 1%. Each hang's
# repeaters on the lane move by 0, +2.16, -2.16, +4.32 or -4.32 um (eight
# rows a step) by the hang's place in the sorted names, so that a stop's
# repeaters share a row with a fifth of the others. A move adds at most
# 8.64 um of wire to a step of 50 or 100 um.
set lane_offsets {0.0 2.16 -2.16 4.32 -4.32}
set hang_names [lsort -dictionary [lmap item [concat $hangs [list $east_hang]] {lindex $item 0}]]
set spread 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_repeater[0-9]+$} [$inst getName] -> hang_name]} {
    continue
  }
  set index [lsearch -exact $hang_names $hang_name]
  lassign [$inst getLocation] x y
  if {$index < 0 || abs($y - $lane_dbu) > $dbu} {
    continue
  }
  set offset [lindex $lane_offsets [expr {$index % [llength $lane_offsets]}]]
  if {$offset != 0.0} {
    $inst setLocation $x [expr {$y + round($offset * $dbu)}]
    incr spread
  }
}
detailed_placement
puts "cts: $spread of the hangs' repeaters moved off the strip's lane"

# Legalize the tree buffers
check_placement

# Read the constraints against the built tree
# The port delays count from the mean arrival at the registers, which
# exists only now.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "cts: mean clock latency of the top's registers on clk: [dict map {c v} [register_means clk] {format %.0f $v}] ps"
foreach inst $partitions {
  puts "cts: [$inst getName] clock pin latency [dict map {c v} [corner_latency [$inst getName]/clk] {format %.0f $v}] ps"
}
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_hold_before_repair.rpt
puts [format "cts: WNS %.3f ns, hold %.3f ns before repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]

# Give the collector's inputs delay cells for buffers
# The 5% derates on the top's long clock paths, to the reference register
# and to the front end, cost the collector's inputs up to 30 ps of hold
# at the fast corner, which the front end's own repair against its short
# tree could not see. Hold repair then put a delay cell on 1,005 of them,
# which filled the north margin, and their wires went over the front end
# (39,015 global-route overflow). An HB4xp67 in place of each input's own
# BUFx2 holds all but 3 of them, with 12 ps of setup left at the slow
# corner.
set delay_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match col_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_buffer
      incr swapped
    }
  }
}
puts "cts: $swapped collector input buffers made delay cells"
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 50 -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
set_dont_use $hold_delay_cells
detailed_placement
check_placement
optimize_mirroring

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/cts_hold.rpt
puts [format "cts: WNS %.3f ns, TNS %.3f ns, hold %.3f ns after repair" [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]]

write_db $build_dir/7_cts.odb
