# Partition views

source $::env(FLOW_SCRIPTS)/load.tcl

read_db $build_dir/6_place.odb

# Read the constraints without driving cells
# write_timing_model would count an input's driving cell into every arc
# of the view, so the top reads the block as if it were slower or faster
# than it is. The copy leaves those lines out.
set source [open $::env(SDC_FILE) r]
set copy [open $build_dir/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build_dir/abstract.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the abstract and the slow-corner timing model
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name $level -cell_name $level $build_dir/$level.lib
puts "abstract: wrote $level.lef and $level.lib at the slow corner"
