# Slew repair on the routed layout: nets over the target

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the slow corner as sign-off does
# The kit's max rules, and the cuts' resistance that sign-off gives them.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set out $::env(ECO_DIR)
write_spef $out/slow.spef
read_spef -corner slow $out/slow.spef
puts "eco_find: [sta::max_slew_violation_count] slew pins over their limits at the slow corner"

# List each net with a pin over the target, once, with its driver
# The target lies inside the 0.75 ns limit; the SRAM pins keep their
# tighter limit from the constraints. Clock nets and nets without a single
# cell driver are left to the tree and reported.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
report_check_types -max_slew -violators -digits 4 > $out/slew_target.rpt
set listed [open $out/nets.txt w]
set seen {}
foreach line [split [exec cat $out/slew_target.rpt] \n] {
  if {![string match *VIOLATED* $line]} { continue }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} { continue }
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} { continue }
  dict set seen $name 1
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "eco_find: $name is a clock net, left"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts "eco_find: $name has no single cell driver, left"
    continue
  }
  puts $listed "$name [get_full_name $drivers] [lindex $line 2]"
}
close $listed
puts "eco_find: [dict size $seen] nets with a pin over $::env(ECO_SLEW_TARGET) ns"

# Hold at the fast corner on its own extraction
# No hold repair runs after the route step's global route, and the routed
# extraction takes up to 0.13 ns of the margin that it left
# (runs/paths_signoff8.rst). Each register input under the target gets a
# delay cell in front of it, where the path has setup slack to spare.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
write_spef $out/fast.spef
read_spef -corner fast $out/fast.spef
set hold_target $::env(ECO_HOLD_TARGET)
set setup_room $::env(ECO_HOLD_SETUP_ROOM)
set hold_edits [open $out/hold.tcl w]
set held 0

# Take the endpoints' names first: a slack query between them updates the
# timing and leaves the found paths dangling (signal 11 in a trial).
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $hold_target] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach end $ends {
  lassign $end name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts [format "eco_find: hold %.3f ns at port %s, left" $slack $name]
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_room} {
    puts [format "eco_find: hold %.3f ns at %s, setup slack %.3f ns too small, left" $slack $name $setup]
    continue
  }
  puts $hold_edits "hsu_eco_hold {$name}"
  puts [format "eco_find: hold %.3f ns at %s, setup slack %.3f ns: delay cell" $slack $name $setup]
  incr held
}
close $hold_edits
puts "eco_find: $held register inputs under $hold_target ns of hold slack at the fast corner"
