# Scan swap and outline

source [file join $::env(HSU_FLOW) plan.tcl]
source [file join $::env(HSU_FLOW) scan.tcl]

set block [ord::get_db_block]
set revision $::env(HSU_REVISION)

if {$revision eq "scan"} {
  puts "scan swap: [hsu::swap_flops] flops swapped to their scan twins"
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[hsu::is_scan_flop $master]} { incr flops }
  if {[hsu::is_plain_flop $master]} { incr plain }
}
if {$plain > 0} {
  utl::error FLW 920 "$plain flops have no scan twin in the netlist: it is not scan-inserted"
}

# Set the revision's outline
# The scan stage is placed on the base outline.
set outline_rev [expr {$revision eq "narrow" ? "narrow" : "base"}]
lassign [hsu::outline $outline_rev] die_w die_h llx lly urx ury
set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $llx $lly $urx $ury]
set keepout [lindex [hsu::keepout $die_h] 2]
set usable [expr {($urx - $llx) * ($ury - $lly) - ($keepout - $llx) * ($keepout - $lly)}]

puts [format "outline %s: netlist %.0f um2 of standard cells (%d scan flops), %.0f um2 of macros" \
  $outline_rev $cell_area $flops $macro_area]
puts [format "outline %s: die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f), keep-out %.2f um square" \
  $outline_rev $die_w $die_h $llx $lly $urx $ury $keepout]
puts [format "outline %s: utilization %.2f%% of the core less the keep-out" \
  $outline_rev [expr {100.0 * ($cell_area + $macro_area) / $usable}]]

# Keep the netlist's areas on the block for the floorplan check
odb::dbDoubleProperty_create $block hsu_netlist_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block hsu_netlist_macro_area_um2 $macro_area
