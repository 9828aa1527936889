# MACRO_PLACEMENT_TCL: the three macro rows, shared by both revisions.
#
#   north   u_mem_dist0-2   R0, flush with the core's north edge
#   middle  u_mem_dist3, u_mem_zone  R0, about 250 um below the north row
#   south   u_mem_acc, u_mem_dil0-1  R180, flush with the core's south edge,
#                           east of the keep-out
#
# Port 0 of these SRAMs is on the LEF's bottom edge (din0, dout0, wmask0,
# addr0) and west edge (addr0, csb0, web0, clk0); port 1 on the top and east
# edges. R0 faces port 0 south: the north row into the upper channel, the
# middle row into the lower channel. R180 faces the south row's port 0 north,
# into the lower channel, with its side pins east. (MX would too, but pdngen
# then drops every met4-met5 via on the 1 kbyte macros' rails, PDN-0195.)
# Port 1 (tied off) faces a core edge or the next macro, where the margin
# and the 60 um gaps keep it reachable. No macro is turned by 90 degrees:
# its met4 rails must cross the chip's met5 straps.
# Every macro stays west of the narrow outline's east edge, so the two
# revisions share this placement.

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

