# Flat timing of the whole unit

proc fail {text} {
  puts "flat_timing: FAIL, $text"
  exit 1
}

# Read the session's settings
foreach name {FLOW_HOME CORNER MODE TOP_NETLIST SLICE_NETLIST FRONTEND_NETLIST OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set trial [expr {[info exists ::env(TRIAL)] && $::env(TRIAL) eq "1"}]
if {$corner ni {slow fast}} {
  fail "CORNER $corner is neither slow nor fast"
}
if {$mode ni {func shift}} {
  fail "MODE $mode is neither func nor shift"
}
set label "$corner $mode"
set blocks {u_slice0 lsu_slice u_slice1 lsu_slice u_slice2 lsu_slice u_slice3 lsu_slice u_frontend lsu_frontend}
puts "flat_timing: $label, [expr {$trial ? {TRIAL without parasitics} : {with parasitics}}]"

# Check every input
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file flow/sdc/tarland_lsu.$mode.sdc
set netlists [list $::env(SLICE_NETLIST) $::env(FRONTEND_NETLIST) $::env(TOP_NETLIST)]
set inputs [concat $netlists [list $sdc_file $platform_dir/lib/NLDM/fakeram7_64x256.lib]]
if {!$trial} {
  foreach name {TOP_SPEF SLICE_SPEF FRONTEND_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Read the cell libraries of the corner
# LVT is the main flavour and repair may use SLVT. The SRAM has only a typical view.
set process [expr {$corner eq "slow" ? "SS" : "FF"}]
set liberty_files [list]
foreach flavour {LVT SLVT} {
  foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                   OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                   SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib
suppress_msg 1212
foreach file $liberty_files {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
  read_liberty $file
}

# Read and link the netlists
log_begin $out_dir/link.log
foreach file $netlists {
  puts "flat_timing: reading $file"
  read_verilog $file
}
set linked [link_design tarland_lsu]
log_end
if {!$linked} {
  fail "tarland_lsu does not link"
}

# Check the link
# OpenSTA links a missing cell or module as a black box with only a warning. Only taps,
# fill and decaps, which have no Liberty view and no signal pin, may stay black boxes.
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
proc is_physical {name} {
  foreach pattern $::physical_only {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set warnings [list]
set source [open $out_dir/link.log]
while {[gets $source line] >= 0} {
  if {[regexp {module (\S+) not found} $line -> module] && [is_physical $module]} {
    continue
  }
  if {[regexp {^(Warning|Error)} $line]} {
    lappend warnings $line
  }
}
close $source
if {[llength $warnings] > 0} {
  fail "[llength $warnings] link warnings, first: [lindex $warnings 0]"
}
foreach {instance module} $blocks {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    fail "$instance is not linked to the $module netlist"
  }
}
set black_boxes [list]
set taps 0
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  set has_pin [$pins has_next]
  $pins finish
  if {[is_physical [get_name [$instance cell]]] && !$has_pin} {
    incr taps
  } else {
    lappend black_boxes [get_full_name $instance]
  }
}
if {[llength $black_boxes] > 0} {
  fail "[llength $black_boxes] instances have no Liberty cell: [lrange $black_boxes 0 4]"
}
puts "flat_timing: linked [expr {[sta::network_leaf_instance_count] - $taps}] cells, and $taps taps without a timing view"

# Read the parasitics of every level
# Each slice copy takes the one slice SPEF under its own instance path.
if {$trial} {
  puts "flat_timing: TRIAL, no parasitics read, wires are not timed"
} else {
  log_begin $out_dir/spef.log
  read_spef $::env(TOP_SPEF)
  foreach {instance module} $blocks {
    read_spef -path $instance [expr {$module eq "lsu_slice" ? $::env(SLICE_SPEF) : $::env(FRONTEND_SPEF)}]
  }
  log_end

  # Check the parasitics log
  # The top leaves the broadcast outputs of the end slices open, so the slice SPEF
  # names ports there that have no net outside. Only those may go unconnected.
  set open_outputs 0
  set source [open $out_dir/spef.log]
  while {[gets $source line] >= 0} {
    if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)/(\S+)\.$} $line -> port instance net]
        && $port eq $net && [dict exists $blocks $instance]} {
      set pin [get_pins -quiet $instance/$port]
      if {[llength $pin] == 0 || [$pin net] eq "NULL"} {
        incr open_outputs
        continue
      }
    }
    if {[regexp {^(Warning|Error)} $line]} {
      close $source
      fail "the parasitics do not read cleanly: $line"
    }
  }
  close $source
  if {$open_outputs > 0} {
    puts "flat_timing: $open_outputs open block outputs have no parasitics at their port"
  }

  # Require parasitics on every driver that has a load
  # A driver with no load has no wire to extract: clock-tree dummy loads,
  # unread input ports and gates whose output nothing reads. Those are
  # counted and printed; any other unannotated driver fails the session.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    fail "report_parasitic_annotation gave no count: [string trim $annotation]"
  }
  if {$unannotated > 0} {
    sta::redirect_file_begin $out_dir/unannotated.rpt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set unloaded 0
    set loaded {}
    set listed 0
    set source [open $out_dir/unannotated.rpt]
    while {[gets $source line] >= 0} {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      incr listed
      # Count the leaf pins and ports one level downstream of the driver
      set object [get_pins -quiet $name]
      if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
      }
      if {[llength $object] == 0} {
        close $source
        fail "unannotated driver $name is neither a pin nor a port"
      }
      set loads 0
      foreach load [get_fanout -flat -from $object -pin_levels 1] {
        if {[get_full_name $load] ne $name} {
          incr loads
        }
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
    close $source
    if {$listed != $unannotated} {
      fail "$unannotated unannotated drivers counted, but $listed listed in $out_dir/unannotated.rpt"
    }
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4] ($out_dir/unannotated.rpt)"
    }
    puts "flat_timing: $unloaded drivers without parasitics drive no load ($out_dir/unannotated.rpt)"
  }
  puts "flat_timing: parasitics on every driver with a load"
}

# Read the constraints
# The clock tree is built in the final netlists, so the SDC measures port budgets
# from propagated latencies. The placed netlists of a trial have ideal clocks.
if {!$trial} {
  set ::clock_tree_built 1
}
source $sdc_file
if {!$trial} {
  set_propagated_clock [all_clocks]
}

# Derate the SRAM
# The top's SDCs do not see the SRAMs, which lie inside the slices, so the slice's
# 10% derate of its only, typical, view is applied here.
set sram [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram] == 0} {
  fail "no fakeram7_64x256 Liberty cell"
}
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Time the design
puts "flat_timing: timing $label"
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "$label has no timed setup or hold path"
}

# Write the worst paths
set paths $out_dir/paths.txt
sta::redirect_file_begin $paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# List the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained [list]
foreach line [split $unconstrained_text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend unconstrained $pin
  } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints?\.$} $line]} {
    fail "check_setup printed a line that is not understood: $line"
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained} $unconstrained_text -> stated] && $stated != [llength $unconstrained]} {
  fail "check_setup states $stated unconstrained endpoints and lists [llength $unconstrained]"
}
set file [open $out_dir/unconstrained.txt w]
puts -nonewline $file $unconstrained_text
close $file

# Print the figures
puts [format "flat_timing: %s setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $label $setup $setup_tns $setup_count]
puts [format "flat_timing: %s hold WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $label $hold $hold_tns $hold_count]
puts "flat_timing: $label [llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] > 0 ? ", first: [lindex $unconstrained 0]" : ""}]"
puts "flat_timing: $label worst paths in $paths"
set mark [expr {$trial ? "TRIAL " : ""}]
if {$setup >= 0 && $hold >= 0} {
  puts [format "flat_timing: %sPASS %s, setup %.3f ns, hold %.3f ns" $mark $label $setup $hold]
  exit 0
}
puts [format "flat_timing: %sFAIL %s, setup %.3f ns, hold %.3f ns" $mark $label $setup $hold]
exit 1
