# Global routing: the platform's layer adjustment, and setup repair only

# The platform's layer adjustment (a quarter of every layer held back) stands. Holding back half of M2
# and a third of M3 as well, as the earlier passes did, sent long nets on detours (a net of 110 um took
# about 280 um of wire). On one tree, global routing without repair read -343 ps at the slow corner with those
# settings and -135 ps without them, for 6.5% less wire (runs/global_route_detours.rst).

# The flow's repair at global route covers setup only: with both corners loaded its hold view is wrong
# for the divided clocks (cts_post.tcl), and hold is repaired after this stage with the fast corner alone
# (hold_repair.tcl). Scan flops may be resized, as after the tree.
#
# Setup is repaired here to a margin of MPA_GRT_SETUP_MARGIN ps, which stands for the step from the global
# route's estimated parasitics to those extracted from the routed wires. On the closure pass bal3 the worst
# setup slack at the slow corner went from -5.3 ps at global route (1 endpoint) to -74.4 ps on the routed
# block (787 endpoints), a step of about 70 ps (runs/closure_pass.rst).
if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    unset_dont_use [get_lib_cells */SDFH*]
    orfs_repair_timing_helper -setup -setup_margin $::env(MPA_GRT_SETUP_MARGIN) {*}$args
  }
}
