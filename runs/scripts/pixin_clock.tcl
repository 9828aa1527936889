# Clock arrival, place and depth of the pixel input registers on a routed layout
#
# Run in openroad from the project's root with HSU_RESULTS set to a
# revision's results folder (6_final.odb, 6_final.spef), HSU_SRAM_LIB_DIR to
# the flow's run-time SRAM views and HSU_OUT to the output file. One line per
# register: name, x and y (um), latest clock arrival at ss (ns), leaf net,
# buffers from the clock pin.

foreach name {HSU_RESULTS HSU_SRAM_LIB_DIR HSU_OUT} {
  if {![info exists ::env($name)]} { puts "pixin_clock: $name is not set"; exit 2 }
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

set out [open $::env(HSU_OUT) w]
set count 0
foreach pin [get_fanout -from [get_ports {pix_in_data[*] pix_in_de}] -endpoints_only -flat] {
  set inst [$pin instance]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} { continue }
  set arrival [get_property $clock_pin arrival_max_rise]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  set leaf [get_nets -of_objects $clock_pin]
  # Count the buffers back to the clock pin
  set levels 0
  set driver [lindex [get_pins -of_objects $leaf -filter "direction==output"] 0]
  while {$driver ne ""} {
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"]
    if {[llength $inputs] != 1} { break }
    incr levels
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction==output"] 0]
  }
  puts $out [format "%s %.2f %.2f %.3f %s %d" [get_full_name $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    $arrival [get_full_name $leaf] $levels]
  incr count
}
close $out
if {$count == 0} { puts "pixin_clock: no register found"; exit 1 }
puts "pixin_clock: $count registers in $::env(HSU_OUT)"
exit 0
