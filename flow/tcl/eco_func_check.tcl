# Mode func read again after the ECO's hold repair in mode shift
#
# Reads 5_1_eco_shift.odb with mode func's constraints and parasitics from the global routes, and reports
# setup and hold as eco_report does, with the endpoints of the guard list whose slack fell by more than
# 5 ps. Those got no hold repair in the shift session, so a fall on one of them means a repair elsewhere
# on its paths spent func slack.
set eco_db $::env(RESULTS_DIR)/5_1_eco_shift.odb
source [file join [file dirname [info script]] eco_open.tcl]

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(MPA_SDC)
set_propagated_clock [all_clocks]
eco_report "func, after the shift session"

set listed 0
set fallen 0
foreach entry [eco_read_func_guard $::env(RESULTS_DIR)/eco_func_guard.txt] {
  lassign $entry name before
  incr listed
  set pin [eco_find_endpoint $name]
  if {$pin eq "" || $pin eq "NULL"} {
    puts "ECO func guard: endpoint $name is gone"
    incr fallen
    continue
  }
  set now [get_property $pin slack_max]
  if {[string is double -strict $now] && $now < $before - 5} {
    puts [format "ECO func guard: %s from %.1f to %.1f ps" $name $before $now]
    incr fallen
  }
}
puts "ECO func guard: $listed endpoints listed, $fallen lost more than 5 ps of setup slack"
