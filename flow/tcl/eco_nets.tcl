# ECO steps shared by the repair sessions

proc eco_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps, slew misses %d, capacitance misses %d" \
    $label $setup $tns $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Each signal net's pins and each instance's master and place, to find what a repair touches
proc eco_snapshot {} {
  array unset ::eco_net
  array unset ::eco_inst
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ::eco_net([$net getName]) [net_signature $net]
  }
  foreach inst [$block getInsts] {
    set ::eco_inst([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Legalization and wires
# Only new and resized cells, and those named in ::eco_free (moved on purpose, such as port buffers), move:
# the others are locked while the placer legalizes. Nets whose pins
# changed, nets of instances that were resized or moved, and new nets then lose their wires.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::eco_inst($name)] || [lindex $::eco_inst($name) 0] ne [[$inst getMaster] getName]} continue
    if {[info exists ::eco_free] && $name in $::eco_free} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists ::eco_inst($name)] && $::eco_inst($name) eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set dirty([$net getName]) 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists ::eco_net($name)] || $::eco_net($name) ne [net_signature $net]} {
      set dirty($name) 1
    }
  }
  set touched 0
  foreach name [array names dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO nets rerouted: $touched"
}

# Guard of mode func's setup slack for the repairs of another mode
# eco_write_func_guard, in a session with mode func's constraints loaded, lists the timing endpoints
# (register and macro data pins, output ports) with less setup slack than guard_ps (ps), with that slack.
# eco_apply_func_guard, in the session of another mode, drops hold on them from that session's
# constraints, so that its hold repair puts no delay in front of them: the repairs of mode shift once put
# delay cells behind ch0_cmd_ready and cost mode func 818 ps. The guard is per endpoint, not per net, so
# that a register's scan input still gets its buffer where only the register's other loads are tight. What
# stays unrepaired in the other mode is then seen at sign-off, not hidden. An endpoint without a timed
# setup check is left out of the list.
proc eco_guard_endpoints {} {
  set endpoints [concat [all_registers -data_pins] [get_pins -quiet g_queue*.u_queue.u_sram.u_macro/*_in*] \
    [all_outputs]]
  return [lsort -unique $endpoints]
}

proc eco_write_func_guard {path guard_ps} {
  set handle [open $path w]
  puts $handle "# endpoints with less than $guard_ps ps of setup slack in mode func: pin slack_ps"
  set count 0
  set endpoints 0
  foreach pin [eco_guard_endpoints] {
    incr endpoints
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    # get_property gives slack in the SDC's time unit (ps)
    if {$slack < $guard_ps} {
      puts $handle [format "%s %.1f" [get_full_name $pin] $slack]
      incr count
    }
  }
  close $handle
  puts "ECO func guard: $count of $endpoints endpoints with less than $guard_ps ps of setup slack, listed in $path"
  if {$endpoints == 0} {
    error "ECO func guard: no endpoints found"
  }
  return $count
}

# The lines of a guard list as pairs of pin and slack; the name may hold spaces or escapes, the slack is
# the last word
proc eco_read_func_guard {path} {
  if {![file exists $path]} {
    error "ECO func guard list missing: $path"
  }
  set handle [open $path r]
  set entries {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set split [string last " " $line]
    lappend entries [list [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]]
  }
  close $handle
  return $entries
}

proc eco_find_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    return $pin
  }
  return [get_ports -quiet $name]
}

proc eco_apply_func_guard {path} {
  set pins {}
  set missing 0
  foreach entry [eco_read_func_guard $path] {
    set pin [eco_find_endpoint [lindex $entry 0]]
    if {$pin eq "" || $pin eq "NULL"} {
      puts "ECO func guard: endpoint [lindex $entry 0] not found"
      incr missing
      continue
    }
    lappend pins $pin
  }
  if {$missing > 0} {
    error "ECO func guard: $missing listed endpoints are not in the design"
  }
  if {[llength $pins] > 0} {
    set_false_path -hold -to $pins
  }
  puts "ECO func guard applied: hold dropped on [llength $pins] endpoints in this session"
  return [llength $pins]
}

# Drivers of the slew misses that repair_design leaves
# repair_design buffers a net by its own estimate of the wire, and the second round on c4 left 5 pins over
# the limit on the extracted parasitics (sign-off: place23683/A and place23685/A, on the net of place23686, a
# BUFx4 with 7 loads). Each buffer or inverter that drives a pin over its slew limit, as the loaded
# parasitics read it, is replaced by the next stronger size of its family and threshold voltage that the
# dont-use list allows. Other drivers are reported and left. Returns the number of cells replaced.
set ::eco_upsize_steps {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
proc eco_next_size {master} {
  if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_.*)$} $master -> size family suffix]} {
    return ""
  }
  set steps [lsearch -all -inline -glob $::eco_upsize_steps "${family}x*"]
  set at [lsearch -exact $steps $size]
  if {$at < 0} {
    return ""
  }
  foreach next [lrange $steps [expr {$at + 1}] end] {
    set cell [get_lib_cells -quiet */${next}${suffix}]
    if {[llength $cell] == 0} continue
    set name [get_name [lindex $cell 0]]
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      return $name
    }
  }
  return ""
}

proc eco_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc eco_upsize_slew_drivers {} {
  set replaced 0
  # a driver one size stronger may still miss; three passes at most
  for {set pass 1} {$pass <= 3} {incr pass} {
    set now [eco_upsize_slew_pass]
    incr replaced $now
    if {$now == 0} break
  }
  puts "ECO slew drivers replaced: $replaced"
  return $replaced
}

proc eco_upsize_slew_pass {} {
  set drivers {}
  foreach name [eco_slew_violators] {
    set pin [eco_find_endpoint $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO slew drivers: pin $name of the slew report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  set replaced 0
  foreach inst [lsort -unique $drivers] {
    set name [get_full_name $inst]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set next [eco_next_size $master]
    if {$next eq ""} {
      puts "ECO slew drivers: $name ($master) left, no stronger size of its family"
      continue
    }
    replace_cell $inst $next
    puts "ECO slew drivers: $name $master -> $next"
    incr replaced
  }
  return $replaced
}
