# Clock trunk ahead of the tree builder

source [file join $::env(HSU_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock pins off clk_pix
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers. clock_post.tcl hangs each one on a leaf of the
# register tree instead. Behind an SRAM clock gate it is the gate's CLK pin
# that comes off, so that the builder neither reaches the macro nor builds
# the gate a tree of its own.
set gated {}
foreach entry [hsu::macro_clock_gates] {
  dict set gated [[lindex $entry 1] getName] [lindex $entry 0]
}
set ::hsu_macro_clocks {}
set gate_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk0]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq "clk_pix"} {
    $pin disconnect
    lappend ::hsu_macro_clocks [$inst getName]/clk0
    continue
  }
  if {[dict exists $gated [$inst getName]]} {
    set gate [dict get $gated [$inst getName]]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq "clk_pix"} {
      $pin disconnect
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      lappend ::hsu_macro_clocks [$gate getName]/CLK
      incr gate_clocks
      continue
    }
  }
  error "clock_trunk: [$inst getName]/clk0 is not on clk_pix, nor behind a clock gate on it"
}
puts "clock_trunk: [llength $::hsu_macro_clocks] macro clock pins taken off clk_pix,\
  $gate_clocks of them through their SRAM clock gates"

# Find the tap at the corridor's centre
# It lies midway across the core, halfway up the channel between the south
# row and the middle row.
set south_top 0
set middle_bottom 1e9
foreach {row names orient} $hsu::rows {
  foreach name $names {
    set box [[hsu::find_macro $name] getBBox]
    if {$row eq "south"} {
      set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } elseif {$row eq "middle"} {
      set middle_bottom [expr {min($middle_bottom, [$box yMin] / double($dbu))}]
    }
  }
}
set core [$block getCoreArea]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y [expr {($south_top + $middle_bottom) / 2.0}]

# Start beside the clk_pix pin
set pin_box [[$block findBTerm clk_pix] getBBox]
set start_x [expr {[$core xMin] / double($dbu) + 15.0}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# Build the trunk, one buffer a segment, the last one at the tap
# Each insert_buffer takes every load of the net it is given, so the
# buffers are inserted from the pin outwards. They are plain buffers because
# the tree builder skips a net that a clock buffer drives, and leaves a
# plain buffer's nets as they are.
set trunk_cell sky130_fd_sc_hd__buf_16
set trunk_segment 320.0
set length [expr {abs($tap_x - $start_x) + abs($tap_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / $trunk_segment)))}]
set net_name clk_pix
set ::hsu_trunk_buffers {}
for {set i 0} {$i <= $segments} {incr i} {
  set x [expr {$start_x + ($tap_x - $start_x) * $i / $segments}]
  set y [expr {$start_y + ($tap_y - $start_y) * $i / $segments}]
  insert_buffer -buffer_cell $trunk_cell -net $net_name -location [list $x $y] \
    -buffer_name clk_pix_trunk_$i -net_name clk_pix_trunk_$i
  set buffer ""
  foreach load [[$block findNet $net_name] getITerms] {
    if {[string match clk_pix_trunk_$i* [[$load getInst] getName]]} { set buffer [$load getInst] }
  }
  if {$buffer eq ""} { error "clock_trunk: no trunk buffer $i on $net_name" }
  set net_name [[[$buffer findITerm X] getNet] getName]
  lappend ::hsu_trunk_buffers [$buffer getName]
  puts [format "clock_trunk: %s at (%.0f, %.0f) drives %s" [$buffer getName] $x $y $net_name]
}
set ::hsu_trunk_tap $net_name

# Separate trees north and south of the middle row (the base's default)
# The tree builder balances one tree over the registers on both sides of the
# middle macro row, and its west branch crosses the row twice: in signoff 7
# the base's pixel input registers north of the row came 0.47 ns after the
# register mean at ss. With HSU_CLOCK_SPLIT=1 the registers north of the
# row's centre line take a tap of their own in the channel north of the
# row, each side gets its own tree, and the builder balances the two.
# On for the base only (config.mk, runs/closure.rst).
if {[info exists ::env(HSU_CLOCK_SPLIT)] && $::env(HSU_CLOCK_SPLIT) eq "1"} {
  set middle_top 0
  set north_bottom 1e9
  foreach {row names orient} $hsu::rows {
    foreach name $names {
      set box [[hsu::find_macro $name] getBBox]
      if {$row eq "middle"} {
        set middle_top [expr {max($middle_top, [$box yMax] / double($dbu))}]
      } elseif {$row eq "north"} {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
      }
    }
  }
  set split_y [expr {($middle_bottom + $middle_top) / 2.0}]
  set north_y [expr {($middle_top + $north_bottom) / 2.0}]
  set north_pins {}
  set south_pins {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] ix iy
    set pin [get_pins [$iterm getName]]
    if {$iy / double($dbu) > $split_y} { lappend north_pins $pin } else { lappend south_pins $pin }
  }
  if {![llength $north_pins] || ![llength $south_pins]} {
    error "clock_trunk: split leaves [llength $north_pins] loads north and [llength $south_pins] south"
  }
  insert_buffer -buffer_cell $trunk_cell -net $net_name -load_pins $north_pins \
    -location [list $tap_x $north_y] -buffer_name clk_pix_north -net_name clk_pix_north
  insert_buffer -buffer_cell $trunk_cell -net $net_name -load_pins $south_pins \
    -location [list $tap_x $tap_y] -buffer_name clk_pix_south -net_name clk_pix_south
  set ::hsu_trunk_taps {}
  foreach name {clk_pix_north clk_pix_south} {
    foreach inst [$block getInsts] {
      if {[string match $name* [$inst getName]]} {
        lappend ::hsu_trunk_taps [[[$inst findITerm X] getNet] getName]
      }
    }
  }
  if {[llength $::hsu_trunk_taps] != 2} { error "clock_trunk: split taps not found" }
  puts [format "clock_trunk: split at y %.0f: %d loads north (tap at %.0f, %.0f), %d south" \
    $split_y [llength $north_pins] $tap_x $north_y [llength $south_pins]]
}

# Drive every register bank's clock gate from its strongest size
# The RTL instantiates sdlclkp_1. Its output runs to the root of its tree,
# which the tree builder puts at the middle of the gate's registers: the
# zone unit's gate drove a 250 um wire there at 0.94 ns at the slow corner.
set gates 0
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $gated] $inst] >= 0} { continue }
  if {[string match sky130_fd_sc_hd__sdlclkp_\[12\] [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock_trunk: $gates clock gates sized up to sdlclkp_4"

# Size the SRAM clock gates for their one clk0 pin
# Each drives 6.9 fF of clk0 and 1 to 4 fF of wire, since the detailed
# placer moves a gate up to 26 um from the site beside its pin. On the tree
# step's estimate sdlclkp_1 brought clk0 to 0.257 ns at ss and 161 ps at tt
# (in the macro's slew thresholds), over the clock pin bars of 0.23 ns and
# 150 ps. sdlclkp_2 gives at most 0.165 ns and 98 ps, which leaves room for
# the routed wire, while sdlclkp_4 gains little more for nearly twice the
# output switching energy.
set macro_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
dict for {name gate} $gated {
  if {[[$gate getMaster] getName] ne [$macro_gate_master getName]} { $gate swapMaster $macro_gate_master }
}
puts "clock_trunk: [dict size $gated] SRAM clock gates sized to [$macro_gate_master getName]"

# Buffer clk_apb at its pin
# The pin on the south edge otherwise drives the wire to its tree's root,
# 450 um away, and its edge reached 0.84 ns at the slow corner. A plain
# buffer, so that the tree builder builds below it as for the clk_pix trunk.
set apb_box [[$block findBTerm clk_apb] getBBox]
set apb_x [expr {([$apb_box xMin] + [$apb_box xMax]) / 2.0 / $dbu}]
set apb_y [expr {[$core yMin] / double($dbu) + 4.0}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net clk_apb -location [list $apb_x $apb_y] \
  -buffer_name clk_apb_root -net_name clk_apb_root
puts [format "clock_trunk: clk_apb buffered at (%.0f, %.0f)" $apb_x $apb_y]

# Keep tie cells off their neighbours
# A conb_1 abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
