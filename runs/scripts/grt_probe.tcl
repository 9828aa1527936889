# Port register clock spread, slack and slew at a first global route
#
# Run through ORFS on a revision's clock-tree database, as the route step
# would start:
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk WORK_HOME=.../build/flow \
#     FLOW_VARIANT=base run RUN_SCRIPT=.../runs/scripts/grt_probe.tcl
# It routes globally once with the flow's settings (resistance-aware, no
# antenna repair), estimates parasitics from the global routes, and prints
# one line each for slew and capacitance pins over their limits, worst
# setup and hold, and the clock arrival spread of the port registers (the
# registers behind the pixel and cap ports).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::env(SKIP_ANTENNA_REPAIR) 1
source $::env(HSU_FLOW)/route_pre.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
estimate_parasitics -global_routing
puts "grt_probe: slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
puts "grt_probe: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# Rising clk_pix arrival at a pin, midway between early and late
proc clock_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} { continue }
      if {$name ne $clock} { continue }
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set pins [get_fanout -from [get_ports {pix_in_de pix_in_hs pix_in_vs pix_in_data[*] cap_ready}] -endpoints_only -flat]
set pins [concat $pins [get_fanin -to [get_ports {pix_out_de pix_out_hs pix_out_vs pix_out_data[*] cap_valid cap_data[*]}] -startpoints_only -flat]]
set values {}
foreach pin $pins {
  set inst [$pin instance]
  if {[string match *sky130_sram* [[$inst cell] name]]} { continue }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} { continue }
  set latency [clock_latency $clock_pin clk_pix]
  if {$latency eq ""} { continue }
  lappend values [list $latency [get_full_name $inst]]
}
if {![llength $values]} { puts "grt_probe: no port register has a clock arrival"; exit 1 }
set values [lsort -real -index 0 $values]
puts [format "grt_probe: port registers %d, earliest %.3f ns (%s), latest %.3f ns (%s), spread %.3f ns" \
  [llength $values] [lindex $values 0 0] [lindex $values 0 1] [lindex $values end 0] [lindex $values end 1] \
  [expr {[lindex $values end 0] - [lindex $values 0 0]}]]
exit 0
