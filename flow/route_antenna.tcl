# Antenna repair with margin

# Repair what the step's route left to 30% below the limit
# Most diodes are in place before the step's route (route_pre.tcl). The
# macros' run-time LEFs carry only a nominal gate area, and each later
# repair costs a detailed route.
if {$::env(SKIP_ANTENNA_REPAIR)} {
  puts "route_antenna: antenna repair skipped (SKIP_ANTENNA_REPAIR)"
  return
}
repair_antennas -iterations 5 -ratio_margin 30

# Route globally again if the repair lost the routes
# After several rounds the repair once left no global routes in the
# database, and detailed routing then stopped ("Global routing failed").
if {![grt::have_routes]} {
  puts "route_antenna: antenna repair left no global routes; routing globally again"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
if {![grt::have_routes]} {
  error "route_antenna: no global routes after antenna repair"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Repair the slew that the diodes added here cost
# The step's slew repair came before them. After the repair above had lost
# the routes and they were made again, repair_design once stopped at its
# start on the parasitics' state (EST-0104, base of a trial build); the
# step then goes on without this repair and says so. Its slew margin is
# HSU_GRT_SLEW_MARGIN (config.mk). The estimate from
# global routes leaves the nets that the diodes changed marked as stale,
# which is what that check reads; the estimate from placement clears the
# marks first.
estimate_parasitics -placement
estimate_parasitics -global_routing
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "route_antenna: $slew slew and $cap capacitance misses at global route after antenna repair"
if {$slew > 0 || $cap > 0} {
  if {[catch {repair_design -slew_margin $::env(HSU_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
    puts "route_antenna: slew repair after antenna repair not done: $message"
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "route_antenna: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after repair"
  }
}
if {![grt::have_routes]} {
  error "route_antenna: no global routes at the end of the step"
}
check_placement -verbose
