# Slew and clock balance repair on the routed layout: split the listed nets,
# move the listed clock pins, and route them again

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(ECO_DIR)

# Each net's pins: instance, pin, master and place
proc hsu_net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [hsu_net_pins]
set status {}
foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental -allow_congestion

# One buf_8 halfway along each listed net's route, driving the loads beyond
# that point (eco_split.py)
set count 0
proc hsu_eco_split {net location loads} {
  set pins {}
  foreach name $loads {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco_apply: load pin $name not found" }
    lappend pins $pin
  }
  incr ::count
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net] -load_pins $pins \
    -location $location -buffer_name eco_slew_$::count -net_name eco_slew_net_$::count
  # A diode at the new buffer's input: the driver's net now ends there on
  # half the route. Without it, one such net on signoff 6's base broke the
  # antenna rule on met3 (ratio 457, limit 400).
  set dbnet [sta::sta_to_db_net [get_nets $net]]
  # named by round: the closing round's first diode met round 1's name,
  # and dbInst_create gave NULL (a trial on signoff 9's narrow revision)
  set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] \
    eco_slew_diode_$::env(ECO_APPLY_ROUND)_$::count]
  if {$diode eq "NULL"} { error "eco_apply: diode eco_slew_diode_$::env(ECO_APPLY_ROUND)_$::count exists already" }
  lassign $location x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $dbnet
}

# A delay cell in front of each listed register input (eco_find.tcl)
set hold_count 0
proc hsu_eco_hold {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "eco_apply: hold pin $pin_name not found" }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  # Place the delay cell at a macro's pin, not at the macro's origin
  # At the origin of u_mem_acc, the delay cell drove addr0[0] over the
  # width of the macro at 2.19 ns at ss in signoff 12's narrow revision.
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr ::hold_count
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets -of_objects $pin] \
    -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$::hold_count -net_name eco_hold_net_$::hold_count
}

# A stronger driver for a short net over its limit (eco_split.py); the
# detailed placer may move it, as a new buffer
set resized {}
proc hsu_eco_resize {inst_name master} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_apply: instance $inst_name not found" }
  replace_cell $inst_name $master
  lappend ::resized $inst_name
}
source $::env(ECO_EDITS)
puts "eco_apply: $hold_count delay cells for hold, [llength $resized] drivers made stronger"

# Clock balance of the port registers (eco_clock_find.tcl): clock pins
# hung on other nets of their tree, and leaves delayed by a clkbuf_16
set clock_moves 0
set clock_delays 0
proc hsu_eco_clock_move {pin_name net_name} {
  set iterm [$::block findITerm $pin_name]
  set net [$::block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} { error "eco_apply: clock move of $pin_name to $net_name: not found" }
  $iterm disconnect
  $iterm connect $net
  incr ::clock_moves
}
proc hsu_eco_clock_delay {net_name} {
  incr ::clock_delays
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $net_name] \
    -buffer_name eco_clkdelay_$::clock_delays -net_name eco_clkdelay_net_$::clock_delays
}
source $::env(ECO_CLOCK_MOVES)
puts "eco_apply: $clock_moves clock pins moved, $clock_delays leaves delayed"

# Legalise the new buffers only
foreach inst [$block getInsts] {
  if {[$inst getName] in $resized} { continue }
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Route again every net whose pins changed
set changed 0
dict for {name terms} [hsu_net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}

# Route the reset nets again too
# On reloading a routed layout the router found no access point for reset
# pins of untouched flops and stopped (DRT-1231): four times in the trials
# on signoff 6's layouts, each a RESET_B pin of a dfrtp flop far from the
# new buffers. With their nets unrouted it chooses their access afresh.
set resets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      odb::dbWire_destroy [$net getWire]
      incr resets
      incr changed
      break
    }
  }
}
puts "eco_apply: wires of $resets reset nets dropped"

# The router can stop on a pin without access point on a net that the
# edits did not touch (DRT-1231); eco.sh then lists the pin, and its net is
# routed again too.
if {[file exists $out/drop_pins.txt]} {
  foreach name [split [string trim [exec cat $out/drop_pins.txt]] \n] {
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco_apply: pin $name not found" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr changed }
    puts "eco_apply: wires of [$net getName] dropped for $name"
  }
}
puts "eco_apply: $count buffers, $changed nets routed again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Repair the antennas that the new routes break, as the route step does
# The clock balance trial on signoff 7's base (runs/closure.rst) left one
# signal net over the met1 side-area ratio after the route above.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  if {$antennas == 0} { break }
  puts "eco_apply: round $round of antenna repair, $antennas nets over"
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Fill, connect the supplies, check and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
puts "eco_apply: $antennas nets break an antenna rule after the repair"
if {![design_is_routed]} {
  error "eco_apply: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
