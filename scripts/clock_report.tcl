# Clock latency report

source $::env(FLOW_SCRIPTS)/load.tcl

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/7_cts.odb"}]
set out $::env(OUT)
if {[llength $corners] != 1} {
  error "clock_report: set VIEW_CORNER, one corner a session"
}
set corner [lindex $corners 0]

read_db $db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Estimate the wires, or read the extracted ones
# PARASITICS=global_route estimates them on a routed database's global
# routes, as the flow's global-route stage does.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {[info exists ::env(PARASITICS)]} {
  error "clock_report: PARASITICS is global_route or unset, not $::env(PARASITICS)"
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Find the clock gate behind each register
# A register is gated when an ICG lies on its clock path; buffers and
# inverters of the tree are passed.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "POWER" && [[$term getNet] getSigType] ne "GROUND"} {
        set input $term
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mark the registers that a port reaches or that reach a port
# Only the paths between a port and a register bind the port budgets.
set port_registers [dict create]
foreach side {in out} {
  set ports [list]
  foreach port [expr {$side eq "in" ? [all_inputs -no_clocks] : [all_outputs]}] {
    if {![regexp {^(clk|rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  if {$side eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      dict set port_registers [get_full_name [[get_property $path endpoint] instance]] in
    }
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        continue
      }
      dict set port_registers [get_full_name [$start instance]] out
    }
  }
}
puts "clock_report: [dict size $port_registers] port registers"

# Collect each register's latency, midway between early and late
set rows [list]
foreach pin [sta::all_registers -clock_pins] {
  set inst_name [get_full_name [$pin instance]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind register
  }
  set iterm [$inst findITerm [expr {$kind eq "macro" ? "clk" : ($kind eq "gate" ? "CLK" : "CLK")}]]
  set gate [expr {$kind eq "register" && $iterm ne "NULL" ? [gate_of $iterm] : ""}]
  set port [expr {[dict exists $port_registers $inst_name] ? [dict get $port_registers $inst_name] : ""}]
  lappend rows [list $inst_name $kind $gate $port $latency]
}

# Summarize by class
proc summary {rows} {
  set values [lmap row $rows {lindex $row 4}]
  if {[llength $values] == 0} {
    return [list 0 "" "" ""]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set registers [lsearch -all -inline -index 1 $rows register]
lassign [summary $registers] count low mean high
set file [open $out w]
puts $file "clock_report: $level, corner $corner, [file tail $db]"
puts $file [format "%-34s %7s %9s %9s %9s" class count "min ps" "mean ps" "max ps"]
foreach {label selection} [list \
    "registers" $registers \
    "registers behind a clock gate" [lsearch -all -inline -index 2 -not $registers ""] \
    "registers on the free tree" [lsearch -all -inline -index 2 -exact $registers ""] \
    "input port registers" [lsearch -all -inline -index 3 -exact $registers in] \
    "output port registers" [lsearch -all -inline -index 3 -exact $registers out] \
    "macros" [lsearch -all -inline -index 1 $rows macro]] {
  lassign [summary $selection] n a m b
  if {$n == 0} {
    puts $file [format "%-34s %7d" $label 0]
  } else {
    puts $file [format "%-34s %7d %9.1f %9.1f %9.1f" $label $n $a $m $b]
  }
}

# Port registers against the mean, which the port budgets count from
set ports [lsearch -all -inline -index 3 -not $registers ""]
set worst 0.0
set over 0
foreach row $ports {
  set offset [expr {[lindex $row 4] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > 0.05 * [get_property [get_clocks clk] period]} {
    incr over
  }
}
puts $file [format "port registers: %d, worst offset from the register mean %.1f ps, %d beyond 5%% of the period" [llength $ports] $worst $over]
close $file

# List every register
set listing [open [file rootname $out].csv w]
puts $listing "instance,kind,gate,port,latency_ps"
foreach row $rows {
  puts $listing [join [lreplace $row 4 4 [format %.1f [lindex $row 4]]] ,]
}
close $listing
puts "clock_report: $out"
