# Layout targets that sign-off does not measure: SLVT share, utilization, the M7 reservation
# Run in the flow's environment with LAYOUT_DB set to an .odb or .def.

set failures 0
set items 0

proc verdict {name ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures items
  if {$failures} {
    puts "LAYOUT REPORT FAIL: $failures of $items items"
    exit 1
  }
  puts "LAYOUT REPORT PASS"
  exit 0
}

proc square_microns {value} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($value) / $micron / $micron}]
}

# Design
if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  verdict database 0 "no database: set LAYOUT_DB to an .odb or .def"
  finish
}
set design $::env(LAYOUT_DB)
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
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "INFO database $design"

# Cells by class
set counted 0
set slvt 0
set slvt_area 0.0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [square_microns [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    incr counted
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}

# SLVT share
# Fill, decap and tap cells are left out, because the fill step takes every threshold voltage and the
# taps are LVT.
set slvt_limit 0.28
if {$counted} {
  set share [expr {double($slvt) / $counted}]
  verdict slvt_share [expr {$share <= $slvt_limit}] [format \
    "%.1f%% of standard cells (%d of %d, %.1f%% of their area), limit %.0f%%, fill, decap and tap cells left out" \
    [expr {100 * $share}] $slvt $counted [expr {100 * $slvt_area / $cell_area}] [expr {100 * $slvt_limit}]]
} else {
  verdict slvt_share 0 "no standard cells in the database"
}

# Utilization
# The floorplan sizes the core for the starting target. There is no limit on the final figure, so it is
# reported and not judged.
set core [$block getCoreArea]
set core_area [square_microns [expr {[$core dx] * [$core dy]}]]
if {$core_area > 0} {
  set used [expr {$cell_area + $tap_area + $macro_area}]
  puts [format "INFO utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f over a core of %.0f um2), starting target %.0f%%" \
    [expr {100 * $used / $core_area}] $cell_area $tap_area $macro_area $core_area \
    [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]
} else {
  verdict utilization 0 "the database has no core area"
}

# M7 reserved tracks
# The tracks are counted from the M7 track grid, never from the obstructions, so that a database without
# its obstructions (a final DEF) is still judged.
set top [$tech findLayer M7]
set top_level [$top getRoutingLevel]
set grid [$block findTrackGrid $top]
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set every $::env(M7_RESERVED_EVERY)
set half_width [expr {[$top getWidth] / 2}]
set reserved [expr {([llength $tracks] + $every - 1) / $every}]

# Reserved tracks closer than margin to a box on M7, as indices into the grid
proc reserved_hits {left right margin} {
  global tracks every
  set hits {}
  set index [lsearch -bisect -integer -sorted $tracks [expr {$right + $margin - 1}]]
  while {$index >= 0 && [lindex $tracks $index] > $left - $margin} {
    if {$index % $every == 0} {
      lappend hits $index
    }
    incr index -1
  }
  return $hits
}

# Metal boxes of a via by routing level, as offsets from the via's left edge
proc via_boxes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set bounds [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getRoutingLevel] [expr {[$box xMin] - [$bounds xMin]}] \
        [expr {[$box xMax] - [$bounds xMin]}]]
    }
    set via_cache($name) $boxes
  }
  return $via_cache($name)
}

# One metal box of a net: on a reserved track, or above M7
proc judge_box {net level left right} {
  global top_level half_width on_reserved above crossed_nets high_nets
  if {$level == $top_level} {
    set hits [reserved_hits $left $right $half_width]
    if {[llength $hits]} {
      incr on_reserved
      dict set crossed_nets [$net getName] [lindex $hits 0]
    }
  } elseif {$level > $top_level} {
    incr above
    dict set high_nets [$net getName] 1
  }
}

# A supply wire on M7 is on a reserved track when the track lies within half the bus wire and the layer's
# spacing of it, the spacing being that of the wider of the two wires. A table row applies from its own
# width up, as in the hand-off check of the abstract. findV55Spacing applies a row only above its width,
# hence the extra unit.
proc judge_supply {net box} {
  global top tracks half_width supply_wires supply_hits supply_examples
  if {[$box isVia] || [$box getTechLayer] ne $top} return
  incr supply_wires
  set governing [expr {max(min([$box getDX], [$box getDY]), [$top getWidth])}]
  set spacing [expr {max([$top getSpacing], [$top findV55Spacing [expr {$governing + 1}] 0])}]
  set hits [reserved_hits [$box xMin] [$box xMax] [expr {$half_width + $spacing}]]
  if {[llength $hits] && [incr supply_hits] <= 10} {
    lappend supply_examples [format "%s %.3f-%.3f um at the track at x %.3f um" [$net getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [lindex $tracks [lindex $hits 0]]]]
  }
}

proc judge_shape {net shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [via_boxes $via] {
      lassign $box level left right
      judge_box $net $level [expr {[$shape xMin] + $left}] [expr {[$shape xMin] + $right}]
    }
  } else {
    judge_box $net [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape xMax]
  }
}

set on_reserved 0
set above 0
set crossed_nets {}
set high_nets {}
set routed_nets 0
set supply_wires 0
set supply_hits 0
set supply_examples {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        judge_supply $net $box
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        judge_shape $net [$path_shape cget -shape]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      judge_shape $net $box
    }
  }
}

if {![llength $tracks]} {
  verdict m7_reserved_tracks 0 "no M7 track grid in the database"
} elseif {!$routed_nets} {
  verdict m7_reserved_tracks 0 "no routed signal nets in the database"
} else {
  set examples {}
  foreach {name index} [lrange $crossed_nets 0 9] {
    lappend examples [format "%s at x %.3f um" $name [expr {[lindex $tracks $index] / double([$block getDbUnitsPerMicron])}]]
  }
  verdict m7_reserved_tracks [expr {$on_reserved == 0}] \
    "$on_reserved wire and via shapes of [dict size $crossed_nets] signal nets on the $reserved reserved tracks\
      (one in $every of [llength $tracks]), limit 0[expr {[llength $examples] ? ": [join $examples {, }]" : ""}]"
}
if {$routed_nets} {
  verdict above_m7 [expr {$above == 0}] \
    "$above wire and via shapes of [dict size $high_nets] signal nets above M7, $routed_nets nets routed, limit 0"
} else {
  verdict above_m7 0 "no routed signal nets in the database"
}
if {![llength $tracks]} {
  verdict m7_supply_straps 0 "no M7 track grid in the database"
} elseif {!$supply_wires} {
  verdict m7_supply_straps 0 "no supply wires on M7 in the database"
} else {
  verdict m7_supply_straps [expr {$supply_hits == 0}] \
    "$supply_hits of $supply_wires supply wires on M7 within the bus wire and spacing of one of the $reserved\
      reserved tracks, limit 0[expr {$supply_hits ? ": [join $supply_examples {, }]" : ""}]"
}

finish
