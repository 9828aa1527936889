# Macro clocks, port budgets and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hsu_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the register tree's leaf buffers below the trunk tap
set leaves {}
set nets [list [$block findNet $::hsu_trunk_tap]]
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
set hung {}
foreach name $::hsu_macro_clocks {
  set pin [[$block findInst $name] findITerm clk0]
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
  if {$best eq ""} { error "clock_post: no leaf for $name/clk0" }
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
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $leaf -load_pins [get_pins $name/clk0] \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name clkmacro -net_name clkmacro
  puts [format "clock_post: %s/clk0 on %s through its own buffer, %.0f um from the leaf's driver" \
    $name $leaf [expr {$distance / double($dbu)}]]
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
set split 0
dict for {net pins} $slow_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $pins \
    -buffer_name clksplit -net_name clksplit
  incr split [llength $pins]
}
puts "clock_post: $split clock pins on [dict size $slow_pins] nets split off for slew"

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(HSU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer long nets before routing
# Nets of 1 to 2 mm behind one buf_4 took up to 27 antenna diodes in
# routing, and their slew reached 1.85 ns at the slow corner.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
