# Capture registers at the macro outputs

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_h [expr {round($hsu::row_height * $dbu)}]
set halo [expr {round($hsu::row_halo_y * $dbu)}]
set rows0 [[$block getCoreArea] yMin]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

# orientation of the rows at each height
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Fix each capture flop right outside its dout0 pin
# The read data leaves the macro half a cycle after the falling edge, and
# dout0 may drive only 0.028 pF. Bit i goes in row i mod 3 beyond the rows'
# halo (plan.tcl, row_halo_y), so that neighbours do not overlap, and stays FIRM until
# capture_release.tcl hands it to the detailed placer. A fence per wrapper
# made the global placer diverge (GPL-0304).
set captured [hsu::capture_flops]
foreach entry $captured {
  lassign $entry flop macro bit iterm
  set mbox [$macro getBBox]
  set pin [$iterm getBBox]
  set w [[$flop getMaster] getWidth]
  set x [expr {((([$pin xMin] + [$pin xMax]) / 2 - $w / 2) / $site_w) * $site_w}]
  if {[$pin yMax] < ([$mbox yMin] + [$mbox yMax]) / 2} {
    # pins on the macro's south edge: the rows below it
    set top [expr {$rows0 + (([$mbox yMin] - $halo - $rows0) / $row_h) * $row_h}]
    set y [expr {$top - (1 + $bit % 3) * $row_h}]
  } else {
    set bottom [expr {$rows0 + (([$mbox yMax] + $halo - $rows0 + $row_h - 1) / $row_h) * $row_h}]
    set y [expr {$bottom + ($bit % 3) * $row_h}]
  }
  $flop setOrient [dict get $row_orient $y]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
}
puts "capture: [llength $captured] capture flops placed at their dout0 pins (FIRM during global placement)"
