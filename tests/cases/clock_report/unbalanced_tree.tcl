# expect: skew/clk_arb/fast
# A built tree with ten extra buffers in front of one leaf net of clk_arb, which makes its registers late
# by well over the skew limit at every corner. Writes CASE_OUTPUT from CASE_SOURCE (4_cts.odb or later).

source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CASE_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# A register on clk_arb itself, not on a divided clock
set divided {}
foreach clock {clk_port clk_low} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
}
set registers {}
foreach pin [all_registers -clock [get_clocks clk_arb] -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}
set chosen ""
foreach name [lsort [dict keys $registers]] {
  if {![dict exists $divided $name]} {
    set chosen $name
    break
  }
}
if {$chosen eq ""} {
  error "no register on clk_arb alone"
}

# The leaf net of that register, and its driver
set leaf [[sta::sta_to_db_pin [dict get $registers $chosen]] getNet]
set driver [$leaf getFirstOutput]
if {$driver eq "NULL"} {
  error "the clock net [$leaf getName] has no driver"
}
set sinks [expr {[llength [$leaf getITerms]] - 1}]

# Ten buffers between the driver and the leaf net, placed on the driver
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [[$driver getInst] getLocation] x y
set previous [odb::dbNet_create $block unbalanced_tree_0]
$previous setSigType CLOCK
$driver disconnect
$driver connect $previous
for {set index 1} {$index <= 10} {incr index} {
  set buffer [odb::dbInst_create $block $master unbalanced_tree_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  if {$index < 10} {
    set next [odb::dbNet_create $block unbalanced_tree_$index]
    $next setSigType CLOCK
  } else {
    set next $leaf
  }
  [$buffer findITerm Y] connect $next
  set previous $next
}

write_db $::env(CASE_OUTPUT)
puts "Unbalanced tree: ten buffers in front of [$leaf getName] ($sinks sinks, among them $chosen), written to $::env(CASE_OUTPUT)"
