# Macro clocks, port budgets and repair after the tree

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hsu_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the register tree's leaf buffers below the trunk tap
set leaves {}
set nets [list [$block findNet $::hsu_trunk_tap]]
if {[info exists ::hsu_trunk_taps]} { set nets [lmap name $::hsu_trunk_taps { $block findNet $name }] }
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] && ![$load isClocked]} { continue }
      set master [[$load getInst] getMaster]
      if {[$master isSequential]} { incr registers; continue }
      if {[string match *clkbuf* [$master getName]] || [string match *clkinv* [$master getName]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  set nets $next
}
puts "clock_post: [llength $leaves] leaf nets below $::hsu_trunk_tap"

# Hang each macro's clock pin on the nearest leaf
# Behind an SRAM clock gate, the gate's CLK pin takes the clk0 pin's place.
set hung {}
foreach name $::hsu_macro_clocks {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "clock_post: no instance for $name" }
  set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [hsu_center [$pin getBBox]] px py
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      lassign [hsu_center [[$driver getInst] getBBox]] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_xy [list $bx $by]
      }
    }
  }
  if {$best eq ""} { error "clock_post: no leaf for $name" }
  $pin connect $best
  lappend hung [list $name [$best getName] {*}$best_xy $best_distance]
}

# Drive each macro clock pin through a buffer of its own at the leaf
# The wire to the pin is up to 250 um long, and on the leaf itself it
# slowed the edges at the leaf's registers past the clock slew limit. The
# buffer sits beside the leaf's driver and takes that wire off the leaf.
# The parasitics are estimated again first: insert_buffer stops with
# EST-0104 on nets connected since the last estimate.
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry name leaf bx by distance
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $leaf -load_pins [get_pins $name] \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name clkmacro -net_name clkmacro
  puts [format "clock_post: %s on %s through its own buffer, %.0f um from the leaf's driver" \
    $name $leaf [expr {$distance / double($dbu)}]]
}

# Report each SRAM clock gate's distance to its clk0 pin
foreach entry [hsu::macro_clock_gates] {
  lassign $entry gate macro pin
  lassign [hsu_center [[$gate findITerm GCLK] getBBox]] gx gy
  lassign [hsu_center [$pin getBBox]] px py
  puts [format "clock_post: %s drives %s/clk0 from %.1f um" [$gate getName] [$macro getName] \
    [expr {(abs($gx - $px) + abs($gy - $py)) / double($dbu)}]]
}

# Take the tree builder's non-default rules off the clock nets
# Global routing gave up the rules one net at a time in congested cells
# beside the macros, and overflowed meanwhile.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock_post: non-default rule taken off $ndr_nets nets"

# Share the load of slow tree nets with a clone of their driver
# The tree's last levels drive up to 26 leaf buffers over up to 2 mm of
# wire, often from a buffer that the builder had to move off a macro, away
# from its loads: such nets reached 0.71 ns here and 0.92 ns once routed
# (limit 0.75 ns at the slow corner). A net over 0.40 ns here keeps the
# half of its loads nearer its driver, split along the longer side of
# their box, and a copy of the driver beside it takes the rest. Both halves
# stay at the same depth, so the tree stays balanced. Copies placed at the
# far half's centre instead moved the long wire to the level above and left
# 352 registers 0.8 ns late; beside the driver, the register arrivals at
# the slow corner spread 0.60 ns (0.52 without copies) and the worst tree
# net fell from 0.71 to 0.42 ns (placement estimate, signoff 3 placement).
proc hsu_distance {x0 y0 x1 y1} { return [expr {abs($x1 - $x0) + abs($y1 - $y0)}] }
proc hsu_iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc hsu_worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}
set ::hsu_clones 0
proc hsu_clone_driver {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2} { return 0 }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} { return 0 }
  # split along the longer side of the loads' box, at the median
  set xs {}; set ys {}
  foreach load $loads { lassign [hsu_iterm_center $load] x y; lappend xs $x; lappend ys $y }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads { list $load [lindex [hsu_iterm_center $load] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap e [lrange $sorted 0 [expr {$half - 1}]] { lindex $e 0 }]
  set high [lmap e [lrange $sorted $half end] { lindex $e 0 }]
  # the half whose centre lies further from the driver moves to the copy
  lassign [hsu_iterm_center $driver] dx dy
  set centers {}
  foreach group [list $low $high] {
    set sx 0; set sy 0
    foreach load $group { lassign [hsu_iterm_center $load] x y; incr sx $x; incr sy $y }
    lappend centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  set far [expr {[hsu_distance $dx $dy {*}[lindex $centers 0]] > [hsu_distance $dx $dy {*}[lindex $centers 1]] ? 0 : 1}]
  set moved [expr {$far == 0 ? $low : $high}]
  lassign [[$inst getBBox] xMin] cx
  set cy [[$inst getBBox] yMin]
  incr ::hsu_clones
  set name clkclone_$::hsu_clones
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $clone_net
  foreach load $moved {
    $load disconnect
    $load connect $clone_net
  }
  $clone setOrient R0
  $clone setLocation $cx $cy
  $clone setPlacementStatus PLACED
  return 1
}

# Bring tree buffers that sit far from their loads back between
# The builder moves a branch buffer that falls on a macro to free rows,
# which can lie far from the buffer's loads: on the narrow revision's
# placement, level-5 buffers west of the middle row drove leaf buffers
# 1.4 mm away, at up to 0.87 ns. A buffer whose loads' centre lies over
# 300 um away moves to the midpoint between its driver and that centre, so
# that each of the two wires takes about half; a midpoint on a macro moves
# to the macro's side that is shortest for both wires. Three rounds, so
# that a moved parent counts for its children. With the copies below, the
# narrow revision's worst tree net came to 0.55 ns with this step and
# 0.63 ns without it (placement estimate); the base's stayed at 0.40 ns.
# Trials that were dropped: a repeater midway on wires over 200 um (port
# registers up to 1.3 ns late) and port leaves moved one level up (worse).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc hsu_off_macros {x y px py qx qy boxes} {
  set margin 10000
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
    set best ""
    foreach c [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                    [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $c cx cy
      set cost [expr {[hsu_distance $cx $cy $px $py] + [hsu_distance $cx $cy $qx $qy]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}
set far_limit [expr {300 * $dbu}]
for {set round 1} {$round <= 3} {incr round} {
  set moved_buffers 0
  foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} { continue }
    set out_net [$output getNet]
    set in_net [$input getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} { continue }
    set sx 0; set sy 0; set n 0
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [hsu_iterm_center $iterm] x y
      incr sx $x; incr sy $y; incr n
    }
    if {$n == 0} { continue }
    set lx [expr {$sx / $n}]; set ly [expr {$sy / $n}]
    lassign [hsu_iterm_center $output] bx by
    if {[hsu_distance $bx $by $lx $ly] <= $far_limit} { continue }
    set driver ""
    foreach iterm [$in_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne ""} {
      lassign [hsu_iterm_center $driver] dx dy
    } else {
      set bterm [lindex [$in_net getBTerms] 0]
      set box [$bterm getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]; set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [hsu_off_macros [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] $dx $dy $lx $ly $macro_boxes] nx ny
    if {[hsu_distance $bx $by $nx $ny] < 50 * $dbu} { continue }
    $inst setLocation $nx $ny
    incr moved_buffers
  }
  puts "clock_post: round $round, $moved_buffers tree buffers moved towards their loads"
  if {$moved_buffers == 0} { break }
}

# Helpers for moving tree buffers between nets
# A wire is taken to cross a macro when both of its L-shaped routes run
# through one. Arrivals are the latest at the slow corner, on the estimate.
proc hsu_segment_hits {x0 y0 x1 y1 boxes} {
  set ax [expr {min($x0, $x1)}]; set bx [expr {max($x0, $x1)}]
  set ay [expr {min($y0, $y1)}]; set by [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$bx > $mx0 && $ax < $mx1 && $by > $my0 && $ay < $my1} { return 1 }
  }
  return 0
}
proc hsu_crosses {x0 y0 x1 y1 boxes} {
  set first [expr {[hsu_segment_hits $x0 $y0 $x1 $y0 $boxes] || [hsu_segment_hits $x1 $y0 $x1 $y1 $boxes]}]
  set second [expr {[hsu_segment_hits $x0 $y0 $x0 $y1 $boxes] || [hsu_segment_hits $x0 $y1 $x1 $y1 $boxes]}]
  return [expr {$first && $second}]
}
proc hsu_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc hsu_is_tree_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}
proc hsu_tree_root {net} {
  while {1} {
    set driver [hsu_driver $net]
    if {$driver eq "" || ![hsu_is_tree_buffer [$driver getInst]]} { return [$net getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc hsu_arrival {inst mterm} {
  set pin [get_pins -quiet [$inst getName]/$mterm]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}
proc hsu_subtree_nets {inst} {
  set found {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set found [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![hsu_is_tree_buffer [$load getInst]]} { continue }
        set output [[[$load getInst] findITerm X] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set nets $next
  }
  return $found
}

# Return the tree nets that a buffer may take its clock from
# Each entry is {net driver_x driver_y arrival root loads}.
proc hsu_tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [hsu_driver $net]
    if {$driver eq "" || ![hsu_is_tree_buffer [$driver getInst]]} { continue }
    set arrival [hsu_arrival [$driver getInst] X]
    if {$arrival eq ""} { continue }
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    lassign [hsu_iterm_center $driver] x y
    lappend taps [list $net $x $y $arrival [hsu_tree_root $net] $loads]
  }
  return $taps
}

# Move a tree buffer's input to the nearest tap of its own tree that is
# clocked within the window of the target arrival (ns), reach in microns
proc hsu_rehang {inst target window reach taps boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$inst findITerm A]
  set parent [$input getNet]
  set root [hsu_tree_root $parent]
  set own [hsu_subtree_nets $inst]
  lassign [hsu_iterm_center $input] bx by
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival tap_root loads
    if {$tap_root ne $root || $net eq $parent || [dict exists $own [$net getName]]} { continue }
    if {$loads >= 8 || abs($arrival - $target) > $window} { continue }
    set distance [expr {[hsu_distance $x $y $bx $by] / double($dbu)}]
    if {$distance > $reach || [hsu_crosses $x $y $bx $by $boxes]} { continue }
    set cost [expr {abs($arrival - $target) + $distance * 0.0005}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
  }
  if {$best eq ""} { return "" }
  lassign $best cost net arrival distance
  $input disconnect
  $input connect $net

  # Remove the buffers that drive nothing now
  set block [ord::get_db_block]
  while {1} {
    set loads 0
    foreach iterm [$parent getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set driver [hsu_driver $parent]
    if {$loads > 0 || $driver eq "" || ![hsu_is_tree_buffer [$driver getInst]]} { break }
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $parent
    set parent $above
  }
  return [list [$net getName] $arrival $distance]
}

# Take tree wires that cross a macro off the macro
# The builder's branches can join registers on both sides of a macro row: in
# signoff 11's narrow tree a level-4 buffer north of the middle row drove
# three level-5 buffers south of it, and the routed wire round the row took
# 0.79 ns at ss, which the placement estimate does not see. Such a buffer
# takes its clock from a tap of its own tree on its side of the row that
# the estimate clocks within 0.10 ns of its present input, at most 450 um
# away and with fewer than eight loads. The estimate is made again after
# each move, so that a tap's new load counts. A wire with no such tap
# stays. This runs before the driver copies below, so that they share the
# load of a tap that took several buffers, and again after them, since a
# copy beside its driver can drive the far half across a row.
proc hsu_uncross {boxes} {
  estimate_parasitics -placement
  set taps [hsu_tree_taps]
  set crossings {}
  foreach tap $taps {
    set net [lindex $tap 0]
    lassign [hsu_iterm_center [hsu_driver $net]] dx dy
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![hsu_is_tree_buffer [$load getInst]]} { continue }
      if {[[[$load getInst] findITerm X] getNet] eq "NULL"} { continue }
      lassign [hsu_iterm_center $load] lx ly
      if {[hsu_crosses $dx $dy $lx $ly $boxes]} { lappend crossings [[$load getInst] getName] }
    }
  }
  set moved 0
  foreach name $crossings {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { continue }
    set target [hsu_arrival $inst A]
    set result [hsu_rehang $inst $target 0.10 450 $taps $boxes]
    if {$result eq ""} {
      puts "clock_post: [$inst getName] crosses a macro, no tap in reach"
      continue
    }
    incr moved
    puts [format "clock_post: %s off the macro onto %s, %.3f ns for %.3f, %.0f um" \
      [$inst getName] [lindex $result 0] [lindex $result 1] $target [lindex $result 2]]
    estimate_parasitics -placement
    set taps [hsu_tree_taps]
  }
  puts "clock_post: [llength $crossings] tree wires across macros, $moved moved off"
}
set_propagated_clock [all_clocks]
hsu_uncross $macro_boxes

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || ![string match *clkbuf* [[[lindex $drivers 0] getMaster] getName]]} { continue }
    set worst [hsu_worst_load_slew $net]
    if {$worst > 0.40} { lappend slow_nets [list $net $worst] }
  }
  if {![llength $slow_nets]} { break }
  set cloned 0
  foreach entry $slow_nets {
    lassign $entry net worst
    incr cloned [hsu_clone_driver $net]
  }
  puts [format "clock_post: pass %d, %d tree nets over 0.40 ns (worst %.3f ns), %d drivers copied" \
    $pass [llength $slow_nets] [tcl::mathfunc::max {*}[lmap e $slow_nets { lindex $e 1 }]] $cloned]
  if {$cloned == 0} { break }
}
global_connect
estimate_parasitics -placement
set worst_tree 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { set worst_tree [expr {max($worst_tree, [hsu_worst_load_slew $net])}] }
}
puts [format "clock_post: worst clock net load slew %.3f ns at the slow corner after copying" $worst_tree]
hsu_uncross $macro_boxes

# Size the leaves to their load (HSU_LEAF_SIZING=1)
# Off as release 2.0 was built: a routed trial must first show the clock
# pin slew bar held with the smaller leaves (runs/clock_tree.rst).
if {[info exists ::env(HSU_LEAF_SIZING)] && $::env(HSU_LEAF_SIZING) eq "1"} {

  # Collect the clk_pix register leaves and their roots
  # A leaf's root is the net below the nearest plain buffer or clock gate
  # above it, so that leaves of one root share the builder's tree and the
  # gating. The clk_apb tree is left as built.
  proc hsu_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match *sdlclkp* [$master getName]]}]
  }
  set leaf_root {}
  set visited {}
  set nets [list [list [$block findNet clk_pix] clk_pix]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net root
      if {[dict exists $visited [$net getName]]} { continue }
      dict set visited [$net getName] 1
      set registers 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[hsu_is_register $inst]} { incr registers; continue }
        set clock_buffer [regexp {__clk(buf|inv)_} $master]
        set gate [expr {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {!$clock_buffer && !$gate && ![regexp {__buf_} $master]} { continue }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          lappend next [list [$output getNet] [expr {$clock_buffer ? $root : [[$output getNet] getName]}]]
        }
      }
      if {$registers > 0 && $driver ne "" && [string match *clkbuf* [[$driver getMaster] getName]]} {
        dict set leaf_root [$net getName] $root
      }
    }
    set nets $next
  }

  # Mark the leaves of pixel, cap and APB port registers
  set port_names {}
  foreach pin [get_fanout -from [get_ports {pix_in_* cap_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
                 -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set port_names [$inst getName] 1 }
  }
  foreach pin [get_fanin -to [get_ports {pix_out_* cap_valid cap_data[*] apb_prdata[*] apb_pready apb_pslverr}] \
                 -startpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set port_names [$inst getName] 1 }
  }
  set sized_leaves {}
  set port_leaves 0
  dict for {name root} $leaf_root {
    set port 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $port_names [[$iterm getInst] getName]]} { set port 1 }
    }
    if {$port} { incr port_leaves } else { lappend sized_leaves $name }
  }
  puts "clock_post: [dict size $leaf_root] clk_pix register leaves, $port_leaves of them clock port registers"

  # Move registers off distant leaf drivers
  # The builder's clusters reach 420 um across, and routing slows the edges
  # at their far ends well past the estimate: a register 281 um from its
  # clkbuf_16 went from 183 to 227 ps at ss. A register over 100 um from its
  # leaf's driver moves to the nearest leaf of the same root, unless either
  # leaf clocks a port register, the nearer leaf would pass 24 sinks, or the
  # move would leave its own leaf empty.
  set reach [expr {100 * $dbu}]
  set drivers {}
  set sinks {}
  foreach name $sized_leaves {
    set net [$block findNet $name]
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers $name [hsu_center [[$iterm getInst] getBBox]] } else { incr count }
    }
    dict set sinks $name $count
  }
  set moved_registers 0
  set far_registers 0
  foreach name $sized_leaves {
    lassign [dict get $drivers $name] dx dy
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal] || ![hsu_is_register [$iterm getInst]]} { continue }
      lassign [hsu_center [[$iterm getInst] getBBox]] rx ry
      set distance [expr {abs($rx - $dx) + abs($ry - $dy)}]
      if {$distance <= $reach} { continue }
      incr far_registers
      set best ""
      foreach other $sized_leaves {
        if {$other eq $name || [dict get $leaf_root $other] ne [dict get $leaf_root $name]} { continue }
        if {[dict get $sinks $other] >= 24} { continue }
        lassign [dict get $drivers $other] ox oy
        set other_distance [expr {abs($rx - $ox) + abs($ry - $oy)}]
        if {$other_distance < $distance} { set best $other; set distance $other_distance }
      }
      if {$best eq "" || [dict get $sinks $name] <= 1} { continue }
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict incr sinks $name -1
      dict incr sinks $best
      incr moved_registers
    }
  }
  puts "clock_post: $far_registers registers over 100 um from their leaf driver, $moved_registers moved to a nearer leaf"

  # Size the leaves that clock no port register to their load
  # Every sink must stay under 0.175 ns at ss on the estimate. Routing took
  # a leaf pin from 183 to 227 ps at ss and from 121.7 to 141.4 ps at tt, so
  # 0.175 ns here should reach about 135 ps at tt once routed, 15 ps under
  # the 150 ps bar even at that growth, which came from a long branch of the
  # kind moved away above. Sizes are tried from clkbuf_8 down, and the
  # smallest that keeps the target stays. Smaller leaves load their parents
  # less, so a leaf sized early stays within the target.
  set leaf_target 0.175
  proc hsu_leaf_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] eq "input"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    return $worst
  }
  proc hsu_leaf_driver {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock_post: leaf $name has no driver"
  }
  global_connect
  estimate_parasitics -placement
  foreach name $sized_leaves {
    set inst [hsu_leaf_driver $name]
    set chosen [$inst getMaster]
    foreach size {8 4 2 1} {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      $inst swapMaster $master
      if {[hsu_leaf_slew $name] >= $leaf_target} { break }
      set chosen $master
    }
    if {[$inst getMaster] ne $chosen} { $inst swapMaster $chosen }
  }

  # Size up leaves that a fresh estimate finds over the target
  # The slew read while a leaf is tried can fall short of the one on a new
  # estimate: a clkbuf_8 below u_zone's gate passed its trial and then read
  # 0.265 ns.
  set larger {1 2 2 4 4 8 8 16}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach name $sized_leaves {
      if {[hsu_leaf_slew $name] < $leaf_target} { continue }
      set inst [hsu_leaf_driver $name]
      regexp {clkbuf_(\d+)$} [[$inst getMaster] getName] -> size
      if {$size == 16} { continue }
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[dict get $larger $size]]
      incr raised
    }
    puts "clock_post: round $round, $raised leaves sized up to keep the target"
    if {$raised == 0} { break }
  }
  set leaf_sizes {}
  set worst_leaf 0.0
  foreach name $sized_leaves {
    dict incr leaf_sizes [string map {sky130_fd_sc_hd__ ""} [[[hsu_leaf_driver $name] getMaster] getName]]
    set worst_leaf [expr {max($worst_leaf, [hsu_leaf_slew $name])}]
  }
  puts [format "clock_post: %d leaves sized (%s), worst sink %.3f ns at ss" \
    [llength $sized_leaves] [lsort -stride 2 -index 0 $leaf_sizes] $worst_leaf]
}

# Return a register's rising clock arrival at the slow corner, in ns
proc hsu_slow_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk_pix \^ \(clock prop} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Delay the leaves that clock the pixel and cap port registers early
# Port budgets count from the mean arrival, and these registers must lie
# within 300 ps of it. A leaf more than 120 ps early gets one clkbuf_16
# at its root (about 0.2 ns at the slow corner). A clkbuf_4 there gave
# clock slews up to 174 ps at the typical corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set latencies {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match *sky130_sram* [[[$pin instance] cell] name]]} { continue }
  set latency [hsu_slow_latency $pin]
  if {$latency eq ""} { continue }
  dict set latencies [get_full_name [$pin instance]] $latency
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set port_registers {}
foreach pin [get_fanout -from [get_ports {pix_in_* cap_ready}] -endpoints_only -flat] {
  lappend port_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {pix_out_* cap_valid cap_data[*]}] -startpoints_only -flat] {
  lappend port_registers [get_full_name [$pin instance]]
}
set leaf_offsets {}
foreach name [lsort -unique $port_registers] {
  if {![dict exists $latencies $name]} { continue }
  set net [get_full_name [get_nets -of_objects [dict get $clock_pins $name]]]
  dict lappend leaf_offsets $net [expr {[dict get $latencies $name] - $mean}]
}
set delayed 0
dict for {net offsets} $leaf_offsets {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset > -0.120} { continue }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net -buffer_name clkdelay_port -net_name clkdelay_port
  incr delayed
  puts [format "clock_post: leaf %s delayed, its port registers %.3f ns from the mean" $net $offset]
}
puts [format "clock_post: clk_pix mean %.3f ns at the slow corner, %d port leaves delayed" $mean $delayed]



# Split off register clock pins with slow edges
# Sign-off holds clock pin slew to 150 ps at the typical corner, about
# 0.25 ns at the slow one. Pins over 0.19 ns here get a clkbuf_8 of their
# own on their net, which leaves room for the routed wires (pins at 0.22 ns
# here reached 150.66 ps at the typical corner after routing). The extra
# delay is repaired with the rest.
estimate_parasitics -placement
report_worst_slack -max
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match *sky130_sram* [[[$pin instance] cell] name]]} { continue }
  if {[get_property $pin slew_max] > 0.19} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# Pins more than 100 um apart get buffers of their own: the buffer stands
# at its loads' centre, and in signoff 4's narrow revision one clkbuf_8 at
# the centre of four pins and a fifth 440 um away drove that fifth at
# 202.67 ps at the typical corner.
proc hsu_pin_groups {pins reach} {
  set groups {}
  while {[llength $pins] > 0} {
    lassign [hsu_iterm_center [sta::sta_to_db_pin [lindex $pins 0]]] x0 y0
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [hsu_iterm_center [sta::sta_to_db_pin $pin]] x y
      if {[hsu_distance $x0 $y0 $x $y] <= $reach} { lappend group $pin } else { lappend rest $pin }
    }
    lappend groups $group
    set pins $rest
  }
  return $groups
}
set split 0
set buffers 0
dict for {net pins} $slow_pins {
  foreach group [hsu_pin_groups $pins [expr {100 * $dbu}]] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $group \
      -buffer_name clksplit -net_name clksplit
    incr split [llength $group]
    incr buffers
  }
}
puts "clock_post: $split clock pins on [dict size $slow_pins] nets split off for slew by $buffers buffers"

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(HSU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer long nets before routing
# Nets of 1 to 2 mm behind one buf_4 took up to 27 antenna diodes in
# routing, and their slew reached 1.85 ns at the slow corner.
repair_design -max_wire_length 600 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Report each macro's read path and clock gate enable
# The read data leaves after the falling edge of clk0, so an SRAM clock
# gate's delay comes off the read path's margin.
proc hsu_worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return [list "" ""] }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set gate_of {}
foreach entry [hsu::macro_clock_gates] { dict set gate_of [[lindex $entry 1] getName] [lindex $entry 0] }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  lassign [hsu_worst_path -through [get_pins $name/dout0*] -path_delay max -corner slow] slack end
  if {$slack eq ""} { error "clock_post: no read path through $name/dout0" }
  puts [format "clock_post: read path of %s at ss: slack %.3f ns at %s" $name $slack $end]
  if {![dict exists $gate_of $name]} { continue }
  set gate [[dict get $gate_of $name] getName]
  lassign [hsu_worst_path -to [get_pins $gate/GATE] -path_delay max -corner slow] setup
  lassign [hsu_worst_path -to [get_pins $gate/GATE] -path_delay min -corner fast] hold
  if {$setup eq "" || $hold eq ""} { error "clock_post: $gate/GATE is not timed" }
  puts [format "clock_post: %s enable at ss: setup slack %.3f ns; at ff: hold slack %.3f ns; clk0 slew %.3f ns at ss" \
    $gate $setup $hold [get_property [get_pins $name/clk0] slew_max]]
}
