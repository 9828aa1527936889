# Probe: can the SDC state the SRAM pins' 0.30 ns slew limit?
#
# Tries set_max_transition on one SRAM address pin, its instance, the
# macro's library cell and its library pin, and prints what OpenSTA answers
# for each. Used for the retry of the sram_pins row of signoff/pending
# (runs/release_2_0.rst). Run from the project's root on a routed database:
#   HSU_DB=build/flow/results/sky130hd/garrya_hsu/base/6_final.odb \
#   HSU_SRAM_LIB_DIR=build/flow/sram/lib \
#   openroad -no_init -threads 4 -exit runs/scripts/sram_pin_limit_probe.tcl
# It exits 2 if a file cannot be read or the pin is not found.

if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(HSU_SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_slow.lib
  }
  read_db $::env(HSU_DB)
} message]} {
  puts "probe: $message"
  exit 2
}

set pin [get_pins -quiet {u_mem_acc.u_macro/addr0[0]}]
if {[llength $pin] == 0} {
  puts "probe: u_mem_acc.u_macro/addr0[0] not found"
  exit 2
}
set objects [list \
  pin      $pin \
  instance [get_cells u_mem_acc.u_macro] \
  lib_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8] \
  lib_pin  [get_lib_pins {*/sky130_sram_2kbyte_1rw1r_32x512_8/addr0[0]}]]
foreach {kind object} $objects {
  if {[catch {set_max_transition 0.30 $object} message]} {
    puts "probe: $kind refused: $message"
  } else {
    puts "probe: $kind accepted"
  }
}
