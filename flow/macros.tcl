# Macro rows

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]

# Place one row west to east from x0; y is the row's bottom edge.
proc hsu::place_row {names orient x0 y} {
  variable macro_gap
  set x $x0
  foreach name $names {
    set inst [hsu::find_macro $name]
    lassign [hsu::size $inst] w h
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-36s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" \
      $name [[$inst getMaster] getName] $orient $x $y [expr {$x + $w}] [expr {$y + $h}]]
    set x [expr {$x + $w + $macro_gap}]
  }
}

# Place the three rows, shared by both revisions
# No macro is turned by 90 degrees, because its met4 rails must cross the
# chip's met5 straps. Every macro stays west of the narrow outline's east
# edge.
foreach {row names orient} $hsu::rows {
  lassign [hsu::size [hsu::find_macro [lindex $names 0]]] w h
  switch $row {
    north {
      # flush with the north edge: top on the SRAM grid, less than a row below it
      set north_bottom [expr {[hsu::north_top $core_ury] - $h}]
      hsu::place_row $names $orient [hsu::row_x0 north $die_h] $north_bottom
    }
    south {
      hsu::place_row $names $orient [hsu::row_x0 south $die_h] $core_lly
    }
    middle {
      # top edge on the SRAM grid, the upper channel below the north row
      set top [hsu::snap [expr {$north_bottom - $hsu::upper_channel}] \
                 $hsu::gcell $hsu::gcell_offset -1]
      hsu::place_row $names $orient [hsu::row_x0 middle $die_h] [expr {$top - $h}]
    }
  }
}

