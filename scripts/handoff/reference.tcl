# Port timing of the block from its netlist, the reference for the Liberty models
# Run with OpenSTA in the flow's environment (make handoff-check), with REFERENCE_CORNER, REFERENCE_MODE,
# REFERENCE_NETLIST, REFERENCE_SDC, REFERENCE_SPEF and REFERENCE_TABLE set.

set corner $::env(REFERENCE_CORNER)
set mode $::env(REFERENCE_MODE)
# Mode shift reads the clock gates' clock arcs without their condition, as sign-off does
# (flow/tcl/liberty_gates_open.tcl), so that the registers behind the gates keep their clock.
set gates_open_proc_only 1
source [file join [file dirname [info script]] .. .. flow tcl liberty_gates_open.tcl]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {$mode eq "shift"} {
    set library [gates_open_copy $library [file join $::env(RESULTS_DIR) liberty_gates_open]]
  }
  read_liberty $library
}
read_verilog $::env(REFERENCE_NETLIST)
link_design mpa
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(REFERENCE_SPEF)
set_propagated_clock [all_clocks]
puts "Reference: $mode $corner, [file tail $::env(REFERENCE_NETLIST)], [file tail $::env(REFERENCE_SPEF)]"

# Sampled ports: from the first, middle and last port of each interface and direction, the next timed
# one. The untimed ports passed on the way are listed too, since the model must have no arc on them.
set interfaces [dict get {func {fast_ low_ ahb_ ch0_ ch1_ div_} shift {scan_}} $mode]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} {
      lappend clock_ports [get_name $pin]
    }
  }
}
set skipped [concat $clock_ports {arb_rst_n port_rst_n low_rst_n hresetn scan_mode}]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set table [open $::env(REFERENCE_TABLE) w]
puts $table "# mode corner port kind transition capture launch picoseconds"

# Input ports: setup and hold margins at the port, the data delay less the capture clock's latency from its
# port plus the register's setup time, or the reverse for hold. The port's data is launched at the edges of
# the clock port that drives the capturing clock, with no uncertainty, so that a margin is one period of
# that clock less the setup slack, or the hold slack negated. An input delay at a divided clock itself
# would add the divider's latency to the launch as well. Derates are off, as in the models (views.tcl).
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set port_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    lappend port_clocks $clock
  }
}

proc input_margins {port} {
  global table mode corner port_clocks
  set found 0
  foreach clock $port_clocks {
    set_input_delay 0 -clock $clock $port
    set period [$clock period]
    foreach transition {rise fall} {
      foreach {delay kind} {max setup min hold} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set margin [expr {$kind eq "setup" ? $period - [$end slack] : -[$end slack]}]
          puts $table "$mode $corner [get_name $port] $kind $transition [get_name [$end target_clk]]\
            [get_name $clock] [ps $margin]"
          incr found
        }
      }
    }
  }
  return $found
}

# Output ports: the arrival after the launching clock's edge, with the output delay at that clock. Paths
# from input ports are left out, as the model's clock-to-output arcs start at registers only.
proc output_arrivals {port} {
  global table mode corner
  set found 0
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $port
    foreach {delay kind} {max clock_to_output_max min clock_to_output_min} {
      foreach transition {rise fall} {
        foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay \
          -group_path_count 20 -endpoint_path_count 20] {
          if {![$end is_output_delay] || [[get_property $end startpoint] is_top_level_port]} continue
          puts $table "$mode $corner [get_name $port] $kind $transition [get_name $clock] [get_name $clock]\
            [ps [$end data_arrival_time]]"
          incr found
          break
        }
      }
    }
  }
  return $found
}

# Outputs first, so that the input delays set below start no path to an output
foreach direction {output input} {
  foreach interface $interfaces {
    set names {}
    foreach port [get_ports -quiet ${interface}*] {
      if {[get_name $port] ni $skipped && [get_property $port direction] eq $direction} {
        lappend names [get_name $port]
      }
    }
    set names [lsort -dictionary $names]
    set count [llength $names]
    if {!$count} continue
    set sampled {}
    set untimed 0
    foreach start [lsort -unique -integer [list 0 [expr {$count / 2}] [expr {$count - 1}]]] {
      for {set step 0} {$step < $count} {incr step} {
        set name [lindex $names [expr {($start + $step) % $count}]]
        if {$name in $sampled} break
        set port [get_ports $name]
        lappend sampled $name
        if {[expr {$direction eq "input" ? [input_margins $port] : [output_arrivals $port]}]} break
        puts $table "$mode $corner $name untimed - - - -"
        incr untimed
      }
    }
    puts "Reference $interface $direction: [expr {[llength $sampled] - $untimed}] timed and $untimed untimed ports\
      sampled of $count"
  }
}
puts $table "# end"
close $table
puts "Reference end: $::env(REFERENCE_TABLE)"
