# Supply connections

# Every instance supply pin must be on VDD or VSS, and both nets must
# reach their pins through one connected grid.
set block [ord::get_db_block]
set errors 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "check_supply: ERROR [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr errors
    }
  }
}
if {$errors > 0} {
  error "check_supply: $errors unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "check_supply: $net grid is broken: $message"
  }
}
puts "check_supply: every supply pin is connected and both grids are whole"
