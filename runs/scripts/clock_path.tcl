# Clock path of named registers on a routed layout, buffer by buffer
#
# Run in openroad from the project's root with HSU_RESULTS set to a
# revision's results folder (6_final.odb, 6_final.spef), HSU_SRAM_LIB_DIR to
# the flow's run-time SRAM views and HSU_REGISTERS to a Tcl list of register
# instance names. For each register it prints, from the leaf back to the
# clock port, each driver's cell, place (um), latest arrival at its output
# and at the pin it drives (ns, ss), and its net's fanout.

foreach name {HSU_RESULTS HSU_SRAM_LIB_DIR HSU_REGISTERS} {
  if {![info exists ::env($name)]} { puts "clock_path: $name is not set"; exit 2 }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(HSU_SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_slow.lib
}
read_db $::env(HSU_RESULTS)/6_final.odb
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HSU_RESULTS)/6_final.spef

foreach register $::env(HSU_REGISTERS) {
  set pin [get_pins -quiet "$register/CLK"]
  if {$pin eq ""} { puts "clock_path: no clock pin on $register"; exit 1 }
  puts "clock_path: $register"
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} { puts "clock_path:   clock port"; break }
    set inst [$driver instance]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts [format "clock_path:   %-44s %-26s (%7.1f, %7.1f) out %.3f at load %.3f fanout %d" \
      [get_full_name $inst] [[$inst cell] name] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [get_property $driver arrival_max_rise] [get_property $pin arrival_max_rise] $fanout]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
    if {[llength $inputs] != 1} { puts "clock_path:   stops at a cell with [llength $inputs] inputs"; break }
    set pin [lindex $inputs 0]
  }
}
exit 0
