# Wires between top ports and partition pins

# Leave every net that joins a top port straight to a partition pin
# unbuffered. Each is one straight segment across the north margin or
# the strip, and the partition buffers its own port behind it.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    set_dont_touch [get_nets [$net getName]]
    incr held
  }
}
puts "place: $held port nets to partition pins left unbuffered"
