# Timing of one stage's database at one corner, in a session with only that corner loaded
#
# With both corners in one session, a divided clock takes the slow corner's latency up to its divider at
# the fast corner too, so the flow's own reports show hold misses that a one-corner reading does not. This
# script is run with CORNERS set to a single corner (make stage-timing). It reads the stage's database and
# the SDC that the flow wrote with it, propagates the clocks from the tree on, and estimates parasitics from
# the global route where the database has one, else from placement. The SDC leaves scan_en free, as the
# flow does, so the fast corner's hold list includes shift paths into SI inputs.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set stage $::env(REPORT_STAGE)
set timing_corner $::env(CORNERS)
if {[llength $timing_corner] != 1} {
  error "report_stage.tcl needs exactly one corner in CORNERS, got '$timing_corner'"
}
# STAGE_MODE shift reads mode shift's constraints (MPA_SHIFT_SDC) in place of the stage's SDC, which is
# mode func's; that needs the tree, and the parasitics are estimated before the constraints are read,
# since their port budgets count from the mean clock arrival measured then. Mode shift reads the clock
# gates' clock arcs without their condition, as sign-off does (liberty_gates_open.tcl).
set mode [expr {[info exists ::env(STAGE_MODE)] ? $::env(STAGE_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "report_stage.tcl: unknown STAGE_MODE '$mode'"
}
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] liberty_gates_open.tcl]
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$mode eq "func"} {
  read_sdc $::env(RESULTS_DIR)/$stage.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

set stage_number [scan $stage %d]
if {$mode eq "shift" && $stage_number < 4} {
  error "report_stage.tcl: mode shift needs the tree (stage 4 on)"
}
if {$stage_number >= 4 && $mode eq "func"} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} elseif {$stage_number >= 5} {
  error "report_stage.tcl: $stage has no global route to estimate parasitics from"
} else {
  # From the tree on, clock wires are estimated on M5 as the flow does (cts_pre.tcl), not with the
  # platform's default resistance, which is over twice that of M5.
  if {$stage_number >= 4} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics placement
}

if {$mode eq "shift"} {
  set ::clock_tree_built 1
  read_sdc $::env(MPA_SHIFT_SDC)
  set_propagated_clock [all_clocks]
}

# Mode func: setup at the slow corner, hold at the fast one. Mode shift: the check that STAGE_CHECK names
# (setup or hold) at the corner given, since its hold misses from the ports are worst at the slow corner.
if {$mode eq "shift"} {
  set check $::env(STAGE_CHECK)
  if {$check ni {setup hold}} {
    error "report_stage.tcl: unknown STAGE_CHECK '$check'"
  }
} else {
  set check [expr {$timing_corner eq "slow" ? "setup" : "hold"}]
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

set clocks [expr {$mode eq "func" ? {clk_arb clk_port clk_low hclk} : {scan_clk}}]
set tag [expr {$mode eq "func" ? "${stage}_$timing_corner" : "${stage}_shift_${timing_corner}_$check"}]
set report_name $::env(REPORTS_DIR)/stage_timing_$tag.rpt
set report [open $report_name w]
puts $report "Stage $stage, mode $mode, $check at the $timing_corner corner alone, parasitics from $parasitics\n"
puts $report [format "%-10s %10s %12s %10s" group "WNS (ps)" "TNS (ns)" failing]
foreach clock $clocks {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  set line [format "%-10s %10.1f %12.3f %10d" $clock $worst [expr {$total / 1000}] $count]
  puts $report $line
  puts "Stage timing: $stage $mode $timing_corner $check $line"
}

foreach clock $clocks {
  puts $report "\n$clock"
  foreach path [find_timing_paths -path_delay $delay -path_group $clock -sort_by_slack \
    -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    puts $report [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Slew and capacitance misses at this corner, with scan_mode's case analysis lifted as in the repairs,
# since scan_mode is a constant in both modes and would otherwise not be checked
unset_case_analysis [get_ports scan_mode]
puts [format "Stage timing: %s %s %s slew misses %d, capacitance misses %d (scan_mode free)" $stage $mode $timing_corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/stage_electrical_$tag.rpt
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]

report_checks -path_delay $delay -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/stage_paths_$tag.rpt
report_clock_skew -[expr {$check eq "setup" ? "setup" : "hold"}] \
  > $::env(REPORTS_DIR)/stage_skew_$tag.rpt
puts "Stage timing reports: $report_name"
