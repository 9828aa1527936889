# Spare cell groups

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Contents of a group
# One group compares a counter with a register of up to ten bits (eight
# XNOR gates, the mux and an AND-NOR-OR for the last two) and reduces the
# result to one net, the commonest late fix in a streaming block. The tie
# cell holds every input low.
set recipe {
  dfxtp  sky130_fd_sc_hd__dfxtp_2  2
  dfrtp  sky130_fd_sc_hd__dfrtp_2  1
  nand2  sky130_fd_sc_hd__nand2_2  5
  nor2   sky130_fd_sc_hd__nor2_2   3
  and2   sky130_fd_sc_hd__and2_2   2
  or2    sky130_fd_sc_hd__or2_2    2
  xnor2  sky130_fd_sc_hd__xnor2_2  8
  inv    sky130_fd_sc_hd__inv_2    2
  mux2   sky130_fd_sc_hd__mux2_2   1
  buf    sky130_fd_sc_hd__buf_4    1
}

# Group pitch
# A _2 gate drives about 90 fF at ss within the 0.75 ns slew limit, some
# 450 um of routed wire, so no point of the core lies further than that
# from a group on a 450 um grid.
set pitch 450.0

# Obstacles: macros and the keep-out, with room for a group beside them
# ORFS sources this file inside a proc, so what the procs below read is global.
set ::spare_margin 25.0
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend ::spare_obstacles [list [expr {[$box xMin] / double($dbu) - $::spare_margin}] \
    [expr {[$box yMin] / double($dbu) - $::spare_margin}] [expr {[$box xMax] / double($dbu) + $::spare_margin}] \
    [expr {[$box yMax] / double($dbu) + $::spare_margin}]]
}
set die [$block getDieArea]
set die_h [expr {[$die dy] / double($dbu)}]
lassign [hsu::keepout $die_h] kx0 ky0 kx1 ky1
lappend ::spare_obstacles [list $kx0 $ky0 [expr {$kx1 + $::spare_margin}] [expr {$ky1 + $::spare_margin}]]

set core [$block getCoreArea]
set ::spare_core_x0 [expr {[$core xMin] / double($dbu)}]
set ::spare_core_y0 [expr {[$core yMin] / double($dbu)}]
set ::spare_core_x1 [expr {[$core xMax] / double($dbu)}]
set ::spare_core_y1 [expr {[$core yMax] / double($dbu)}]

proc spare_blocked {x y} {
  foreach box $::spare_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return {}
}

# Move a point out of any obstacle, to the nearest free side
proc spare_free {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set box [spare_blocked $x $y]
    if {$box eq ""} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach {cx cy} [list $x0 $y $x1 $y $x $y0 $x $y1] {
      if {$cx < $::spare_core_x0 + $::spare_margin || $cx > $::spare_core_x1 - $::spare_margin} { continue }
      if {$cy < $::spare_core_y0 + $::spare_margin || $cy > $::spare_core_y1 - $::spare_margin} { continue }
      if {[spare_blocked $cx $cy] ne ""} { continue }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best eq ""} { return {} }
    lassign $best distance x y
  }
  return {}
}

# Group sites
# The grid and the north, south and west groups stand where the two
# outlines agree, so these groups have the same place in both revisions.
# Two columns follow the east edge: one beside it and one halfway from the
# last grid column.
set narrow_x1 [lindex [hsu::outline narrow] 4]
set sites {}
set columns {}
for {set x [expr {$::spare_core_x0 + $pitch / 2}]} {$x <= $narrow_x1 - $pitch / 2} {set x [expr {$x + $pitch}]} {
  lappend columns $x
}
set rows {}
for {set y [expr {$::spare_core_y0 + $pitch / 2}]} {$y <= $::spare_core_y1 - $::spare_margin} {set y [expr {$y + $pitch}]} {
  lappend rows $y
}
set east_x [expr {$::spare_core_x1 - $::spare_margin}]
set middle_x [expr {([lindex $columns end] + $east_x) / 2}]
foreach y $rows {
  set row [lsearch $rows $y]
  foreach x $columns {
    lappend sites "g[lsearch $columns $x]_$row" $x $y
  }
  lappend sites "m$row" $middle_x $y
  lappend sites "e$row" $east_x $y
}

# Port register groups
# The east column already runs along the east pins. The west pins span
# the same rows, the north pins sit at the cap stream's corner and the
# south pins east of the south macro row.
set side_rows {450.0 900.0 1350.0}
foreach y $side_rows {
  lappend sites "w[lsearch $side_rows $y]" [expr {$::spare_core_x0 + $::spare_margin}] $y
}
foreach {name x y} {n0 2455.0 1900.0 s0 2185.0 35.0} {
  lappend sites $name $x $y
}

# Keep the first group of a crowded spot
set groups {}
foreach {name x y} $sites {
  set point [spare_free $x $y]
  if {$point eq ""} {
    puts "spares: no free site near group $name ($x, $y), left out"
    continue
  }
  lassign $point x y
  set crowded 0
  foreach {other ox oy} $groups {
    if {abs($ox - $x) + abs($oy - $y) < $pitch / 3} { set crowded 1; break }
  }
  if {$crowded} {
    puts [format "spares: group %s at (%.0f, %.0f) too close to another, left out" $name $x $y]
    continue
  }
  lappend groups $name $x $y
}

# Build each group around its site
# The cells go in two rows from the site; the detailed placer legalizes
# them. Gates are dont_touch so that repair neither sizes nor removes them.
# Flops stay free: a dont_touch flop stops the clock tree builder.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set area 0.0
set count 0
set lows {}
set members {}
foreach {group x y} $groups {
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  foreach {kind master_name number} $recipe {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 910 "spares: no master $master_name" }
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low }
      }
      lappend cells $inst
    }
  }
  lappend lows $low

  set offset 0.0
  set line 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set cx [expr {round(($x + $offset) * $dbu)}]
    set cy [expr {round(($y + $line * $hsu::row_height) * $dbu)}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set area [expr {$area + $width * [[$inst getMaster] getHeight] / double($dbu)}]
    incr count
    lappend members $inst
    set offset [expr {$offset + $width}]
    if {$offset > 60.0} { set offset 0.0; incr line }
  }
  puts [format "spares: group %-5s at (%7.1f, %7.1f), %d cells" $group $x $y [llength $cells]]
}

# Connect the supplies, then fix the gates
# global_connect skips dont_touch cells, so it runs first.
global_connect
foreach inst $members {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach low $lows { $low setDoNotTouch 1 }

puts [format "spares: %d groups, %d cells, %.0f um2" [expr {[llength $groups] / 3}] $count $area]
