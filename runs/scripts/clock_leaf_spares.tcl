# Spare cells near clock leaves

read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Collect the spare cells
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
puts "spares: [llength $spares] spare cells in $::env(TRACE_DB)"

# Find the spare cell nearest to any cell on each net
foreach name $::env(TRACE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "spares: no net $name" }
  set best {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    foreach spare $spares {
      lassign [$spare getLocation] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / $um}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$spare getName] [[$iterm getInst] getName]]
      }
    }
  }
  puts [format "spares: %s nearest %s, %.0f um from %s" $name [lindex $best 1] [lindex $best 0] [lindex $best 2]]
}
