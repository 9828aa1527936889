# Clock skew and insertion delay at the port registers

set limit_ns 0.300

# Take one corner a session from the environment
# The inputs are HSU_DB, HSU_CORNER (slow or fast), HSU_SDC, HSU_SPEF
# (optional), HSU_SRAM_LIB_DIR and HSU_REPORT.
set corner $::env(HSU_CORNER)
set libs [dict create \
  slow [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib slow] \
  fast [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib fast]]
if {![dict exists $libs $corner]} {
  puts "clock_report: unknown corner $corner"
  exit 2
}
lassign [dict get $libs $corner] cell_lib sram_suffix

proc fail_read {message} {
  puts "clock_report: $message"
  exit 2
}

# Read the libraries, the layout and the constraints
if {[catch {
  read_liberty $cell_lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(HSU_SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_$sram_suffix.lib
  }
  read_db $::env(HSU_DB)
} message]} { fail_read $message }
set ::clock_tree_built 1
if {[catch { source $::env(HSU_SDC) } message]} { fail_read "SDC: $message" }
set_propagated_clock [all_clocks]
if {[info exists ::env(HSU_SPEF)] && $::env(HSU_SPEF) ne ""} {
  if {[catch { read_spef $::env(HSU_SPEF) } message]} { fail_read "SPEF: $message" }
  set parasitics "SPEF $::env(HSU_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_worst_slack -max

# Return the rising-edge latency of a clock at a pin, midway between early and late
proc clock_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} { continue }
      if {$name ne $clock} { continue }
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Measure every register's clock pin, and each macro's
set registers {}
set register_pins {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [$pin instance]]
  foreach clock {clk_pix clk_apb} {
    set latency [clock_latency $pin $clock]
    if {$latency eq ""} { continue }
    if {[string match *sky130_sram* [[[$pin instance] cell] name]]} { continue }
    dict set registers $inst [list $clock $latency]
    dict set register_pins $inst [sta::sta_to_db_pin $pin]
  }
}
foreach pin [get_pins u_mem_*.u_macro/clk0] {
  set latency [clock_latency $pin clk_pix]
  if {$latency eq ""} { continue }
  # an SRAM clock gate in front of clk0, and the clock at its CLK pin
  set gate {}
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
    set name [[$driver getInst] getName]
    set gate_latency [clock_latency [get_pins $name/CLK] clk_pix]
    if {$gate_latency eq ""} { continue }
    set gate [list $name $gate_latency]
  }
  dict set macros [get_full_name $pin] [list clk_pix $latency $gate]
}
if {![dict size $registers]} { fail_read "no register clock pin has a propagated clock arrival" }

# Mean arrival per clock, over the registers
set sums {}
dict for {name entry} $registers {
  lassign $entry clock latency
  dict lappend sums $clock $latency
}

# Port registers per edge
set edges {
  west_in   {clk_pix in  {pix_in_de pix_in_hs pix_in_vs pix_in_data[*]}}
  east_out  {clk_pix out {pix_out_de pix_out_hs pix_out_vs pix_out_data[*]}}
  north_in  {clk_pix in  {cap_ready}}
  north_out {clk_pix out {cap_valid cap_data[*]}}
  south_in  {clk_apb in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  south_out {clk_apb out {apb_prdata[*] apb_pready apb_pslverr}}
}

set report [open $::env(HSU_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "clock_report: corner $corner, $parasitics, limit [format %.0f [expr {$limit_ns * 1000}]] ps from the mean"
say [format "%-10s %-8s %8s %8s %8s %8s %8s" group clock count min_ns mean_ns max_ns skew_ns]

set means {}
foreach clock [lsort [dict keys $sums]] {
  set values [dict get $sums $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "%-10s %-8s %8d %8.3f %8.3f %8.3f %8.3f" registers $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}

set failures 0
foreach {edge spec} $edges {
  lassign $spec clock direction ports
  set ports [get_ports $ports]
  if {$direction eq "in"} {
    set cells [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -flat]
  }
  set values {}
  set worst_name ""
  set worst_offset 0.0
  foreach pin $cells {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $registers $inst]} { continue }
    lassign [dict get $registers $inst] reg_clock latency
    if {$reg_clock ne $clock} { continue }
    lappend values $latency
    set offset [expr {$latency - [dict get $means $clock]}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_name $inst }
  }
  if {![llength $values]} {
    say "clock_report: FAIL $edge has no port register on $clock"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set verdict [expr {abs($worst_offset) > $limit_ns ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} { incr failures }
  say [format "%-10s %-8s %8d %8.3f %8.3f %8.3f %8.3f  worst %+.3f from the mean (%s) %s" \
    $edge $clock [llength $values] $low $mean $high [expr {$high - $low}] $worst_offset $worst_name $verdict]
}

# Macro clock pins against the register mean
dict for {name entry} $macros {
  lassign $entry clock latency gate
  set line [format "%-10s %-8s %s latency %.3f, %+.3f from the mean" macro $clock $name $latency \
    [expr {$latency - [dict get $means $clock]}]]
  if {[llength $gate]} {
    lassign $gate gate_name gate_latency
    append line [format " behind %s (CLK %.3f, %+.3f from the mean)" $gate_name $gate_latency \
      [expr {$gate_latency - [dict get $means $clock]}]]
  }
  say $line
}
if {[dict size $macros] != 8} {
  say "clock_report: FAIL [dict size $macros] macro clock pins have a clock arrival, not 8"
  incr failures
}

# Break the clk_pix insertion delay down
# The trunk ends at the net whose loads hold no trunk buffer. Below it, each
# register's levels are the clock buffers and gates up to that net.
set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  if {[string match clk_pix_trunk_* [$inst getName]]} { lappend trunk $inst }
}
set tap ""
foreach inst $trunk {
  set net [[$inst findITerm X] getNet]
  set more 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match clk_pix_trunk_* [[$load getInst] getName]]} { set more 1 }
  }
  if {!$more} { set tap $net }
}
if {$tap eq ""} {
  say "clock_report: FAIL no clk_pix trunk found"
  incr failures
} else {
  set tap_times {}
  foreach load [$tap getITerms] {
    if {![$load isInputSignal]} { continue }
    set latency [clock_latency [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] clk_pix]
    if {$latency ne ""} { lappend tap_times $latency }
  }
  set tap_mean [expr {[tcl::mathop::+ {*}$tap_times] / [llength $tap_times]}]
  set levels {}
  dict for {name entry} $registers {
    lassign $entry clock latency
    if {$clock ne "clk_pix"} { continue }
    set net [[dict get $register_pins $name] getNet]
    set depth 0
    while {$net ne "NULL" && [$net getName] ne [$tap getName] && $depth < 64} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { break }
      incr depth
      set input ""
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set input $term
        }
      }
      if {$input eq ""} { foreach term [[$driver getInst] getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term; break } } }
      if {$input eq ""} { break }
      set net [$input getNet]
    }
    dict incr levels $depth
  }
  set count 0
  set sum 0
  dict for {depth number} $levels { incr count $number; incr sum [expr {$depth * $number}] }
  set mean_levels [expr {double($sum) / $count}]
  set tree_ns [expr {[dict get $means clk_pix] - $tap_mean}]
  say [format "depth      clk_pix  trunk of %d buffers: %.3f ns from the clock pin to its last net's loads" \
    [llength $trunk] $tap_mean]
  say [format "depth      clk_pix  tree below the trunk: %.3f ns to the register mean, %.1f levels on average (%.3f ns a level)" \
    $tree_ns $mean_levels [expr {$tree_ns / $mean_levels}]]
  set histogram {}
  foreach depth [lsort -integer [dict keys $levels]] { lappend histogram "$depth:[dict get $levels $depth]" }
  say "depth      clk_pix  registers by levels below the trunk: [join $histogram { }]"
}

say [expr {$failures ? "CLOCK REPORT FAIL ($failures)" : "CLOCK REPORT PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
