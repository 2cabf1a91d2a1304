# Placed timing by clock, with the worst paths

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set clocks {clk_arb clk_port clk_low hclk}
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
puts $report "Placed timing, ideal clocks, setup at the slow corner\n"
puts $report [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]

foreach clock $clocks {
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -corner slow] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  set line [format "%-10s %10.3f %12.3f %10d" $clock [expr {$worst / 1000}] [expr {$total / 1000}] $count]
  puts $report $line
  puts "Placed timing: $line"
}

# Start and end points of the worst paths
foreach clock $clocks {
  puts $report "\n$clock"
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -slack_max 0 -corner slow] {
    puts $report [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Worst paths in full
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths.rpt
puts "Placed timing reports in $::env(REPORTS_DIR)"
