# Antenna repair at the gate on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List the gate pins still over a rule after the repair stage
set report $::env(REPORTS_DIR)/5_5_antenna_before.log
set nets_over [check_antennas -report_file $report]
puts "eco_antenna: $nets_over nets over an antenna rule"
set gates {}
set net_name ""
set pin_name ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} { continue }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} { continue }
  if {[string match *VIOLATED* $line] && $pin_name ni $gates} { lappend gates $pin_name }
}
close $file
if {$nets_over > 0 && ![llength $gates]} { error "eco_antenna: no violating pin read from $report" }

# A buf_6 in front of each listed gate
# On signoff 14's base, hold18916/A (a dlygate4sd3_1 input, 0.126 um2)
# ended a 100 um met1 wire at a side-area ratio of 665 (limit 400).
# repair_antennas put eleven diodes 13 to 17 um away, and a trial with a
# diode on the free site beside the gate still read 581. A buf_6 placed at
# the gate ends the long wire at a gate four times larger (0.495 um2) and
# leaves the old gate a short net of its own.
if {[llength $gates]} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set count 0
  set nets {}
  set buffers {}
  foreach gate $gates {
    set pin [get_pins -quiet $gate]
    if {$pin eq ""} { error "eco_antenna: pin $gate not found" }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    incr count
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_antenna_buf_$count -net_name eco_antenna_net_$count
    set short [$iterm getNet]
    if {$short eq "NULL" || [$short getName] eq [$net getName]} { error "eco_antenna: no buffer in front of $gate" }
    set buffer ""
    foreach other [$short getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$buffer eq ""} { error "eco_antenna: the new net of $gate has no driver" }
    lappend nets [$net getName] [$short getName]
    lappend buffers $buffer
    puts "eco_antenna: [$buffer getName] in front of $gate on [$net getName]"
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement -verbose
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    puts [format "eco_antenna: %s placed at (%.2f, %.2f)" [$buffer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Route the listed nets and the reset nets again
  # The reset nets are dropped for the reason given in eco_apply.tcl (DRT-1231).
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_antenna: net $name not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_antenna_drc.rpt -verbose 1

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Check and save
set nets_over [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.log]
puts "eco_antenna: $nets_over nets break an antenna rule after the repair"
if {![design_is_routed]} {
  error "eco_antenna: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_antenna.odb
