# Detailed routing of the repaired block

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
source $::env(FLOW_SCRIPTS)/clock_hang.tcl

set pass $::env(ECO_PASS)
set last_pass $::env(ECO_LAST_PASS)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_db $build_dir/9_$stage.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
set drc_file $report_dir/${stage}_drc.rpt
set top_layer [expr {$level eq "tarland_lsu" ? "M7" : "M6"}]

# Read the figures of the passes before
set names [list]
set metrics_file [open $build_dir/$stage.metrics]
foreach line [split [string trim [read $metrics_file]] \n] {
  lassign $line name value
  lappend names $name
  set metric($name) $value
}
close $metrics_file

# Free the nets of the violations that the pass before left
# Most of them lie between a rerouted net and an unchanged one, which the
# router keeps in place for its first three rounds. On the front end, 726
# nets named in 1,337 violations routed clean in one more pass.
if {[file exists $drc_file]} {
  set text [read [open $drc_file]]
  set drc [regexp -all -line {^violation type:} $text]
  set freed 0
  if {$drc == 0} {
    # Make collector delay cells faster again where setup or slew misses
    # On the extracted block of the pass before, a collector input's delay
    # cell can miss setup that the ECO stage's estimate met (col_valid's,
    # ahead of the skid's 64 gate enables: -17 ps in run flow-10), and
    # repair_timing does not size a cell that the platform bars
    # (collector_buffers_for_setup in clock_hang.tcl). The two nets of each
    # cell changed are routed again on their guides. No hold repair
    # follows, so a cell is taken only with 15 ps of hold left (in run
    # flow-10 col_valid's BUFx4 kept +7.6 ps here and read -4.8 ps at FF in
    # sign-off) and 10 ps of setup (on flow-10's final database col_valid's
    # HB3xp67 would keep +0.9 ps, its HB2xp67 +15.7 ps and +43.2 ps of hold),
    # and a delay cell whose net exceeds 300 ps of slew is a candidate too.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_extraction $build_dir/9_$stage.spef
    lassign [collector_buffers_for_setup 10.0 15.0 300.0] undone kept
    foreach inst $undone {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    puts "eco: pass $pass, [llength $undone] collector delay cells made faster for setup, $kept kept for hold"
    if {[llength $undone] == 0} {
      puts "eco: pass $pass, nothing left to route"
      exit
    }
    set metric(cells_resized) [expr {$metric(cells_resized) + [llength $undone]}]
  }
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    # Split on spaces: read as a Tcl list, an escaped name such as
    # completion\[2\].u_relay... loses its backslashes and is not found.
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  set metric(nets_rerouted) [expr {$metric(nets_rerouted) + $freed}]
  puts "eco: pass $pass, wires of $freed nets in $drc routing violations destroyed"
}

# Route in detail, with the rounds capped
# The ECO stage leaves every net without wires for the first pass. On a
# routed block the router's first three rounds route only the nets
# without wires and leave every other net alone, so every pass gets three
# rounds more than the routing stage.
set rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 10}]
set_routing_layers -signal M2-$top_layer
set route_log ""
set failed [catch {tee -variable route_log [list detailed_route -droute_end_iter [expr {$rounds + 3}] \
  -output_drc $drc_file -or_seed 1 -verbose 1]} message]

# Free the nets of pins without access, for the next pass
# The router can stop on a pin for which it finds no access point
# (DRT-1231), on a net next to the edits that kept its wires. A second
# route in the same session did no better than one after the edits, so
# the next pass routes them.
if {$failed} {
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
  if {$pass == $last_pass || [llength $pins] == 0} {
    error $message
  }
  set cleared 0
  foreach {match pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error $message
  }
  set metric(nets_rerouted) [expr {$metric(nets_rerouted) + $cleared}]
  file delete $drc_file
} else {
  if {![file exists $drc_file]} {
    error "eco: pass $pass wrote no routing report"
  }
  set drc [regexp -all -line {^violation type:} [read [open $drc_file]]]
  puts "eco: pass $pass, detailed route done, $drc routing violations"
}

write_db $build_dir/9_$stage.odb
puts "eco: pass $pass, 9_$stage.odb written"

if {$failed} {
  puts "eco: pass $pass, detailed route stopped on [expr {[llength $pins] / 2}] pins without access, wires of $cleared more nets destroyed"
}

# Check antennas and time the block on its new wires
# Extraction comes after the write, since the router misreads a block
# that was extracted in the same session.
if {!$failed} {
  set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  puts "eco: pass $pass, $antennas nets with antenna violations"

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/9_$stage.spef
  read_extraction $build_dir/9_$stage.spef
  set after [timing_figures [expr {$stage eq "eco" ? "after" : "${stage}_after"}]]
  foreach line [metric_lines $after after] {
    lassign $line name value
    if {![info exists metric($name)]} {
      lappend names $name
    }
    set metric($name) $value
  }
  foreach name {route_drc antenna_nets route_passes} value [list $drc $antennas $pass] {
    if {![info exists metric($name)]} {
      lappend names $name
    }
    set metric($name) $value
  }
}

# Write the figures
set metrics_file [open $build_dir/$stage.metrics w]
foreach name $names {
  puts $metrics_file "$name $metric($name)"
}
close $metrics_file
if {!$failed} {
  puts "eco: pass $pass, [expr {$metric(cells_added) + $metric(cells_resized)}] cells added or resized, $metric(nets_rerouted) nets rerouted, $drc routing violations"
}
