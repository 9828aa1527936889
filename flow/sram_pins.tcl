# SRAM input pin slew

# The macros' view is characterized to 0.04 ns on these pins only, so they are
# held to the flow's 0.30 ns at the slow corner, not to the design's 0.75 ns.
set limit_ns [expr {[info exists ::env(HSU_LIMIT_NS)] ? $::env(HSU_LIMIT_NS) : 0.30}]

proc fail_read {message} {
  puts "sram_pins: $message"
  exit 2
}

# Read the slow corner, the layout and its parasitics
if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(HSU_SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_slow.lib
  }
  read_db $::env(HSU_DB)
  set ::clock_tree_built 1
  source $::env(HSU_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HSU_SPEF)
} message]} { fail_read $message }

# Measure every address and mask pin
set pins [get_pins -quiet {u_mem_*.u_macro/addr0[*] u_mem_*.u_macro/addr1[*] u_mem_*.u_macro/wmask0[*]}]
if {[llength $pins] == 0} { fail_read "no SRAM address or mask pin found" }
set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit_ns} {
    incr over
    puts [format "sram_pins: %s %.3f ns" [get_full_name $pin] $slew]
  }
}
puts [format "sram_pins: %d pins, worst %.3f ns at %s, limit %.2f ns, %d over" \
  [llength $pins] $worst $worst_pin $limit_ns $over]
if {$over} {
  puts "SRAM PINS FAIL"
  exit 1
}
puts "SRAM PINS PASS"
exit 0
