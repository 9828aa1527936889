# Repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# Extract both corners from the routed wires
# The kit's rule decks give no via resistance, so the cuts get the kit's
# figures per cut here.
proc hsu_extract {tag} {
  global block tech rules_dir eco_dir
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_dir/$tag.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/$tag.$corner.spef
  }
}

# Count slew, capacitance and timing misses
proc hsu_tally {tag} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "eco: $tag: $slew slew and $cap capacitance misses, worst setup $setup ns, worst hold $hold ns"
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::eco_dir/$tag.violators.rpt
}

# Record every net's pins: cell, pin, master, place and orientation
proc hsu_net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Place and route again what the repair changed
# Cells that were there before keep their place, so only new and resized
# cells move. Every net whose pins changed in any way loses its wires and is
# routed again.
proc hsu_reroute {masters pins} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set changed 0
  dict for {name terms} [hsu_net_pins] {
    if {[dict exists $pins $name] && [dict get $pins $name] eq $terms} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: [llength $locked] unchanged cells locked for placement, $changed nets routed again"
  return $changed
}

# Record each cell's master
proc hsu_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Route in detail
# The router refuses some of its own wires once they come back from the
# database (DRT-1010, non-orthogonal wire): on the routed base it stopped on
# new ones at every attempt, over 200 nets in all. So every signal net loses
# its wires before the first routing and the router starts from the guides.
# Later rounds in this session read the wires that it wrote here.
proc hsu_detailed_route {round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1
}

proc hsu_drop_wires {} {
  global block
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    odb::dbWire_destroy $wire
    incr dropped
  }
  puts "eco: wires of $dropped signal nets dropped"
}

define_process_corner -ext_model_index 0 X
hsu_extract routed
hsu_tally routed

remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 5

set masters [hsu_masters]
set pins [hsu_net_pins]

# Split off register clock pins with slow edges
# Sign-off holds clock pin slew to 150 ps at the typical corner. Routed pins
# reach about 1.55 times their typical slew at the slow corner, so pins over
# 0.21 ns here get a clkbuf_8 of their own, for about 135 ps at typical.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match *sky130_sram* [[[$pin instance] cell] name]]} { continue }
  if {[get_property $pin slew_max] > 0.21} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net loads} $slow_pins {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $loads \
    -buffer_name clksplit_eco -net_name clksplit_eco
  puts "eco: [llength $loads] clock pins of $net split off for slew"
}

# Repair slew and capacitance with margin
# The margin leaves room for the diodes that antenna repair may add later.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -verbose
hsu_reroute $masters $pins
global_route -end_incremental -allow_congestion -congestion_iterations 5
hsu_drop_wires
hsu_detailed_route 1

# Repair antennas with margin, then the slew and timing that the diodes cost
for {set round 2} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log]
  hsu_extract round$round
  hsu_tally round$round
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$antennas == 0 && $slew == 0 && $cap == 0 && $setup >= 0 && $hold >= 0} { break }

  global_route -start_incremental -allow_congestion -congestion_iterations 5
  set masters [hsu_masters]
  set pins [hsu_net_pins]
  if {$antennas > 0} {
    repair_antennas -iterations 3 -ratio_margin 20
  }
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -verbose
  hsu_reroute $masters $pins
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  hsu_detailed_route $round
}

# Fill, connect the supplies and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
hsu_extract final
hsu_tally final
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
