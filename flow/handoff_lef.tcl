# Abstract LEF of the routed block

set odb $::env(HANDOFF_ODB)
set lef $::env(HANDOFF_LEF)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the stock abstract
# With -bloat_occupied_layers each used layer is one obstruction over the
# whole die, met5 and the keep-out included. Its obstructions are drawn
# again below.
write_abstract_lef -bloat_occupied_layers $lef.stock
set file [open $lef.stock]
set text [read $file]
close $file

# Find the keep-out
# It is the routing obstruction at the die's south-west corner
# (floorplan_post.tcl). The PLL is placed there, so the abstract leaves it
# free on every layer.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met1"} { continue }
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  puts "handoff_lef: no keep-out at the south-west corner"
  exit 1
}
lassign $keepout keepout_x keepout_y

# Collect the supply pins' shapes
set supply_layers {}
set supply_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { continue }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} { lappend supply_layers $layer }
      lappend supply_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Find supply shapes on the pin layers that no pin covers
# The chip's straps may run over the rest of those layers, so any such shape
# becomes an obstruction of its own.
set loose {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} { continue }
      set covered 0
      foreach pin_box $supply_boxes {
        lassign $pin_box pin_layer x1 y1 x2 y2
        if {$pin_layer eq $layer && [$box xMin] >= $x1 && [$box yMin] >= $y1 \
              && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} { lappend loose [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}

# Draw the obstructions
# Every routing layer that the stock abstract blocks, apart from the supply
# pins' layers, is blocked over the die less the keep-out.
proc micron {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
proc rect {x1 y1 x2 y2} {
  return "      RECT [micron $x1] [micron $y1] [micron $x2] [micron $y2] ;"
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> stock_obstructions]} {
  puts "handoff_lef: the stock abstract has no OBS section"
  exit 1
}
set obstructions [list "  OBS"]
set blocked {}
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $stock_obstructions] {
  if {[[$tech findLayer $layer] getType] ne "ROUTING" || $layer in $supply_layers} { continue }
  lappend blocked $layer
  lappend obstructions "    LAYER $layer ;" \
    [rect $keepout_x [$die yMin] [$die xMax] [$die yMax]] \
    [rect [$die xMin] $keepout_y $keepout_x [$die yMax]]
}
foreach layer $supply_layers {
  set shapes [lsearch -all -inline -index 0 $loose $layer]
  if {![llength $shapes]} { continue }
  lappend obstructions "    LAYER $layer ;"
  foreach shape $shapes { lappend obstructions [rect {*}[lrange $shape 1 end]] }
}
lappend obstructions "  END"
set count [regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text]

# Write the abstract
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.stock
puts "handoff_lef: $lef"
puts "handoff_lef: blocked [join $blocked {, }] outside the keep-out ([micron $keepout_x] x [micron $keepout_y] um)"
puts "handoff_lef: supply pins on [join $supply_layers {, }], [llength $supply_boxes] shapes,\
  [llength $loose] other supply shapes there"
