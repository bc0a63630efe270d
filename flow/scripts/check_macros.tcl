# Macro legality

# Every block must lie inside the outline, on the site grid, placed and
# fixed, and clear of every other block. The outline counts rather than
# the rows, because an SRAM flush with the north edge ends above the last
# whole row.
set block [ord::get_db_block]
set core [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set errors 0
set placed [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_macros: ERROR $name lies outside the outline"
    incr errors
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_macros: ERROR $name is [$inst getPlacementStatus], not fixed"
    incr errors
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    puts "check_macros: ERROR $name is off the site grid"
    incr errors
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_macros: ERROR $name overlaps [$other getName]"
      incr errors
    }
  }
  lappend placed $inst
}
if {$errors > 0} {
  error "check_macros: $errors illegal macro placements"
}
puts "check_macros: [llength $placed] macros legal"
