# Placed design against the floorplan and scan targets
# Run in the flow's environment with CHECK_DESIGN set to a placed .odb or .def.

set failures 0
set opens 0

# Misses listed in signoff/pending under check_placed.NAME are open, as sign-off treats its own rows. A
# listed item that passes fails, so that its row is removed.
set listed {}
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check_placed\.(\S+)} $line -> item]} {
      lappend listed $item
    }
  }
  close $handle
}

proc verdict {name ok detail} {
  global failures opens listed
  set open [expr {$name in $listed}]
  if {$ok && $open} {
    puts "FAIL $name: $detail; passes, but signoff/pending still lists check_placed.$name"
    incr failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } elseif {$open} {
    puts "OPEN $name: $detail (listed in signoff/pending)"
    incr opens
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, seen through the buffers and inverters that placement adds
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Port that drives a net, seen through buffers and inverters
proc source_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      return ""
    }
    return [source_port [[$inst findITerm A] getNet]]
  }
  set bterms [$net getBTerms]
  return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
}

# Output ports that a net reaches, seen through buffers and inverters
proc output_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ports {*}[output_ports [$output getNet]]
        }
      }
    }
  }
  return $ports
}

# Design
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Starting utilization
# The core is sized from the synthesized cells, counted as their scan twins, plus the macros.
set synthesized $::env(RESULTS_DIR)/1_synth.odb
if {![file exists $synthesized] || $core_area <= 0} {
  verdict utilization 0 "no core, or no synthesized database $synthesized"
} else {
  set synthesis_db [odb::dbDatabase_create]
  odb::read_db $synthesis_db $synthesized
  set area 0.0
  foreach inst [[[$synthesis_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set start [expr {$area / $core_area}]
  set target $::env(CORE_UTILIZATION_TARGET)
  verdict utilization [expr {abs($start - $target) <= 0.01}] \
    [format "%.1f%% at the start (target %.0f%%), core %.2f x %.2f um" [expr {100 * $start}] \
      [expr {100 * $target}] [microns [$core dx]] [microns [$core dy]]]
}
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILL* [$master getName]]} {
    set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$core_area > 0} {
  puts [format "INFO placed utilization %.1f%%" [expr {100 * $placed / $core_area}]]
}

# Macros: orientation and pairs
foreach inst $macros {
  regexp {^g_queue\\?\[(\d+)\\?\]\.} [$inst getName] -> queue
  set box [$inst getBBox]
  set macro($queue) [list [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
}
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {[llength $macros] == 16 && ![llength $wrong]}] \
  "[llength $macros] macros, not R0 or MY: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

set problems {}
if {[array size macro] == 16} {
  foreach {row ports} {upper {0 1 2 3} lower {6 7 4 5}} {
    set previous -1
    foreach port $ports {
      lassign $macro([expr {2 * $port}]) best_orient best_left best_bottom best_right
      lassign $macro([expr {2 * $port + 1}]) real_orient real_left real_bottom real_right
      set channel [expr {$real_left - $best_right}]
      if {$best_orient ne "MY" || $real_orient ne "R0"} {
        lappend problems "port $port: pins do not face each other"
      }
      if {abs($best_bottom - $real_bottom) > 0.001} {
        lappend problems "port $port: pair not in one row"
      }
      if {$channel < $::env(PAIR_CHANNEL_MIN)} {
        lappend problems [format "port %d: channel %.2f um" $port $channel]
      }
      if {$best_left <= $previous} {
        lappend problems "port $port: out of order in the $row row"
      }
      set previous $best_left
      set rows($row) $best_bottom
    }
  }
  if {$rows(upper) <= $rows(lower)} {
    lappend problems "the low-rate pairs are not in the lower row"
  }
} else {
  lappend problems "expected 16 queue macros"
}
verdict macro_pairs [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems {; }] : "eight facing pairs, cpu gpu npu isp above, saf dma vid dsp below"}]

# Keep-outs: no row under a macro or its halo, a soft blockage on each pin edge
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set intruding 0
set unguarded {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      incr intruding
    }
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set distance [expr {min(abs([$area xMin] - $pin_edge), abs([$area xMax] - $pin_edge))}]
    if {[$blockage isSoft] && $distance <= $halo_x && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && [microns [$area getDX]] >= $::env(MACRO_PIN_KEEPOUT) - 0.001} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [$inst getName]
  }
}
verdict keepouts [expr {[llength $macros] && !$intruding && ![llength $unguarded]}] \
  "rows inside a halo: $intruding, pin edges without a keep-out: [llength $unguarded]"

# Taps in every row
foreach row [$block getRows] {
  set tapped([$row getName]) 0
  dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach row [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
    set area [$row getBBox]
    if {$x >= [$area xMin] && $x < [$area xMax]} {
      set tapped([$row getName]) 1
    }
  }
}
set bare 0
foreach {name tap} [array get tapped] {
  if {!$tap} {
    incr bare
  }
}
verdict taps [expr {[array size tapped] && !$bare}] "[array size tapped] rows, $bare without a tap"

# Pins: sides and order
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return [list none 0 0]
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} {
    set side north
  } elseif {$y <= [$die yMin] + 1000} {
    set side south
  } elseif {$x <= [$die xMin] + 1000} {
    set side west
  } elseif {$x >= [$die xMax] - 1000} {
    set side east
  } else {
    set side inside
  }
  return [list $side [microns $x] [microns $y]]
}

set expected {
  north {fast_* port_rst_n}
  west {low_* ahb_* hclk hresetn scan_*}
  south {ch0_* ch1_* clk_arb arb_rst_n div_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_side $bterm] side x y
  set position($name) $x
  foreach {edge patterns} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ne $edge} {
        lappend misplaced "$name on $side"
      }
    }
  }
}
set ports {cpu gpu npu isp vid dsp}
set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach name [array names position] {
  foreach port $ports index {0 1 2 3 4 5} {
    if {[string match fast_${port}_* $name]} {
      lappend fast($index) $position($name)
    }
  }
  if {[string match ch0_* $name] && $position($name) >= $centre} {
    lappend misplaced "$name east of centre"
  }
  if {[string match ch1_* $name] && $position($name) <= $centre} {
    lappend misplaced "$name west of centre"
  }
  if {$name in {clk_arb arb_rst_n} && abs($position($name) - $centre) > 0.05 * 2 * $centre} {
    lappend misplaced "$name off centre"
  }
}
for {set index 1} {$index < 6} {incr index} {
  if {![info exists fast($index)] || ![info exists fast([expr {$index - 1}])]} {
    lappend misplaced "fast port [lindex $ports $index] missing"
  } elseif {[tcl::mathfunc::min {*}$fast($index)] <= [tcl::mathfunc::max {*}$fast([expr {$index - 1}])]} {
    lappend misplaced "fast_[lindex $ports $index] overlaps fast_[lindex $ports [expr {$index - 1}]]"
  }
}
verdict pins [expr {[array size position] && ![llength $misplaced]}] \
  "[array size position] pins, misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : {none}}]"

# Routing layers: M1 to M7 for signals
set lowest [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set top [$tech findLayer M7]
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {$lowest ne "NULL" && $highest eq $top && [$lowest getRoutingLevel] >= 1 && ![llength $above]}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), signals above M7: [llength $above]"

# M7 reservation: an obstruction on every third track over the whole outline
set grid [$block findTrackGrid $top]
set half_width [expr {[$top getWidth] / 2}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $top && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set extra 0
set index 0
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
foreach x $tracks {
  set reserved [expr {$index % $::env(M7_RESERVED_EVERY) == 0}]
  if {$reserved && ![dict exists $covered $x]} {
    incr missing
  }
  if {!$reserved && [dict exists $covered $x]} {
    incr extra
  }
  incr index
}
verdict m7_reservation [expr {[llength $tracks] && !$missing && !$extra}] \
  "[dict size $covered] obstructions on [llength $tracks] tracks, reserved tracks missing $missing, others blocked $extra"

# Scan: every scan register in one of the chains, chains balanced
proc fed_by_register {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [fed_by_register [[$inst findITerm A] getNet]]
    }
    return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set scan_registers 0
set plain_registers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_registers
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend unenabled [$inst getName]
    }
  } elseif {[string match DFFHQN* $name]} {
    incr plain_registers
  }
}
set lengths {}
set chained 0
set problems {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last NULL
  while {$net ne "NULL" && $length <= $scan_registers} {
    set next NULL
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        set last $inst
        incr length
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      }
    }
    set net $next
  }
  incr chained $length
  lappend lengths $length
  if {$last eq "NULL" || [[$last findITerm QN] getNet] eq "NULL" ||
      "scan_out\[$chain\]" ni [output_ports [[$last findITerm QN] getNet]]} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[fed_by_register [[$last findITerm D] getNet]]} {
    lappend problems "chain $chain ends on [$last getName], which is fed by a register or port"
  }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
if {$chained != $scan_registers} {
  lappend problems "[expr {$scan_registers - $chained}] scan registers outside the chains"
}
if {$plain_registers} {
  lappend problems "$plain_registers registers without scan"
}
if {[info exists unenabled]} {
  lappend problems "[llength $unenabled] scan enables not driven from scan_en"
}
# A chain keeps to one clock tree, so the trees' shares round the lengths apart a little.
if {[llength $lengths] && $longest > 1.1 * double($chained) / [llength $lengths]} {
  lappend problems "the longest chain is over 10% above the mean"
}
verdict scan_chains [expr {$scan_registers && ![llength $problems]}] \
  "$scan_registers scan registers in [llength $lengths] chains of $shortest to $longest: [expr {[llength $problems] ? [join $problems {; }] : {complete}}]"

if {$failures} {
  puts "CHECK PLACED FAIL: $failures of 9 checks"
  exit 1
}
if {$opens} {
  puts "CHECK PLACED OPEN: $opens of 9 checks listed in signoff/pending"
} else {
  puts "CHECK PLACED PASS"
}
