# POST_GLOBAL_PLACE_TCL (base, narrow; scan_stitch.tcl sources it too):
# hand the capture flops that capture.tcl held FIRM back to the detailed
# placer, which legalizes them beside their dout0 pins.

source [file join $::env(HSU_FLOW) plan.tcl]

set captured [hsu::capture_flops]
foreach entry $captured {
  [lindex $entry 0] setPlacementStatus PLACED
}
puts "capture: [llength $captured] capture flops released to the detailed placer"
