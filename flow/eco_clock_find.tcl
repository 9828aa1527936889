# Clock balance of the port registers on the routed layout: moves to list

# Read the slow corner alone and extract it as the final report does
# With several corners loaded the clock arrivals mix. The clock report reads
# the final report's extraction, so the moves are judged on the same one.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(HSU_SRAM_LIB_DIR)/${macro}_TT_1p8V_25C_slow.lib
}
read_db $::env(ECO_DB_PATH)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set eco_round $::env(ECO_ROUND)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HSU_RCX_RULES)
write_spef $::env(ECO_DIR)/clock_$eco_round.spef
read_spef $::env(ECO_DIR)/clock_$eco_round.spef

# Read the settings
# Routed, the branches moved by up to 0.4 ns against the clock-tree step's
# estimate in signoff 7, so the balance is judged here. The target lies
# inside the clock report's 0.30 ns. With 0.24 ns and a 100 um reach, the
# trial on the base with separate trees (runs/closure.rst) moved clk_apb
# registers that met the limit in every round, chasing a mean that the
# moves raised, and leaves that took up to nine of them broke the clock
# pin slew limit at tt (191.63 ps).
set eco_clock_target [expr {[info exists ::env(ECO_CLOCK_TARGET)] ? $::env(ECO_CLOCK_TARGET) : 0.27}]
set eco_clock_keep [expr {[info exists ::env(ECO_CLOCK_KEEP)] ? $::env(ECO_CLOCK_KEEP) : 0.20}]
set eco_clock_reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 60.0}]
# Moves up the tree stay off: in the trial on signoff 7's base the new
# routes of the upper nets made the branches below them up to 0.44 ns later.
set eco_clock_up [expr {[info exists ::env(ECO_CLOCK_UP)] ? $::env(ECO_CLOCK_UP) : 0}]
set eco_clock_net_max [expr {[info exists ::env(ECO_CLOCK_NET_MAX)] ? $::env(ECO_CLOCK_NET_MAX) : 450}]
set eco_clock_per_net [expr {[info exists ::env(ECO_CLOCK_PER_NET)] ? $::env(ECO_CLOCK_PER_NET) : 3}]

# Rising-edge arrival of a clock at a pin, midway between early and late
proc hsu_clock_arrival {pin clock} {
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

# A buffer that passes the clock unchanged
proc hsu_is_clock_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]
}

# The net's source through buffers: a clock gate's or other cell's name, or
# the port's. The nets on the way are returned as well, nearest first.
proc hsu_clock_source {net} {
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list "port:[[lindex $bterms 0] getName]" $chain] }
      return [list "none:[$net getName]" $chain]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![hsu_is_clock_buffer $master]} { return [list "cell:[$inst getName]" $chain] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list "cell:[$inst getName]" $chain] }
    set net [$input getNet]
    lappend chain [list $net $input]
  }
}

# Arrivals are read from the timing graph: bring it up to date first
report_worst_slack -max

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]

# Every register's clock arrival, and each leaf net's registers
set eco_registers {}
set eco_leaf {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match *sky130_sram* [[$inst cell] name]]} { continue }
  foreach clock {clk_pix clk_apb} {
    set arrival [hsu_clock_arrival $pin $clock]
    if {$arrival eq ""} { continue }
    set dbpin [sta::sta_to_db_pin $pin]
    set net [$dbpin getNet]
    dict set eco_registers [get_full_name $inst] [list $clock $arrival $dbpin]
    dict lappend eco_leaf [$net getName] [list $arrival $dbpin [get_full_name $inst]]
  }
}
if {![dict size $eco_registers]} { error "eco_clock_find: no register has a propagated clock arrival" }

set eco_means {}
foreach clock {clk_pix clk_apb} {
  set values {}
  dict for {name entry} $eco_registers {
    if {[lindex $entry 0] eq $clock} { lappend values [lindex $entry 1] }
  }
  if {![llength $values]} { error "eco_clock_find: no register on $clock" }
  dict set eco_means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Each leaf net: clock, source, mean arrival of its registers, load places
set eco_leaf_info {}
dict for {name loads} $eco_leaf {
  set net [$eco_block findNet $name]
  lassign [hsu_clock_source $net] source chain
  set arrivals [lmap load $loads { lindex $load 0 }]
  set places [lmap load $loads {
    lassign [[[lindex $load 1] getInst] getLocation] x y
    list $x $y
  }]
  dict set eco_leaf_info $name [list $source \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $places $chain]
}

# Registers below each tree net
# An edit routes the nets that it touches again, and a new route of a net
# high in the tree moves every branch below it: in the first trial on
# signoff 7's narrow revision a leaf buffer hung on a net three levels
# below the trunk moved unrelated port registers by 0.15 ns and broke hold
# at their inputs. No edit touches a net with more than ECO_CLOCK_NET_MAX
# (450) registers below it.
set eco_net_below {}
dict for {leaf info} $eco_leaf_info {
  set count [llength [dict get $eco_leaf $leaf]]
  dict incr eco_net_below $leaf $count
  foreach step [lindex $info 3] {
    dict incr eco_net_below [[lindex $step 0] getName] $count
  }
}
proc hsu_net_small {name} {
  return [expr {[dict exists $::eco_net_below $name] && [dict get $::eco_net_below $name] <= $::eco_clock_net_max}]
}

# The port registers of each edge
# The last register of each scan chain drives its scan_out port in the
# functional mode too, so sign-off's port skew counts it. On signoff 14's
# narrow revision the end of chain 3 arrived 0.507 ns after the mean.
set eco_edges {
  west_in   {clk_pix in  {pix_in_de pix_in_hs pix_in_vs pix_in_data[*]}}
  east_out  {clk_pix out {pix_out_de pix_out_hs pix_out_vs pix_out_data[*]}}
  north_in  {clk_pix in  {cap_ready}}
  north_out {clk_pix out {cap_valid cap_data[*]}}
  south_in  {clk_apb in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  south_out {clk_apb out {apb_prdata[*] apb_pready apb_pslverr}}
  scan_pix  {clk_pix out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
  scan_apb  {clk_apb out {scan_out[7]}}
}
set eco_ports {}
foreach {edge spec} $eco_edges {
  lassign $spec clock direction ports
  set ports [get_ports $ports]
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $eco_registers $inst]} { continue }
    if {[lindex [dict get $eco_registers $inst] 0] ne $clock} { continue }
    dict set eco_ports $inst $edge
  }
}

set rpt [open $::env(ECO_DIR)/clock_moves_$eco_round.rpt w]
set moves [open $::env(ECO_DIR)/clock_moves_$eco_round.tcl w]
puts $rpt [format "eco_clock_find: target %.3f ns, keep %.3f ns, reach %.0f um (%.0f um for what is left), %d a net" \
  $eco_clock_target $eco_clock_keep $eco_clock_reach [expr {[info exists ::env(ECO_CLOCK_FAR_REACH)] ? $::env(ECO_CLOCK_FAR_REACH) : 120.0}] $eco_clock_per_net]
dict for {clock mean} $eco_means {
  puts $rpt [format "mean %s %.3f ns" $clock $mean]
}

# The port registers over the target
set over {}
dict for {inst edge} $eco_ports {
  lassign [dict get $eco_registers $inst] clock arrival dbpin
  set offset [expr {$arrival - [dict get $eco_means $clock]}]
  if {abs($offset) > $eco_clock_target} { lappend over [list [expr {abs($offset)}] $inst] }
}

# Single registers first, worst first, so that the farthest get the best
# nets. The registers that earlier rounds moved onto a net count against it.
set added {}
for {set earlier 1} {$earlier < $eco_round} {incr earlier} {
  set path $::env(ECO_DIR)/clock_moves_$earlier.tcl
  if {![file exists $path]} { error "eco_clock_find: $path of round $earlier is missing" }
  foreach line [split [string trim [exec cat $path]] \n] {
    if {[lindex $line 0] eq "hsu_eco_clock_move"} { dict incr added [lindex $line 2] }
  }
}
set singles {}
set single_nets {}
foreach item [lsort -real -decreasing -index 0 $over] {
  set inst [lindex $item 1]
  set edge [dict get $eco_ports $inst]
  lassign [dict get $eco_registers $inst] clock arrival dbpin
  set mean [dict get $eco_means $clock]
  set offset [expr {$arrival - $mean}]
  set own [[$dbpin getNet] getName]
  lassign [dict get $eco_leaf_info $own] own_source own_mean own_places own_chain
  lassign [[$dbpin getInst] getLocation] rx ry
  set best ""
  set best_offset $offset
  # Nearby leaf nets of the same source
  dict for {name info} $eco_leaf_info {
    if {$name eq $own} { continue }
    lassign $info source leaf_mean places
    if {$source ne $own_source} { continue }
    if {[dict exists $added $name] && [dict get $added $name] >= $eco_clock_per_net} { continue }
    set reach 1e12
    foreach place $places {
      lassign $place x y
      set reach [expr {min($reach, (abs($x - $rx) + abs($y - $ry)) / double($eco_dbu))}]
    }
    if {$reach > $eco_clock_reach} { continue }
    # the extra wire: about 0.2 ps an um at the slow corner on a leaf
    set estimate [expr {$leaf_mean - $mean + 0.0002 * $reach}]
    if {abs($estimate) < abs($best_offset)} {
      set best [list leaf $name $reach]
      set best_offset $estimate
    }
  }
  # A late register: one or two levels up its own branch (ECO_CLOCK_UP=1)
  if {$offset > 0 && $eco_clock_up} {
    set level 0
    foreach step $own_chain {
      incr level
      if {$level > 2} { break }
      lassign $step net input
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $eco_clock_per_net} { continue }
      if {![hsu_net_small [$net getName]]} { continue }
      set above [hsu_clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] $clock]
      if {$above eq ""} { continue }
      lassign [[$input getInst] getLocation] bx by
      set reach [expr {(abs($bx - $rx) + abs($by - $ry)) / double($eco_dbu)}]
      if {$reach > $eco_clock_reach} { continue }
      set estimate [expr {$above - $mean + 0.0002 * $reach + 0.03}]
      if {abs($estimate) < abs($best_offset)} {
        set best [list up$level [$net getName] $reach]
        set best_offset $estimate
      }
    }
  }
  if {$best eq "" || abs($best_offset) > $eco_clock_keep} { continue }
  lassign $best kind name reach
  dict incr added $name
  dict set singles $inst 1
  dict set single_nets $name 1
  dict set single_nets $own 1
  puts $rpt [format "move   %-9s %+.3f -> %+.3f %s from %s to %s (%s, %.0f um)" \
    $edge $offset $best_offset $inst $own $name $kind $reach]
  puts $moves [list hsu_eco_clock_move [$dbpin getName] $name]
}

# Then whole branches, for the port registers left
# Each tree buffer above such a register is a candidate, with every
# register below it. A late branch hangs its buffer one level up: its input
# goes to the input net of the buffer that now drives it, which takes that
# buffer's delay and wire off the whole branch. An early branch gets one
# clkbuf_16 at its buffer's output, as the clock-tree step does for early
# leaves (about 0.2 ns at the slow corner). A candidate is taken when every
# port register left below it then lies within the keep and the registers
# below it come nearer the mean on average, the largest branch first, never
# a branch inside or above one already taken, nor one with a net that a
# single move above touched.
set eco_clock_delay_ns 0.20
set branch_regs {}
set branch_nets {}
set branch_info {}
dict for {leaf info} $eco_leaf_info {
  lassign $info source leaf_mean places chain
  set level 0
  set below [list $leaf]
  foreach step $chain {
    lassign $step net input
    set buffer [[$input getInst] getName]
    dict lappend branch_regs $buffer {*}[lmap load [dict get $eco_leaf $leaf] { lindex $load 2 }]
    foreach name $below { dict set branch_nets $buffer $name 1 }
    if {![dict exists $branch_info $buffer]} {
      set above ""
      if {$level + 1 < [llength $chain]} { set above [lindex $chain [expr {$level + 1}]] }
      dict set branch_info $buffer [list $input $above $level]
    }
    lappend below [$net getName]
    incr level
  }
}
set candidates {}
foreach item $over {
  set inst [lindex $item 1]
  if {[dict exists $singles $inst]} { continue }
  set own [[[lindex [dict get $eco_registers $inst] 2] getNet] getName]
  foreach step [lindex [dict get $eco_leaf_info $own] 3] {
    dict set candidates [[[lindex $step 1] getInst] getName] 1
  }
}
set taken {}
set branches 0
set order {}
foreach buffer [dict keys $candidates] {
  lappend order [list [llength [dict get $branch_regs $buffer]] $buffer]
}
foreach item [lsort -integer -decreasing -index 0 $order] {
  lassign $item size buffer
  if {$size > $eco_clock_net_max} { continue }
  if {!$eco_clock_up && [lindex [dict get $branch_info $buffer] 2] > 0} { continue }
  set regs [dict get $branch_regs $buffer]
  set clash 0
  foreach other [dict keys $taken] {
    set other_regs [dict get $branch_regs $other]
    if {[lindex $regs 0] in $other_regs || [lindex $other_regs 0] in $regs} { set clash 1; break }
  }
  foreach name [dict keys $single_nets] {
    if {[dict exists $branch_nets $buffer $name]} { set clash 1; break }
  }
  if {$clash} { continue }
  set clock [lindex [dict get $eco_registers [lindex $regs 0]] 0]
  set mean [dict get $eco_means $clock]
  set offsets {}
  set port_offsets {}
  foreach reg $regs {
    if {[dict exists $singles $reg]} { continue }
    lassign [dict get $eco_registers $reg] reg_clock arrival
    set offset [expr {$arrival - $mean}]
    lappend offsets $offset
    if {[dict exists $eco_ports $reg]} { lappend port_offsets $offset }
  }
  if {![llength $port_offsets]} { continue }
  set low [tcl::mathfunc::min {*}$port_offsets]
  set high [tcl::mathfunc::max {*}$port_offsets]
  if {max(abs($low), abs($high)) <= $eco_clock_target} { continue }
  lassign [dict get $branch_info $buffer] input above level
  if {$low > 0 && $above ne "" && $eco_clock_up} {
    lassign $above net above_input
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $eco_clock_per_net} { continue }
    if {![hsu_net_small [$net getName]]} { continue }
    set here [hsu_clock_arrival [get_pins $buffer/A] $clock]
    set there [hsu_clock_arrival [get_pins [[$above_input getInst] getName]/A] $clock]
    if {$here eq "" || $there eq ""} { continue }
    set shift [expr {$there - $here + 0.02}]
    set kind up
  } elseif {$high < 0} {
    set shift $eco_clock_delay_ns
    set kind delay
  } else {
    continue
  }
  if {max(abs($low + $shift), abs($high + $shift)) > $eco_clock_keep} { continue }
  set before [expr {[tcl::mathop::+ {*}[lmap o $offsets { expr {abs($o)} }]] / [llength $offsets]}]
  set after [expr {[tcl::mathop::+ {*}[lmap o $offsets { expr {abs($o + $shift)} }]] / [llength $offsets]}]
  if {$after >= $before} { continue }
  dict set taken $buffer 1
  incr branches
  if {$kind eq "up"} {
    puts $moves [list hsu_eco_clock_move $buffer/A [$net getName]]
    dict incr added [$net getName]
    puts $rpt [format "branch %s (%d registers, %d port, %+.3f to %+.3f): up to %s, about %+.3f; mean distance %.3f -> %.3f" \
      $buffer $size [llength $port_offsets] $low $high [$net getName] $shift $before $after]
  } else {
    set out_net [[[$eco_block findInst $buffer] findITerm X] getNet]
    puts $moves [list hsu_eco_clock_delay [$out_net getName]]
    puts $rpt [format "branch %s (%d registers, %d port, %+.3f to %+.3f): delayed by a clkbuf_16, about %+.3f; mean distance %.3f -> %.3f" \
      $buffer $size [llength $port_offsets] $low $high $shift $before $after]
  }
}

# Last, a port register that neither a near leaf nor a branch brought
# within the keep goes to the best leaf of its source within
# ECO_CLOCK_FAR_REACH (120 um), if that lands it within the target. In
# signoff 9's narrow revision the three late cap stream registers
# (u_caps.field[0] +0.63 ns, row[3] +0.36, active +0.36) had leaves 17 to
# 67 um away that arrive 0.2 to 0.4 ns earlier, each landing at +0.14 to
# +0.21 ns, where the keep of 0.20 ns and the reach of 60 um left them.
# A leaf below a branch taken above is left out, since that branch moves.
set eco_clock_far_reach [expr {[info exists ::env(ECO_CLOCK_FAR_REACH)] ? $::env(ECO_CLOCK_FAR_REACH) : 120.0}]
set far_moves 0
foreach item [lsort -real -decreasing -index 0 $over] {
  set inst [lindex $item 1]
  if {[dict exists $singles $inst]} { continue }
  lassign [dict get $eco_registers $inst] clock arrival dbpin
  set own [[$dbpin getNet] getName]
  set covered 0
  foreach buffer [dict keys $taken] {
    if {[dict exists $branch_nets $buffer $own]} { set covered 1; break }
  }
  if {$covered} { continue }
  set mean [dict get $eco_means $clock]
  set offset [expr {$arrival - $mean}]
  set own_source [lindex [dict get $eco_leaf_info $own] 0]
  lassign [[$dbpin getInst] getLocation] rx ry
  set best ""
  set best_offset $offset
  dict for {name info} $eco_leaf_info {
    if {$name eq $own} { continue }
    lassign $info source leaf_mean places
    if {$source ne $own_source} { continue }
    if {[dict exists $added $name] && [dict get $added $name] >= $eco_clock_per_net} { continue }
    set moving 0
    foreach buffer [dict keys $taken] {
      if {[dict exists $branch_nets $buffer $name]} { set moving 1; break }
    }
    if {$moving} { continue }
    set reach 1e12
    foreach place $places {
      lassign $place x y
      set reach [expr {min($reach, (abs($x - $rx) + abs($y - $ry)) / double($eco_dbu))}]
    }
    if {$reach > $eco_clock_far_reach} { continue }
    set estimate [expr {$leaf_mean - $mean + 0.0002 * $reach}]
    if {abs($estimate) < abs($best_offset)} {
      set best [list far $name $reach]
      set best_offset $estimate
    }
  }
  if {$best eq "" || abs($best_offset) > $eco_clock_target} { continue }
  lassign $best kind name reach
  dict incr added $name
  dict set singles $inst 1
  incr far_moves
  puts $rpt [format "move   %-9s %+.3f -> %+.3f %s from %s to %s (%s, %.0f um)" \
    [dict get $eco_ports $inst] $offset $best_offset $inst $own $name $kind $reach]
  puts $moves [list hsu_eco_clock_move [$dbpin getName] $name]
}

# What stays over the target
set left 0
foreach item [lsort -real -decreasing -index 0 $over] {
  set inst [lindex $item 1]
  if {[dict exists $singles $inst]} { continue }
  set own [[[lindex [dict get $eco_registers $inst] 2] getNet] getName]
  set covered 0
  foreach buffer [dict keys $taken] {
    if {[dict exists $branch_nets $buffer $own]} { set covered 1; break }
  }
  if {$covered} { continue }
  lassign [dict get $eco_registers $inst] clock arrival
  puts $rpt [format "left   %-9s %+.3f %s on %s" [dict get $eco_ports $inst] \
    [expr {$arrival - [dict get $eco_means $clock]}] $inst $own]
  incr left
}
close $moves
set summary "eco_clock_find: round $eco_round, [dict size $singles] port registers moved ($far_moves from farther), $branches branches moved or delayed, $left left over [format %.3f $eco_clock_target] ns"
puts $rpt $summary
close $rpt
puts $summary
