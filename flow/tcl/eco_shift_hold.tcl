# Hold repair of the ECO in mode shift
#
# Reads the ECO's repaired database (5_1_eco.odb), repairs hold in mode shift, where the ports are timed
# against scan_clk with no minimum delay, and routes the changed nets again globally. Writes
# 5_1_eco_shift.odb. Parasitics come from the global routes, since the extracted ones no longer match
# the nets that the ECO changed.
set eco_db $::env(RESULTS_DIR)/5_1_eco.odb
set eco_gates_open 1
source [file join [file dirname [info script]] eco_open.tcl]

# The port budgets count from the mean clock arrival, which shift.sdc measures on the built tree (with
# the global routes' parasitics); without this flag they would count from the ideal clock edge.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(MPA_SHIFT_SDC)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the ECO database carries no global route"
}
eco_snapshot
global_route -start_incremental
estimate_parasitics -global_routing
eco_report "shift, before"

# Endpoints with little setup slack in mode func (eco_func_guard.txt, from the session of mode func) get
# no hold repair here, so that it spends no func slack; make eco-route reads mode func again after it.
eco_apply_func_guard $::env(RESULTS_DIR)/eco_func_guard.txt
unset_dont_use [get_lib_cells */SDFH*]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
  puts "ECO hold repair stopped: $message"
}
eco_report "shift, after hold repair"

eco_legalize
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_shift.odb
