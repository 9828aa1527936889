# PLL keep-out

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_h [expr {[[$block getDieArea] dy] / double($dbu)}]
set keepout [hsu::keepout $die_h]
lassign [lmap v $keepout { expr {round($v * $dbu)} }] x0 y0 x1 y1

# Block placement and met1 to met5 over the keep-out
# The routing obstructions keep the supply straps out as well as signal wires.
create_blockage -region $keepout
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows inside the keep-out go too (no rails there), cut at its east edge.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box xMin] >= $x1} { continue }
  set site [$row getSite]
  set site_w [$site getWidth]
  set first [expr {int(ceil(($x1 - [$box xMin]) / double($site_w)))}]
  set sites [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $first * $site_w}] $origin_y \
    $orient HORIZONTAL $sites $site_w
  incr cut
}
puts [format "keep-out: (%.2f %.2f) to (%.2f %.2f) um, placement and met1-met5 blocked, %d rows cut" \
  {*}$keepout $cut]
