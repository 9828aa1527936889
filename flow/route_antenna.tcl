# Antenna repair with margin

# Repair to 30% below the limit
# The macros' run-time LEFs carry only a nominal gate area, and each later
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
