# Detailed routing, resumed from a database with wires
#
# The source is the capped route (5_2_route_capped.odb) or the ECO's database (ROUTE_SOURCE). The router
# keeps the wires it finds, routes what has none and repairs markers, with the flow's arguments and a cap
# only if ROUTE_RESUME_END_ITERATION is set. It writes 5_2_route.odb, from which the flow's fill and
# finish steps go on. ROUTE_DESTROY_PINS names a list of pins (INST/PIN, one a line) whose nets lose their
# wires first: scripts/eco_route_retry.py fills it with the pins of an earlier attempt's DRT-1231 stop.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "5_2_route_capped.odb"}] 5_1_grt.sdc

if {![grt::have_routes]} {
  error "the source database carries no global route"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(ROUTE_DESTROY_PINS)]} {
  if {![file exists $::env(ROUTE_DESTROY_PINS)]} {
    error "pin list missing: $::env(ROUTE_DESTROY_PINS)"
  }
  set handle [open $::env(ROUTE_DESTROY_PINS) r]
  set destroyed 0
  set block [ord::get_db_block]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set iterm [$block findITerm $line]
    if {$iterm eq "NULL"} {
      error "pin of the list not in the design: $line"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pin of the list has no net: $line"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    puts "Route resume: net [$net getName] of pin $line loses its wires"
  }
  close $handle
  puts "Route resume: $destroyed nets lost their wires"
}

set arguments {}
if {[info exists ::env(ROUTE_RESUME_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(ROUTE_RESUME_END_ITERATION)
}
log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 \
  -drc_report_iter_step 5 {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
