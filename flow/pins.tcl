# Designed pins

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
set keepout_top [lindex [hsu::keepout $die_h] 3]

proc hsu::pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# West: every bit in order, northwards from just above the keep-out.
set y [expr {$keepout_top + $hsu::side_start}]
set west_y [dict create]
foreach port $hsu::west_pins {
  foreach bit [hsu::port_bits $port] {
    hsu::pin $bit met3 0 $y
    dict set west_y $bit $y
    set y [expr {$y + $hsu::side_pitch}]
  }
}
puts [format "pins west: %d, y %.2f to %.2f" [dict size $west_y] \
  [expr {$keepout_top + $hsu::side_start}] [expr {$y - $hsu::side_pitch}]]

# East: each output bit at its input twin's height.
set east 0
foreach port $hsu::east_pins {
  foreach bit [hsu::port_bits $port] {
    set twin [string map {pix_out_ pix_in_} $bit]
    hsu::pin $bit met3 $die_w [dict get $west_y $twin]
    incr east
  }
}
puts "pins east: $east, at their pix_in_* twins' heights"

# North and south: eastwards from just east of their macro row.
# They lie west of the narrow outline's east edge too, so the narrow
# revision moves only the east pins.
foreach {edge ports row y layer} [list \
    north $hsu::north_pins north $die_h met2 \
    south $hsu::south_pins south 0 met2] {
  set x [expr {[hsu::row_x0 $row $die_h] + [hsu::row_length [hsu::row_names $row]] + $hsu::edge_clear}]
  set x0 $x
  set count 0
  foreach port $ports {
    foreach bit [hsu::port_bits $port] {
      hsu::pin $bit $layer $x $y
      set x [expr {$x + $hsu::edge_pitch}]
      incr count
    }
  }
  puts [format "pins %s: %d, x %.2f to %.2f" $edge $count $x0 [expr {$x - $hsu::edge_pitch}]]
}

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} { set placed 1 }
  }
  if {!$placed} { utl::error FLW 930 "port [$bterm getName] is in no pin list of plan.tcl" }
}
