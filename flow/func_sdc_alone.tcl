# Functional mode of func.sdc read with no environment variable
# Inputs: ODB (a database of garrya_hsu) or NETLIST, SDC and SRAM_LIB_DIR.
# Exits 0 when no path starts at scan_en or test_mode, 1 when some do, 2
# when an input cannot be read.

if {[info exists ::env(SIGNOFF_MODE)]} { unset ::env(SIGNOFF_MODE) }
if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_slow.lib
  }
  if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
  } else {
    read_verilog $::env(NETLIST)
    link_design garrya_hsu
  }
  source $::env(SDC)
} message]} {
  puts "func_sdc_alone: cannot read the inputs: $message"
  exit 2
}

# Count the paths from the test controls
set paths [find_timing_paths -from [get_ports {scan_en test_mode}] -endpoint_path_count 1 \
  -group_path_count 100000 -unique_paths_to_endpoint]
puts "func_sdc_alone: $::env(SDC): [llength $paths] paths from scan_en and test_mode"
foreach path [lrange $paths 0 2] {
  puts "func_sdc_alone:   to [get_full_name [$path pin]]"
}
exit [expr {[llength $paths] ? 1 : 0}]
