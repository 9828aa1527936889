# Capture registers and clock gates at the macros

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

# Fix each SRAM clock gate beside its macro's clk0 pin
# The gated clock then runs a few microns to its one load. The gate takes
# the free sites nearest the pin, in rows that the taps' halo has already
# cut back from the macros, clear of the taps, the capture flops and hard
# blockages, and stays FIRM until capture_release.tcl frees it with the
# flops.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc hsu::sites_free {x y w h obstacles} {
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $w > $x0 && $y < $y1 && $y + $h > $y0} { return 0 }
  }
  return 1
}

set gates [hsu::macro_clock_gates]
foreach entry $gates {
  lassign $entry gate macro pin
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set w [[$gate getMaster] getWidth]
  set h [[$gate getMaster] getHeight]

  # Rank the rows by the nearest place that they offer
  set ranked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $w} { continue }
    set x [expr {max([$box xMin], min([$box xMax] - $w, $px - $w / 2))}]
    set cost [expr {abs($x + $w / 2 - $px) + abs([$box yMin] + $h / 2 - $py)}]
    lappend ranked [list $cost $row]
  }

  # Walk each row outwards from that place to the first free sites
  set best ""
  foreach item [lsort -integer -index 0 $ranked] {
    lassign $item floor row
    if {$best ne "" && $floor >= [lindex $best 0]} { break }
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set x0 [expr {max([$box xMin], min([$box xMax] - $w, $px - $w / 2))}]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $step) * $step}]
    set y [$box yMin]
    for {set k 0} {$k < 200} {incr k} {
      set x [expr {$x0 + ($k % 2 ? 1 : -1) * (($k + 1) / 2) * $step}]
      if {$x < [$box xMin] || $x + $w > [$box xMax]} { continue }
      if {![hsu::sites_free $x $y $w $h $obstacles]} { continue }
      set cost [expr {abs($x + $w / 2 - $px) + abs($y + $h / 2 - $py)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
      break
    }
  }
  if {$best eq ""} { error "capture: no free row for [$gate getName] near [$macro getName]/clk0" }
  lassign $best cost x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
  puts [format "capture: %s at (%.2f, %.2f), %.1f um from %s/clk0 (FIRM during global placement)" \
    [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] \
    [$macro getName]]
}
puts "capture: [llength $gates] SRAM clock gates placed beside their clk0 pins"
