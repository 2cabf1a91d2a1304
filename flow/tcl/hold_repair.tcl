# Hold repair on the global-routed block, in two sessions (make grt runs both)
#
# With both corners loaded, a divided clock takes the slow corner's latency up to its divider at the fast
# corner as well, so the flow's two-corner view shows hold misses on clk_port and clk_low captures that
# sign-off, one corner at a time, does not see, and hides some on their launches. With the fast corner
# alone, the repair cannot see setup at the slow corner: on the main variant's tree it put hold buffers on
# clk_arb paths that then missed setup at the slow corner by up to 60 ps. Hence:
#
#   MPA_HOLD_PHASE = same    both corners loaded. Paths that start or end at a divided clock are taken out
#                            of the hold check for this session, and hold is repaired on the rest, with
#                            setup at the slow corner guarded by the repair.
#   MPA_HOLD_PHASE = divided the fast corner alone (CORNERS=fast). Only paths that start or end at a divided
#                            clock are checked for hold, and repaired.
#   MPA_HOLD_PHASE = shift   mode shift (MPA_SHIFT_SDC), both corners loaded. Every port is timed against
#                            scan_clk there, and on the routed closure pass bal3 hold from the scan_in ports
#                            missed by up to 71.4 ps at the slow corner, output hold at ahb_hresp by 27.4 ps
#                            at the fast one. The endpoints that the same-domain session listed with less
#                            than MPA_SHIFT_FUNC_GUARD ps of setup slack in mode func get no hold repair
#                            here (grt_func_guard.txt), so that this mode spends none of mode func's slack.
#
# The same-domain session repairs hold with the setup margin of the repair at global route
# (MPA_GRT_SETUP_MARGIN), so that its buffers do not spend the margin kept for the step to extracted
# parasitics.
#
# The tree and global-route stages repair setup only. Each session reads MPA_HOLD_SOURCE and writes
# MPA_HOLD_OUTPUT in the results folder, and routes the changed nets again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set phase $::env(MPA_HOLD_PHASE)
# mode shift reads the clock gates' clock arcs without their condition, as sign-off does
if {$phase eq "shift"} {
  source [file join [file dirname [info script]] liberty_gates_open.tcl]
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if {$phase eq "same" && $::env(CORNERS) ne "slow fast"} {
  error "hold_repair.tcl: phase same needs CORNERS='slow fast', got '$::env(CORNERS)'"
} elseif {$phase eq "divided" && $::env(CORNERS) ne "fast"} {
  error "hold_repair.tcl: phase divided needs CORNERS='fast', got '$::env(CORNERS)'"
} elseif {$phase eq "shift" && $::env(CORNERS) ne "slow fast"} {
  error "hold_repair.tcl: phase shift needs CORNERS='slow fast', got '$::env(CORNERS)'"
} elseif {$phase ni {same divided shift}} {
  error "hold_repair.tcl: unknown MPA_HOLD_PHASE '$phase'"
}
read_db $::env(RESULTS_DIR)/$::env(MPA_HOLD_SOURCE)
# This session reads the database itself, so it sets the flow's dont-use list as the flow's own steps do
# (without it c4's hold sessions put in 43 HB4xp67)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_nets.tcl]
if {$phase eq "shift"} {
  # The port budgets count from the mean clock arrival, which shift.sdc measures on the built tree, with
  # the global route's parasitics.
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(MPA_SHIFT_SDC)
} else {
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "hold_repair.tcl: $::env(MPA_HOLD_SOURCE) has no global route"
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells */SDFH*]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# This session's share of the hold checks. The exceptions live only in this session: the database keeps
# no SDC, and 5_1_grt.sdc is not rewritten.
if {$phase eq "same"} {
  set divided [get_clocks {clk_port clk_low}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
} elseif {$phase eq "divided"} {
  set undivided [get_clocks {clk_arb hclk}]
  set_false_path -hold -from $undivided -to $undivided
} else {
  eco_apply_func_guard $::env(RESULTS_DIR)/grt_func_guard.txt
}

estimate_parasitics -global_routing
puts "Hold before repair, phase $phase:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

global_route -start_incremental
# The cap (MPA_HOLD_BUFFER_PERCENT of the instances) guards against a repair that buys many buffers for
# little, as on the macro write inputs before their multicycle; reaching it (RSZ-0060) keeps the buffers.
set cap $::env(MPA_HOLD_BUFFER_PERCENT)
set setup_margin [expr {$phase eq "same" ? $::env(MPA_GRT_SETUP_MARGIN) : 0}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin \
    -max_buffer_percent $cap -verbose} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_$phase.rpt

estimate_parasitics -global_routing
puts "Hold after repair, phase $phase:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# The func guard for the session of mode shift: endpoints with little setup slack at the slow corner
if {$phase eq "same"} {
  eco_write_func_guard $::env(RESULTS_DIR)/grt_func_guard.txt $::env(MPA_SHIFT_FUNC_GUARD)
}

write_db $::env(RESULTS_DIR)/$::env(MPA_HOLD_OUTPUT)
puts "Hold repair written: $::env(MPA_HOLD_OUTPUT)"
