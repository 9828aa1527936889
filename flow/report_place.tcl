# Placed figures, timing and picture

# Load through ORFS's run target, with the flow's corners, SDC and parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/hsu_place.rpt w]
proc say {args} {
  global out
  puts [join $args]
  puts $out [join $args]
}

proc get0 {d key} { expr {[dict exists $d $key] ? [dict get $d $key] : 0} }

# ---- cells
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {tapvpwrvgnd} $name]} {
    set kind tap
  } elseif {[regexp {__s?e?df} $name]} {
    set kind flop
  } elseif {[regexp {__s?dlclkp} $name]} {
    set kind "clock gate"
  } elseif {[regexp {__(clk)?buf|__(clk)?inv|__dlygate} $name]} {
    set kind "buffer/inverter"
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area $kind [expr {[get0 $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
say "=== $::env(FLOW_VARIANT): placed cells"
foreach kind {logic flop "clock gate" "buffer/inverter" tap macro} {
  say [format "  %-16s %7d  %10.0f um2" $kind [get0 $count $kind] [get0 $area $kind]]
}
set cells [expr {[tcl::mathop::+ {*}[dict values $count]] - [get0 $count tap] - [get0 $count macro]}]
say "  standard cells (no taps): $cells"

# ---- utilization: the netlist's and as placed
set core [$block getCoreArea]
set die [$block getDieArea]
set side [expr {0.2 * [$die dy] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set llx [expr {[$core xMin] / double($dbu)}]
set lly [expr {[$core yMin] / double($dbu)}]
set usable [expr {$core_w * $core_h - ($side - $llx) * ($side - $lly)}]
set netlist_cells [[odb::dbDoubleProperty_find $block hsu_netlist_cell_area_um2] getValue]
set macros [dict get $area macro]
set placed_cells [expr {[tcl::mathop::+ {*}[dict values $area]] - $macros}]
say [format "=== outline: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f um square" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_w $core_h $side]
say [format "  utilization (scan-inserted netlist + macros) / (core - keep-out): %.2f%%" \
  [expr {100 * ($netlist_cells + $macros) / $usable}]]
say [format "  utilization as placed (taps, buffers included):                 %.2f%%" \
  [expr {100 * ($placed_cells + $macros) / $usable}]]

# ---- timing, per corner
say "=== timing at placement (estimated parasitics, ideal clocks)"
foreach scene {slow fast} {
  foreach {delay what} {max setup min hold} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    say "  $scene $what worst slack: $worst ns"
  }
}
say "  setup TNS (worst corner): [format %.3f [sta::total_negative_slack_cmd max]] ns"
say "  hold TNS (worst corner):  [format %.3f [sta::total_negative_slack_cmd min]] ns"

# ---- what limits timing: the worst endpoints (met or not), by start and end unit
proc unit {name} {
  # the instance path's first level (flat names keep it: u_lane0.x.y)
  regsub {/[^/]*$} $name {} inst
  set first [lindex [split [string map {\\ ""} $inst] .] 0]
  regsub {\[.*$} $first {} first
  return $first
}
set paths [lrange [find_timing_paths -scenes slow -path_delay max -group_path_count 300 \
             -endpoint_path_count 1 -sort_by_slack] 0 299]
set groups [dict create]
foreach path $paths {
  set key "[unit [get_full_name [get_property $path startpoint]]] -> [unit [get_full_name [get_property $path endpoint]]]"
  if {![dict exists $groups $key]} { dict set groups $key [list 0 [get_property $path slack]] }
  dict set groups $key [list [expr {[lindex [dict get $groups $key] 0] + 1}] [lindex [dict get $groups $key] 1]]
}
say "=== the 300 worst slow-corner setup endpoints by unit (start -> end): endpoints, worst slack"
if {[dict size $groups] == 0} { say "  none" }
dict for {key value} $groups {
  say [format "  %-50s %5d  %8.3f ns" $key {*}$value]
}
say "=== worst setup paths at the slow corner"
close $out
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORTS_DIR)/hsu_place.rpt
report_checks -scenes slow -path_delay max -group_path_count 1 -digits 3
puts "report: $::env(REPORTS_DIR)/hsu_place.rpt"

# ---- picture: macros, cells, pins, blockages; no nets
gui::show "source [file join $::env(HSU_FLOW) picture.tcl]" false
