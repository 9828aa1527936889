# Supply grid

source [file join $::env(HSU_FLOW) plan.tcl]

set met5_pitch 27.2
set met5_width 1.6
set met4_pitch 27.14
set met4_width 1.6

# ---- supply nets: every cell's and macro's pins, by name
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard-cell grid
# met5 offset so that the straps sit on the die's own pitch, whatever the core.
# The keep-out has no rows, and its routing obstructions cut the straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set met5_offset [expr {fmod($met5_pitch / 2 - $core_lly + 10 * $met5_pitch, $met5_pitch)}]
set met4_offset [expr {fmod($met4_pitch / 2 - $core_llx + 10 * $met4_pitch, $met4_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---- SRAMs
# The core's met5 straps cross them and connect to their met4 rails. The
# masters are found in the design, not listed.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch $srams $master] < 0} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
