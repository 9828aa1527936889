# Scan insertion procs

namespace eval hsu {}

proc hsu::is_plain_flop {master} {
  return [regexp {^sky130_fd_sc_hd__e?df[a-z]+_\d+$} [$master getName]]
}

proc hsu::is_scan_flop {master} {
  return [regexp {^sky130_fd_sc_hd__se?df[a-z]+_\d+$} [$master getName]]
}

# Take the scan twin of the same drive, with an s in front (dfxtp_1 to sdfxtp_1)
# The twin keeps every pin of the flop and adds SCD and SCE. OpenROAD's
# scan_replace picks Q_N twins (dfrtp to sdfrbp, edfxtp to sedfxbp) and its
# execute_dft_plan has faults, so the swap and the stitch are odb scripts.
proc hsu::scan_twin {master} {
  regsub {__(e?df)} [$master getName] {__s\1} twin
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} { utl::error FLW 910 "no scan twin $twin for [$master getName]" }
  return $twin_master
}

# Replace one instance by a new one of another master, same name and nets.
proc hsu::replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  return $new
}

# Swap every plain flop to its scan twin; returns the number swapped.
proc hsu::swap_flops {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[hsu::is_plain_flop [$inst getMaster]]} {
      hsu::replace_master $inst [hsu::scan_twin [$inst getMaster]]
      incr swapped
    }
  }
  return $swapped
}

# Where a clock pin's clock comes from: walk back through buffers, inverters
# and clock gates to a port. Returns {port inverted} ("" if it ends elsewhere).
proc hsu::clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?inv} $cell]} {
      set inverted [expr {!$inverted}]
      set from A
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $cell]} {
      set from A
    } elseif {[regexp {__s?dlclkp} $cell]} {
      set from CLK
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $from] getNet]
  }
  return [list "" $inverted]
}

# A scan flop's clock pin: CLK for rising-edge flops, CLK_N for falling.
proc hsu::clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  utl::error FLW 911 "[$inst getName] has no clock pin"
}

# The edge a scan flop shifts on: fall for CLK_N flops and inverted clocks.
proc hsu::edge {inst} {
  set iterm [hsu::clock_pin $inst]
  lassign [hsu::clock_source $iterm] port inverted
  set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  return [expr {($falling ^ $inverted) ? "fall" : "rise"}]
}
