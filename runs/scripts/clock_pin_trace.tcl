# Clock pin slew by step

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set pin_name $::env(TRACE_PIN)
set parasitics $::env(TRACE_PARASITICS)

# Read the views and the layout
set corner tt_025C_1v80
if {[info exists ::env(TRACE_CORNER)]} { set corner $::env(TRACE_CORNER) }
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(TRACE_DB)
puts "trace: layout $::env(TRACE_DB)"

# Load parasitics: a SPEF, an OpenRCX extraction or the placement estimate
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  write_spef $::env(TRACE_SPEF_OUT)
  read_spef $::env(TRACE_SPEF_OUT)
} else {
  read_spef $parasitics
}
puts "trace: parasitics $parasitics, corner $corner"

# Constrain as the functional mode
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Report a clock pin, its driver, its loads and its wire
proc report_clock_pin {pin_name} {
  global um
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  puts [format "trace: pin %s slew %.2f ps on net %s" $pin_name \
    [expr {1000 * [get_property $pin slew_max]}] [get_full_name $net]]

  set iterm [driver_of $db_net]
  if {$iterm ne ""} {
    set driver [$iterm getInst]
    lassign [$driver getLocation] x y
    set output [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    set input_slew 0
    foreach input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction==input"] {
      set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
    }
    puts [format "trace: driver %s %s at (%.1f, %.1f), input slew %.2f ps, output slew %.2f ps" \
      [$driver getName] [[$driver getMaster] getName] [expr {$x / $um}] [expr {$y / $um}] \
      [expr {1000 * $input_slew}] [expr {1000 * [get_property $output slew_max]}]]
  }
  set box [$db_net getTermBBox]
  puts [format "trace: %d loads, pin box %.1f x %.1f um" [expr {[llength [$db_net getITerms]] - 1}] \
    [expr {[$box dx] / $um}] [expr {[$box dy] / $um}]]

  # Sum the routed wire by layer
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set lengths {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} { continue }
        set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] $long
      }
    }
    set by_layer [lmap layer [lsort [dict keys $lengths]] { format "%s %.1f" $layer [expr {[dict get $lengths $layer] / $um}] }]
    puts [format "trace: routed %.1f um (%s)" [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / $um}] \
      [join $by_layer ", "]]
  } else {
    set layers {}
    foreach guide [$db_net getGuides] { dict incr layers [[$guide getLayer] getName] }
    puts "trace: no routed wire, route guides by layer: $layers"
  }
  report_net -digits 4 [get_full_name $net]
}

# Trace the pin and show its capture clock path
report_clock_pin $pin_name
set register [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
report_checks -path_delay max -to [get_pins $register/D] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

# Summarise the nets of other pins
if {[info exists ::env(TRACE_ALSO)]} {
  foreach other $::env(TRACE_ALSO) { report_clock_pin $other }
}

# List the worst register clock pins
set rows {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $clock_pin]] name]
  if {[string match sky130_sram_* $cell_name] || [llength [get_property $clock_pin clocks]] == 0} { continue }
  set clock_net [get_nets -of_objects $clock_pin]
  set driver_name "-"
  set iterm [driver_of [sta::sta_to_db_net $clock_net]]
  if {$iterm ne ""} { set driver_name "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]" }
  lappend rows [list [get_property $clock_pin slew_max] [get_full_name $clock_pin] [get_full_name $clock_net] $driver_name]
}
puts "trace: [llength $rows] register clock pins"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$::env(TRACE_WORST) - 1}]] {
  lassign $row slew name clock_net driver_name
  puts [format "worst: %7.2f ps %s %s %s" [expr {1000 * $slew}] $name $clock_net $driver_name]
}
