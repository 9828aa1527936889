# Timing model of the routed block and its port figures

set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)

# Read one corner, flat or as the model
# Write each model in a session of its own. With several corners loaded,
# the fast model gets the slow corner's clock-to-output.
if {$step eq "wrapped"} {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design garrya_hsu_top
} else {
  foreach lib $::env(HANDOFF_LIBERTY) { read_liberty $lib }
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
}

# Read the functional mode as sign-off does, with scan_en and test_mode
# held at 0. The SDC is func.sdc without its driving cells (handoff.mk says
# why).
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model
if {$step eq "model"} {
  write_timing_model -library_name garrya_hsu_$corner -cell_name garrya_hsu $::env(HANDOFF_MODEL)
  puts "handoff_timing: $::env(HANDOFF_MODEL)"
  exit 0
}

# Measure the port figures
# Each figure counts from the clock's edge at its port. Inputs count from
# their own arrival, whatever input delay the SDC gives them.
set inputs {pix_in_data[0] clk_pix cap_ready clk_pix apb_pwdata[0] clk_apb}
set outputs {pix_out_data[0] clk_pix cap_valid clk_pix apb_prdata[0] clk_apb}
set expected {}
foreach {port clock} $inputs { lappend expected "setup $port $clock" "hold $port $clock" }
foreach {port clock} $outputs { lappend expected "clock_to_output $port $clock" }

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Name the macro on a path, if any
proc macro_on {pins} {
  if {[info commands sta::sta_to_db_inst] eq ""} { return "" }
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL"} { continue }
    set db_instance [sta::sta_to_db_inst $instance]
    if {$db_instance eq "NULL"} { continue }
    if {[[$db_instance getMaster] isBlock]} { return [get_full_name $instance] }
  }
  return ""
}

proc target_clock {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL"} { return "" }
  return [get_name $clock]
}

proc path_pins {end} {
  set pins [[$end path] pins]
  if {[$end target_clk_path] ne "NULL"} { lappend pins {*}[[$end target_clk_path] pins] }
  return $pins
}

# Keep the largest value of a figure, with the path it came from
proc record {name value end} {
  upvar #0 found found
  if {![info exists found($name)] || $value > [lindex $found($name) 0]} {
    set found($name) [list $value [get_full_name [$end pin]] [macro_on [path_pins $end]]]
  }
}

proc port_figures {} {
  global inputs outputs
  upvar #0 found found
  array unset found
  foreach {port clock} $inputs {
    foreach {side role} {max setup min hold} {
      foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay $side \
                     -group_path_count 20 -endpoint_path_count 2] {
        if {[$end check_role] ne $role || [target_clock $end] ne $clock} { continue }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$role eq "setup"} {
          record "setup $port $clock" [expr {$data - [$end target_clk_delay] + [$end margin]}] $end
        } else {
          record "hold $port $clock" [expr {[$end target_clk_delay] + [$end margin] - $data}] $end
        }
      }
    }
  }
  foreach {port clock} $outputs {
    foreach end [sta::find_timing_paths -to [get_ports $port] -path_delay max \
                   -group_path_count 20 -endpoint_path_count 2] {
      if {[target_clock $end] ne $clock} { continue }
      record "clock_to_output $port $clock" [$end data_arrival_time] $end
    }
  }
}

# Find the earliest and latest clock arrival at the registers
proc insertion_figures {} {
  upvar #0 found found
  foreach clock {clk_pix clk_apb} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} { continue }
          set time [$path arrival]
          if {$side eq "min" && ($early eq {} || $time < [lindex $early 0])} { set early [list $time $pin] }
          if {$side eq "max" && ($late eq {} || $time > [lindex $late 0])} { set late [list $time $pin] }
        }
        $paths finish
      }
    }
    if {$early eq {} || $late eq {}} {
      puts "handoff_timing: no register has a propagated arrival of $clock"
      exit 1
    }
    foreach {name entry} [list "insertion_min $clock" $early "insertion_max $clock" $late] {
      lassign $entry time pin
      set found($name) [list $time [get_full_name $pin] [macro_on [list $pin]]]
    }
  }
}

# Write the figures, every expected one
proc write_figures {file variant} {
  global expected
  upvar #0 found found
  foreach name $expected {
    if {![info exists found($name)]} {
      puts "handoff_timing: no path for $name"
      exit 1
    }
  }
  foreach name [lsort [array names found]] {
    lassign $found($name) value where macro
    puts $file [join [list $name $variant [ns $value] $where $macro] \t]
  }
}

set file [open $::env(HANDOFF_FIGURES) w]
if {$step eq "flat"} {
  port_figures
  insertion_figures
  write_figures $file derated
}

# Take the derates off
# write_timing_model sets the SDC's derates aside, so the model compares
# with flat timing without them.
unset_timing_derate
port_figures
if {$step eq "flat"} { insertion_figures }
write_figures $file plain
close $file
puts "handoff_timing: $::env(HANDOFF_FIGURES)"
