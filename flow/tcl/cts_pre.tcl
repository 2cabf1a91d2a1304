# Clock tree settings, and the queue macros taken off their clock nets

# The tree is routed on M4 and above, so estimate its wires on M5 and not with the platform's default.
set_wire_rc -clock -layer M5

# The tree builder puts the clock gates and divider gates on a tree of their own, built like a macro tree:
# with its default clusters of four gates within 56 um, the 66 gates of clk_arb made 17 clusters and a tree
# of one level whose level-1 buffers each drove nine leaf buffers over 60 x 85 um, and global routing gave
# those nets up to 109 ps of wire delay at the fast corner. MPA_CTS_MACRO_CLUSTER sets the size and diameter
# (um) of those clusters.
if {[info exists ::env(MPA_CTS_MACRO_CLUSTER)] && $::env(MPA_CTS_MACRO_CLUSTER) ne ""} {
  lassign $::env(MPA_CTS_MACRO_CLUSTER) size diameter
  set_cts_config -macro_clustering_size $size -macro_clustering_max_diameter $diameter
}

# Clock cells
# The RTL's root muxes and clock gates are RVT cells of the smallest drive. Ahead of the tree they become
# LVT cells of the same function, and the gates four times as strong, since on the first tree the divider
# gate alone took 82 ps at the slow corner with a 103 ps slew behind it.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  } elseif {$master eq "AO22x2_ASAP7_75t_R" && [string match *_mux.u_cell [$inst getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  }
}

# Clock input buffer
# The root mux sits at the centre of its sinks, 83 um from the clk_arb pin on the south edge. On the global
# route of variant bal3 the port net (16.3 fF) took 41.6 ps behind the port's driving cell and reached the
# mux with a 73 ps slew, and the mux took 46.2 ps: 87.9 ps that clk_arb and both divided clocks share, with
# clk_arb's insertion at 364.1 ps against 350. With MPA_CLOCK_INPUT_BUFFER = 1 a tree buffer at the pin
# drives that wire, so that the port sees one input and the mux a sharp edge; it joins no tree and is
# legalized with the tree's cells. It is off by default: on its first tree (variant pb, with the port
# buffers at their pins too) the clk_arb sinks came out at 430.7 to 489.5 ps after the balance, against
# 321.2 to 373.4 ps without both, because the root mux stayed at the west edge (see below).
if {[info exists ::env(MPA_CLOCK_INPUT_BUFFER)] && $::env(MPA_CLOCK_INPUT_BUFFER) == 1} {
  set port [$block findBTerm clk_arb]
  set port_net [$port getNet]
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_port_clk_arb]
  set input_net [odb::dbNet_create $block clk_arb_port]
  $input_net setSigType CLOCK
  $port connect $input_net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], $x))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {max([$core yMin], min([$core yMax] - [$site getHeight], [$pin_box yMin]))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  puts "Clock input buffer clkbuf_port_clk_arb at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  # Global placement leaves the root mux at the west edge beside the scan ports, since its output net is
  # too large for the placer to weigh. Without the input buffer the tree builder moved it to the tree's
  # root; with the buffer it stayed there, and the wire from it to the root made the first tree of pb about
  # 110 ps later. The mux therefore goes to the mean of its sinks here; on pb's placement that gave sinks
  # at 365.3 to 424.3 ps after the balance, still about 50 ps later than without the buffer (pb2).
  set mux [$block findInst u_clocks.u_arb_mux.u_cell]
  set root_net [[$mux findITerm Y] getNet]
  set mux_sum_x 0
  set mux_sum_y 0
  set mux_sinks 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] eq $mux} continue
    lassign [[$iterm getInst] getLocation] sx sy
    incr mux_sum_x $sx
    incr mux_sum_y $sy
    incr mux_sinks
  }
  set mx [expr {[$core xMin] + (($mux_sum_x / $mux_sinks - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set my [expr {[$core yMin] + (($mux_sum_y / $mux_sinks - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  $mux setLocation $mx $my
  puts "Root mux at the centre of its $mux_sinks sinks: ([expr {$mx / 1000.0}], [expr {$my / 1000.0}]) um"
}

# The tree builder would put the 32 macro clock pins on a macro tree of their own and clock them well
# apart from the flops beside them. Each pin leaves its net here, with the registers of that net, and
# joins the nearest leaf of their tree once the tree stands.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {![info exists registers([$net getName])]} {
      set registers([$net getName]) {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [string match {*DF*} [[[$sink getInst] getMaster] getName]]} {
          lappend registers([$net getName]) [$sink getInst]
        }
      }
    }
    if {![llength $registers([$net getName])]} {
      error "no register on [$net getName] beside [$inst getName]/$pin"
    }
    lappend ::macro_clock_pins [list $iterm $registers([$net getName])]
    $iterm disconnect
  }
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"

# Window clock gates split by location
# Each window's registers lie across most of the core's width, so the tree behind its one clock gate spans
# the core: on the tree of the current flow the window registers were clocked 332 to 432 ps after the
# clock pin at the slow corner, against 312 to 391 ps for the queue registers. With MPA_WINDOW_GATE_CLONES
# above 1, the registers of each window gate are split into that many groups by location (k-means on
# their positions, seeded along x), and each further group gets a copy of the gate, with the same clock,
# enable and test-enable nets, placed at the group's centre.
if {[info exists ::env(MPA_WINDOW_GATE_CLONES)] && $::env(MPA_WINDOW_GATE_CLONES) > 1} {
  set groups $::env(MPA_WINDOW_GATE_CLONES)
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match {g_window*u_clock_gate.u_cell} [$gate getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getInst] eq $gate} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]
    set count [llength $sinks]
    # seeds at the centres of equal slices along x
    set centres {}
    for {set k 0} {$k < $groups} {incr k} {
      set seed [lindex $sinks [expr {int(($k + 0.5) * $count / $groups)}]]
      lappend centres [list [lindex $seed 1] [lindex $seed 2]]
    }
    for {set round 0} {$round < 20} {incr round} {
      for {set k 0} {$k < $groups} {incr k} {
        set sum_x($k) 0.0
        set sum_y($k) 0.0
        set members($k) {}
      }
      foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        set distance 1e18
        for {set k 0} {$k < $groups} {incr k} {
          lassign [lindex $centres $k] cx cy
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$d < $distance} {
            set distance $d
            set best $k
          }
        }
        set sum_x($best) [expr {$sum_x($best) + $x}]
        set sum_y($best) [expr {$sum_y($best) + $y}]
        lappend members($best) $iterm
      }
      set centres {}
      for {set k 0} {$k < $groups} {incr k} {
        set n [llength $members($k)]
        if {$n == 0} {
          error "window gate [$gate getName]: group $k is empty"
        }
        lappend centres [list [expr {int($sum_x($k) / $n)}] [expr {int($sum_y($k) / $n)}]]
      }
    }
    # the first group stays on the gate, which moves to its centre
    lassign [lindex $centres 0] cx cy
    $gate setLocation $cx $cy
    for {set k 1} {$k < $groups} {incr k} {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$k]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gclk getName]_$k]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $members($k) {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [lindex $centres $k] cx cy
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  global_connect
  puts "Window clock gates copied: $clones"
}
