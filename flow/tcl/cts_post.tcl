# Delay buffers out, macro clock pins back on the register tree, then timing repair

# The builder's latency balancing put a chain of 19 delay buffers ahead of each divider gate, which made
# both divided clocks 450 ps later than clk_arb at the registers, and it cannot be switched off in this
# version. Its buffers are taken out and their loads moved to the buffer's input net.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Delay buffers removed: $removed"

# Repeaters on clock nets with loads far from their driver (clock_repeaters.tcl)
source [file join [file dirname [info script]] clock_repeaters.tcl]
mpa_clock_repeaters $::env(MPA_CLOCK_REPEATER_DISTANCE)

# Macro clock pins
# Each pin takes the leaf net, among those of its registers, whose driver is nearest to it.
set micron [$block getDbUnitsPerMicron]
set own_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm sinks
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e12
  foreach register $sinks {
    set leaf [[$register findITerm CLK] getNet]
    if {[info exists seen([$leaf getId])]} continue
    set seen([$leaf getId]) 1
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$span < $distance} {
      set distance $span
      set best $leaf
    }
  }
  array unset seen
  $iterm connect $best

  # A pin farther than MPA_MACRO_CLOCK_BUFFER_DISTANCE um from every leaf driver of its registers gets
  # a buffer of its own beside it, fed from the net ahead of the nearest leaf driver. On the first tree
  # queue 15's write clock hung on a clk_low leaf 70 um away, with 154 ps of wire delay and a 347 ps slew
  # at the pin (slow corner).
  if {$distance > $::env(MPA_MACRO_CLOCK_BUFFER_DISTANCE) * $micron} {
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set name [$leaf_driver getName]_[[$iterm getInst] getId]
    set net [mpa_clock_buffer [$leaf_driver getMaster] clkbuf_macro_$name $feed $pin_x $pin_y \
      clknet_macro_$name]
    $iterm disconnect
    $iterm connect $net
    incr own_buffers
  }
}
global_connect
puts "Macro clock pins on leaf nets: [llength $::macro_clock_pins], of them with a buffer of their own: $own_buffers"

# Port budgets count from the mean arrival at the registers, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(MPA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early leaf buffers delayed (clock_balance.tcl)
source [file join [file dirname [info script]] clock_balance.tcl]
foreach clock {clk_arb clk_port clk_low} {
  mpa_clock_balance $clock $::env(MPA_CLOCK_BALANCE_SPREAD) 16 BUFx2_ASAP7_75t_SL 4
}

# scan_mode buffering after the tree
# The buffer tree that place_repair.tcl builds on scan_mode is built before cts_pre.tcl copies each
# window's clock gate four times; the copies' test enables then hang on its nets wherever the copies were
# placed. On the routed closure pass bal3, sign-off read 0.629 ns of slew at those pins against 0.32 ns, and
# 197 slew misses in all at the slow corner. scan_mode is a constant in both modes, so no repair with the
# constraints loaded sees it: its case analysis is lifted while repair_design runs, and set again after.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]
puts "Slew and capacitance after the tree, scan_mode free:"
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports scan_mode]

# Clock trunk rule
# Nets that feed tree buffers and clock gates take double spacing on M4 to M7, so that their routed delay
# stays near the estimate (on the earlier routed block the window subtrees came out 50 to 90 ps later than
# the tree's estimate). They keep the layers' minimum width: the technology allows only the widths of its
# width tables (0.024, 0.12, ... um on M4 and M5; 0.032, 0.16, ... um on M6 and M7), so a doubled width is
# off the table, and the first detailed-route iteration with it left about 3,200 'Rect Only' markers and
# 2,000 more spacing markers on M4 and M5 (wide-metal spacing). Leaf nets keep the default rule, for pin
# access.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf || $loads == 0} continue
  $net setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "Clock trunk nets with double spacing: $trunk_nets"

# Scan flops may be resized from here on. The flow's list of unused cells bars SDF* so that synthesis
# maps no register to a scan cell, and that also held every scan flop at the smallest drive.
unset_dont_use [get_lib_cells */SDFH*]

repair_timing_helper -setup

# No hold repair here. With both corners loaded, the divided clocks take the slow corner's latency up to
# their divider at the fast corner too, and this view showed about 4,900 hold misses where the fast corner
# alone showed 259; the repair ran into its cap of 2% of the instances on misses that sign-off does not
# see. Hold is repaired after global routing, in a session of the fast corner alone (hold_repair.tcl).
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
