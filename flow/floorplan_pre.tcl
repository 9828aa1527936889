# PRE_FLOORPLAN_TCL: scan swap (scan stage only), then the outline from the
# measured netlist.
#
# 1. In the scan stage every flop becomes its scan twin here, before the
#    floorplan, so the outline is sized on the scan-inserted netlist. The
#    chains are stitched by location after placement (scan_stitch.tcl).
#    The base and narrow revisions read the stitched netlist and swap nothing.
# 2. Utilization is the standard-cell area of the scan-inserted netlist plus
#    the macro area, over the core area less the keep-out (specification,
#    "Outline"). The outline follows from it; see hsu::outline in plan.tcl.
#    The two areas are kept on the block, for the checks.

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

# The outline layout for the outline of this revision ("scan" is placed on
# the base outline).
set outline_rev [expr {$revision eq "narrow" ? "narrow" : "base"}]
lassign [hsu::outline $outline_rev $cell_area $macro_area] die_w die_h llx lly urx ury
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

# Kept on the block for the floorplan check (the scan stage's areas are the
# same netlist as the revisions').
odb::dbDoubleProperty_create $block hsu_netlist_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block hsu_netlist_macro_area_um2 $macro_area
