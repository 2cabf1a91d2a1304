# Timing and electrical ECO on the routed block
#
# Reads the final database of the main variant (ECO_SOURCE, an .odb with its .spef beside it) with the
# parasitics that the flow extracted from its wires, and repairs slew, capacitance, setup and hold there.
# The nets that the repair changed lose their wires and are routed again globally. Writes 5_1_eco.odb of
# its own flow variant, which route_resume.tcl then routes in detail (make eco).
#
# Settings: ECO_SOURCE (database), ECO_OUTPUT_BUFFERS_AT_PINS and ECO_OUTPUT_BUFFER_MIN_UM (output port
# buffers moved to their pins, below), ECO_SLEW_MARGIN (percent, for repair_design), ECO_SETUP_ITERATIONS
# (passed to the setup repair as -max_iterations), ECO_HOLD_BUFFER_PERCENT (cap on the hold buffers), ECO_STOP_AFTER_REPAIR (1: report and stop before
# routing, for a trial), MPA_ECO_FUNC_GUARD_PS (setup slack below which an endpoint is kept from the hold
# repair of mode shift, 60 ps unless set).
set source_spef "[file rootname $::env(ECO_SOURCE)].spef"
if {![file exists $source_spef]} {
  error "ECO input missing: $source_spef"
}
set eco_db $::env(ECO_SOURCE)
source [file join [file dirname [info script]] eco_open.tcl]

# One set of extraction rules serves both corners. The parasitics are read ahead of the constraints,
# whose port budgets count from the mean clock arrival measured when they are read.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $source_spef
}

# Constraints with the tree built. scan_en stays free, as in the flow, so that shift paths into scan
# inputs get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(MPA_SDC)
set_propagated_clock [all_clocks]

eco_report before

if {![grt::have_routes]} {
  error "the source database carries no global route"
}

eco_snapshot
remove_fillers
global_route -start_incremental

# Output port buffers far from their pins (ECO_OUTPUT_BUFFERS_AT_PINS = 1): buffer_ports put a buffer ahead
# of each output before global placement, and the placer left some of them up to 143 um from their pins
# (c4's global route), each BUFx2 then driving the whole wire to its pin. The block's timing model lumps
# that wire into the output arc, where an integrator expects the buffer at the pin (make handoff-check).
# Each output buffer more than ECO_OUTPUT_BUFFER_MIN_UM (10 um unless set) from the row site nearest its
# pin moves there, and the repairs below see its nets. Their parasitics stay those read from the routed
# block until the nets are routed again, as for the repairs' own new nets, so the ECO's sign-off run is
# what judges the moved paths. Input buffers stay: moved to their pins at placement (variant c4pb), they
# cost setup at ch0_cmd_ready and slew on scan_mode.
set ::eco_free {}
if {[info exists ::env(ECO_OUTPUT_BUFFERS_AT_PINS)] && $::env(ECO_OUTPUT_BUFFERS_AT_PINS) == 1} {
  source [file join [file dirname [info script]] port_buffer_sites.tcl]
  set min_um [expr {[info exists ::env(ECO_OUTPUT_BUFFER_MIN_UM)] ? $::env(ECO_OUTPUT_BUFFER_MIN_UM) : 10}]
  set ::eco_free [port_buffer_moves OUTPUT [expr {round($min_um * [[ord::get_db_block] getDbUnitsPerMicron])}]]
  puts "ECO output buffers moved: [llength $::eco_free]"
}

# scan_mode drives the root muxes' selects, the clock gates' test enables and the reset bypasses. It is
# a constant in both modes, so the flow's repairs saw no slew on it (1.42 ns at sign-off). Its case
# analysis is lifted while repair_design buffers it, and the constraints are read again afterwards.
# The repair after the tree left scan_mode within its limit at global route, and c4's routed wires took
# it to 0.383 ns against 0.32 at the root mux select: the new buffers' nets are judged on estimates until
# they are routed, so the repair keeps a slew margin (ECO_SLEW_MARGIN percent, 10 unless set).
unset_case_analysis [get_ports scan_mode]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
log_cmd repair_design -slew_margin $slew_margin -verbose
read_sdc $::env(MPA_SDC)
set_propagated_clock [all_clocks]
eco_report "after repair_design"

# What repair_design left over the slew limit on the extracted parasitics: its drivers one size stronger
eco_upsize_slew_drivers
eco_report "after the slew drivers"

# Scan flops may be resized, as after the tree.
unset_dont_use [get_lib_cells */SDFH*]
set setup_iterations [expr {[info exists ::env(ECO_SETUP_ITERATIONS)] ? $::env(ECO_SETUP_ITERATIONS) : 600}]
log_cmd repair_timing -setup -setup_margin 0 -max_iterations $setup_iterations -verbose
eco_report "after setup repair"

set hold_percent [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 1}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent -verbose} message]} {
  puts "ECO hold repair stopped: $message"
}
eco_report "after hold repair"

if {[info exists ::env(ECO_STOP_AFTER_REPAIR)] && $::env(ECO_STOP_AFTER_REPAIR)} {
  puts "ECO stopped after repair, as asked"
  exit 0
}

eco_legalize
global_route -end_incremental
eco_report "after legalization"

# Endpoints with little setup slack in this mode, which the hold repair of mode shift leaves alone
# (MPA_ECO_FUNC_GUARD_PS, 60 ps unless set: about 5% of the period of clk_arb)
estimate_parasitics -global_routing
set guard_ps [expr {[info exists ::env(MPA_ECO_FUNC_GUARD_PS)] ? $::env(MPA_ECO_FUNC_GUARD_PS) : 60}]
eco_write_func_guard $::env(RESULTS_DIR)/eco_func_guard.txt $guard_ps
orfs_write_db $::env(RESULTS_DIR)/5_1_eco.odb
