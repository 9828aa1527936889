# Capture registers and clock gates released

source [file join $::env(HSU_FLOW) plan.tcl]

# Hand the capture flops to the detailed placer
# It legalizes them beside their dout0 pins.
set captured [hsu::capture_flops]
foreach entry $captured {
  [lindex $entry 0] setPlacementStatus PLACED
}
puts "capture: [llength $captured] capture flops released to the detailed placer"

# Hand the SRAM clock gates to it too
set gates [hsu::macro_clock_gates]
foreach entry $gates {
  [lindex $entry 0] setPlacementStatus PLACED
}
puts "capture: [llength $gates] SRAM clock gates released to the detailed placer"

# Spare cells for metal-only changes, in the revisions only
# The scan stage reuses this file, and its netlist must not hold them.
if {$::env(HSU_REVISION) ne "scan"} {
  source [file join $::env(HSU_FLOW) spares.tcl]
}
