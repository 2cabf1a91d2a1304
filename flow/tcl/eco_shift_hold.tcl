# Hold repair of the ECO in mode shift
#
# Reads the ECO's repaired database (5_1_eco.odb), repairs hold in mode shift, where the ports are timed
# against scan_clk with no minimum delay, and routes the changed nets again globally. Writes
# 5_1_eco_shift.odb. Parasitics are the extracted ones of the routed block the ECO started from
# (ECO_SOURCE's .spef), as in the session of mode func: the second round on c4 judged this session on
# global-route parasitics, which read the paths from fast_dsp_req_data into g_port[5].u_ingress.held_entry
# at least 6 ps better than extraction did, and its 5 ps margin left them at -0.96 ps at sign-off. Nets
# that the session of mode func made carry no parasitics here, which makes their hold figures
# pessimistic, not optimistic.
set eco_db $::env(RESULTS_DIR)/5_1_eco.odb
set eco_gates_open 1
source [file join [file dirname [info script]] eco_open.tcl]

# The port budgets count from the mean clock arrival, which shift.sdc measures on the built tree (with
# the extracted parasitics, read first); without this flag they would count from the ideal clock edge.
set source_spef "[file rootname $::env(ECO_SOURCE)].spef"
if {![file exists $source_spef]} {
  error "ECO input missing: $source_spef"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $source_spef
}
set ::clock_tree_built 1
read_sdc $::env(MPA_SHIFT_SDC)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "the ECO database carries no global route"
}
eco_snapshot
global_route -start_incremental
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
