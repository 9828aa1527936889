# Well taps

# Place taps every 14 um in a checkerboard
# The kit wants every cell within 15 um of a tap along both wells. A row
# segment under 14 um long beside a macro gets no tap, which the macros'
# flush edges and 60 um gaps avoid.
# Rows end 2 um from a macro's sides, and stop short of the global-route
# cell that its top or bottom edge crosses (plan.tcl, row_halo_y).
source [file join $::env(HSU_FLOW) plan.tcl]
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y $hsu::row_halo_y

# Every row segment must hold a tap.
set block [ord::get_db_block]
set taps_at_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    dict lappend taps_at_y [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_at_y [$box yMin]]} {
    foreach x [dict get $taps_at_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1; break }
    }
  }
  if {!$tapped} {
    incr untapped
    puts "row [$row getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) has no tap"
  }
}
puts "tapcell: [dict size $taps_at_y] tapped row heights, $untapped row segments without a tap"
