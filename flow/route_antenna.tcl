# Antenna repair with margin

# Repair to 30% below the limit
# The macros' run-time LEFs carry only a nominal gate area, and each later
# repair costs a detailed route.
if {$::env(SKIP_ANTENNA_REPAIR)} {
  puts "route_antenna: antenna repair skipped (SKIP_ANTENNA_REPAIR)"
  return
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
