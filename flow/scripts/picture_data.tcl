# Placed shapes for pictures

read_db $::env(BUILD_DIR)/6_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BUILD_DIR)/6_place.boxes w]

# Write one line per shape: kind and corners in um
proc put_box {kind box} {
  global out dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

put_box die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box macro [$inst getBBox]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    put_box cell [$inst getBBox]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        put_box strap $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box pin $box
    }
  }
}
close $out
puts "image: wrote 6_place.boxes"
