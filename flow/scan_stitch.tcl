# Scan chains by location

source [file join $::env(HSU_FLOW) scan.tcl]
source [file join $::env(HSU_FLOW) capture_release.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column_width [expr {50 * $dbu}]

# ---- scan ports
proc hsu::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 940 "no port $name" }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc hsu::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hsu::pin_xy {name} {
  return [hsu::center [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]]
}

proc hsu::xy {inst} {
  return [hsu::center [$inst getBBox]]
}

# The net on a flop's Q (made if Q drives nothing yet).
proc hsu::q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# ---- flops by clock domain
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![hsu::is_scan_flop [$inst getMaster]]} { continue }
  lassign [hsu::clock_source [hsu::clock_pin $inst]] port inverted
  if {$port eq ""} { lappend unclocked [$inst getName]; continue }
  dict lappend domains $port $inst
}
if {[llength $unclocked] > 0} {
  utl::error FLW 941 "[llength $unclocked] scan flops trace to no clock port, e.g. [lindex $unclocked 0]"
}
# ---- chains per clock domain, by scan port
# The SDC times scan_in/scan_out[0] to [6] on clk_pix and [7] on clk_apb.
set chain_domain {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_apb}
if {[llength $chain_domain] != $chains} { utl::error FLW 942 "chain_domain lists [llength $chain_domain] chains" }
foreach port [dict keys $domains] {
  if {[lsearch $chain_domain $port] < 0} {
    utl::error FLW 943 "[llength [dict get $domains $port]] scan flops on $port, which has no chain"
  }
}

# ---- order each domain's flops into chains
set scan_en [hsu::port_net scan_en]
set report {}
foreach port [dict keys $domains] {
  set insts [dict get $domains $port]
  set indices [lsearch -all $chain_domain $port]
  set n [llength $indices]
  # bands of equal count, south to north
  set by_y [lsort -integer -index 1 [lmap i $insts { list $i {*}[lindex [hsu::xy $i] 1] }]]
  set per_band [expr {int(ceil([llength $by_y] / double($n)))}]
  for {set band 0} {$band < $n} {incr band} {
    set index [lindex $indices $band]
    set members [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    # serpentine: columns west to east, up one column and down the next
    set keyed {}
    foreach m $members {
      set inst [lindex $m 0]
      lassign [hsu::xy $inst] x y
      set col [expr {$x / $column_width}]
      lappend keyed [list $inst $col [expr {$col % 2 ? -$y : $y}]]
    }
    set order [lmap k [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $k 0 }]
    # start at the end nearer this chain's scan_in pin
    lassign [hsu::pin_xy "scan_in\[$index\]"] px py
    lassign [hsu::xy [lindex $order 0]] ax ay
    lassign [hsu::xy [lindex $order end]] bx by
    if {abs($bx - $px) + abs($by - $py) < abs($ax - $px) + abs($ay - $py)} {
      set order [lreverse $order]
    }
    # Put falling-edge flops first
    # A rising flop after a falling one shifts correctly, and the other way
    # round both would take the same bit.
    set fall {}
    set rise {}
    foreach inst $order {
      if {[hsu::edge $inst] eq "fall"} { lappend fall $inst } else { lappend rise $inst }
    }
    set order [concat $fall $rise]
    # never end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match "*meta_q*" [[lindex $order $last] getName]]} {
      set order [lreplace $order [expr {$last - 1}] $last \
                   [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      incr last -1
    }

    # stitch: scan_in -> SCD ... Q -> SCD ... Q -> scan_out
    set prev [hsu::port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $prev
      set prev [hsu::q_net $inst]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    # Take scan_out off the tie cell that holds it low in the RTL
    set tie_net [$out getNet]
    if {$tie_net ne "NULL"} {
      $out disconnect
      # drop the tie cell's net if the port was all it drove
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        set used 0
        foreach it [$tie getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    $out connect $prev
    lappend report [format "chain %d: %-8s %5d flops (%d falling), %s ... %s" $index $port \
      [llength $order] [llength $fall] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
foreach line [lsort $report] { puts "scan $line" }

# ---- the scan-inserted netlist, written once, before any buffering
file mkdir [file dirname $::env(HSU_SCAN_NETLIST_OUT)]
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(HSU_SCAN_NETLIST_OUT)
puts "scan: wrote $::env(HSU_SCAN_NETLIST_OUT)"
