# Power of a placed or routed database from a SAIF of the workload

proc stop {message} {
  puts "power_stage: $message"
  exit 2
}

foreach name {POWER_DB POWER_SDC POWER_SAIF POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set out $::env(POWER_OUT)

# libraries at the typical corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref
if {[catch {
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
  }
} message]} { stop "Liberty: $message" }

# layout and functional constraints
if {[catch { read_db $::env(POWER_DB) } message]} { stop "database: $message" }
set ::clock_tree_built 1
if {[catch { source $::env(POWER_SDC) } message]} { stop "SDC: $message" }
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  puts "power_stage: reading $::env(POWER_SPEF)"
  if {[catch { read_spef $::env(POWER_SPEF) } message]} { stop "SPEF: $message" }
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "power_stage: parasitics from $parasitics"

# activity
puts "power_stage: reading $::env(POWER_SAIF), scope $::env(POWER_SCOPE)"
if {[catch { read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF) } message]} { stop "SAIF: $message" }
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# power by group
report_power -digits 6 > $out/power.txt
report_power -format json -digits 9 > $out/power.json

# each instance and its cell, for the figures by cell
report_power -instances [get_cells *] -format json -digits 9 > $out/instances.json
set file [open $out/instances.tsv w]
foreach inst [get_cells *] {
  puts $file "[get_full_name $inst]\t[get_property $inst ref_name]"
}
close $file
puts "power_stage: power reported"
