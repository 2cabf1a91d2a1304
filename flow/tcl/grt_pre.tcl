# Global routing: room on M2 and M3, and hold repair capped as after the tree

# Detailed routing of the first pass left 45,164 markers after its first iteration, most of them on M2
# (eolKeepOut, shorts, spacing), where global routing had used 55.7% of the tracks. Less of M2 and M3
# goes to global routing, which moves wires up to the emptier layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Hold repair gets the same cap as after the tree, and reaching it (RSZ-0060) keeps the buffers. Scan flops
# may be resized, as after the tree.
if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    unset_dont_use [get_lib_cells */SDFH*]
    if {[catch {orfs_repair_timing_helper {*}$args -max_buffer_percent 2} message]} {
      puts "Timing repair stopped: $message"
    }
  }
}
