# Floorplan numbers

# Keep everything in the ::hsu namespace
# ORFS sources the hook scripts inside a proc. Lengths are in microns.
namespace eval hsu {
  # ---- outline
  variable keepout_frac  0.2    ;# keep-out side = die height / 5, at the south-west corner
  variable margin_x      10.12  ;# die to core, west and east (22 sites)
  variable row_height    2.72

  # ---- macro rows
  # R0 keeps port 0 (bottom and west edges of the LEF) facing south, and
  # R180 turns it north. MX would face it north too, but pdngen then drops
  # every met4-met5 via on the 1 kbyte macros' rails (PDN-0195).
  variable rows {
    north  {u_mem_dist0 u_mem_dist1 u_mem_dist2}  R0
    middle {u_mem_dist3 u_mem_zone}               R0
    south  {u_mem_acc u_mem_dil0 u_mem_dil1}      R180
  }
  variable macro_gap     60.0   ;# between macros in a row, room to reach the tied port 1
  variable north_x0      200.0  ;# north row's west edge, from the die's west edge
  variable south_gap     60.0   ;# keep-out to the south row (u_mem_acc's tied port-1 side pins face it)
  variable middle_x0     441.0  ;# middle row's west edge: in line with the south row
  variable upper_channel 250.0  ;# north row to middle row (the pixel path)
  # Put SRAM top edges 0.8 um above a multiple of 6.9 um (one global-route
  # cell). Offsets of 0.8 and 1.5 um routed, and 2.5 and 3.6 um overflowed.
  variable gcell         6.9
  variable gcell_offset  0.8
  # No rows within the global-route cell that a macro's top or bottom edge
  # crosses. The macro blocks every vertical track of that cell, so a cell
  # placed there has no way out: with tree and repair buffers in the rows
  # right above the middle macros, 24 to 71 overflows stayed at that edge
  # after 100 rounds; with those rows empty, none after 15. The edges lie
  # 4.9 to 6.1 um inside such a cell (top edges 0.8 um above a cell line).
  variable row_halo_y    [expr {$gcell - $gcell_offset + 0.1}]

  # ---- pins
  variable side_pitch    6.9    ;# west and east pins, one per global-route cell
  variable side_start    4.0    ;# clk_pix this far above the keep-out
  variable edge_pitch    2.76   ;# north and south pins (six met2 tracks)
  variable edge_clear    40.0   ;# north/south pins start this far east of their macro row
  variable west_pins  {clk_pix rst_pix_n pix_in_de pix_in_hs pix_in_vs pix_in_data}
  variable east_pins  {pix_out_de pix_out_hs pix_out_vs pix_out_data}
  variable north_pins {cap_valid cap_data cap_ready}
  variable south_pins {clk_apb rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr
                       apb_pwdata apb_prdata apb_pready apb_pslverr
                       scan_en test_mode scan_in scan_out}
}

# Snap v up (dir 1) or down (dir -1) to offset + k * pitch.
proc hsu::snap {v pitch offset dir} {
  set k [expr {($v - $offset) / $pitch}]
  set k [expr {$dir > 0 ? ceil($k - 1e-9) : floor($k + 1e-9)}]
  return [expr {round(($offset + $k * $pitch) * 1000) / 1000.0}]
}

# The outline of a revision, frozen with the RTL
# It was sized once from the scan-inserted netlist at 42% (base) and 48%
# (narrow), and stays put when the netlist changes, so that the narrow
# revision keeps the base's north, south and west pins. The floorplan check
# reports the utilization that the netlist reaches in it.
# Returns {die_w die_h core_llx core_lly core_urx core_ury}.
proc hsu::outline {revision} {
  switch $revision {
    base   { return {3081.54 1938.48 10.12 10.88 3071.42 1928.48} }
    narrow { return {2708.48 1938.48 10.12 10.88 2698.36 1928.48} }
  }
  error "no outline for revision $revision"
}

# Top edge of the north row: the highest SRAM grid line within the core.
proc hsu::north_top {core_ury} {
  variable gcell; variable gcell_offset
  return [hsu::snap $core_ury $gcell $gcell_offset -1]
}

# Keep-out square {llx lly urx ury}, from the die's height.
proc hsu::keepout {die_h} {
  variable keepout_frac
  set side [expr {round($keepout_frac * $die_h * 1000) / 1000.0}]
  return [list 0 0 $side $side]
}

# The macro instance of a plan name: the BLOCK whose path starts with it.
proc hsu::find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "plan macro $name matches [llength $found] macro instances"
  }
  return [lindex $found 0]
}

proc hsu::size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# West-to-east length of a macro row: its macros' widths and the gaps.
proc hsu::row_length {names} {
  variable macro_gap
  set length [expr {-$macro_gap}]
  foreach name $names {
    set length [expr {$length + [lindex [hsu::size [hsu::find_macro $name]] 0] + $macro_gap}]
  }
  return $length
}

# West edge of each row (north, middle, south), from the die's west edge.
proc hsu::row_x0 {row die_h} {
  variable north_x0; variable middle_x0; variable south_gap; variable margin_x
  switch $row {
    north  { return $north_x0 }
    middle { return $middle_x0 }
    south  {
      # Snap to the site grid: a macro off the 5 nm grid gives off-grid pin
      # shapes, which the router refuses (DRT-0416).
      return [hsu::snap [expr {[lindex [hsu::keepout $die_h] 2] + $south_gap}] 0.46 $margin_x 1]
    }
  }
}

proc hsu::row_names {row} {
  variable rows
  foreach {r names orient} $rows { if {$r eq $row} { return $names } }
}

# The port's bits in order: the port itself, or NAME[0], NAME[1], ...
proc hsu::port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base i] && $base eq $name} {
      lappend bits [list $i [$bterm getName]]
    }
  }
  if {$bits eq {}} { utl::error FLW 902 "port $name not found" }
  return [lmap b [lsort -integer -index 0 $bits] { lindex $b 1 }]
}

# The wrappers' capture flops: for each macro's dout0[i] pin, the flop whose
# D it drives. Returns a list of {flop macro bit pin_iterm}.
proc hsu::capture_flops {} {
  set found {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout0\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { lappend found [list [$load getInst] $macro $bit $iterm] }
      }
    }
  }
  return $found
}

# The SRAM clock gates: for each macro whose clk0 a clock gate drives, and
# drives alone, that gate. Returns a list of {gate macro clk0_iterm}.
proc hsu::macro_clock_gates {} {
  set found {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    set pin [$macro findITerm clk0]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} { continue }
    set gate [$driver getInst]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} { continue }
    lappend found [list $gate $macro $pin]
  }
  return $found
}
