# Simulation netlist of a placed or routed database

read_db $::env(POWER_DB)

# Leave out cells without signal pins (taps, fill, decap), which have no
# model to simulate and no activity to give.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { continue }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} { incr kept }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "power_stage: netlist of $kept instances, [llength $physical] kinds of cell without signal pins left out"
