# Queue macros: two rows of four face-to-face pairs

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Queue q holds port q/2, class q%2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_queue\\?\[(\d+)\\?\]\.} [$inst getName] -> queue]} {
    set macro($queue) $inst
  }
}
if {[array size macro] != 16} {
  error "found [array size macro] queue macros, expected 16"
}
set master [$macro(0) getMaster]
set macro_width [expr {double([$master getWidth]) / $micron}]
set macro_height [expr {double([$master getHeight]) / $micron}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# Pair columns
# The outer macros sit flush with the core edge and neighbouring pairs abut back to back, so that every
# row beside a macro is either absent or as wide as a pin channel, and gets its taps.
set channel [expr {($core_right - $core_left - 8 * $macro_width) / 4}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $::env(PAIR_CHANNEL_MIN)} {
  error [format "pin channel %.2f um is under %s um" $channel $::env(PAIR_CHANNEL_MIN)]
}
set pair_pitch [expr {2 * $macro_width + $channel}]

# Row heights
# The band under each row holds that row's windows, and the south band also the arbiters, shadows,
# check unit and in-flight tables, so it gets half of the height left by the macros.
set free [expr {$core_top - $core_bottom - 2 * $macro_height}]
set lower_y [expr {$core_bottom + round(0.5 * $free / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $macro_height + round(0.3 * $free / $row_height) * $row_height}]

# Ports by pair, west to east: fast pairs in the order of their north pins, low-rate pairs at the
# west end of the lower row
set rows [list $upper_y {0 1 2 3} $lower_y {6 7 4 5}]

foreach {y ports} $rows {
  foreach port $ports pair {0 1 2 3} {
    set x [expr {$core_left + $pair * $pair_pitch}]
    place_macro -macro_name [$macro([expr {2 * $port}]) getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$macro([expr {2 * $port + 1}]) getName] \
      -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
  }
}

# Pin-side keep-outs
# Soft blockages keep global placement off the strip beside each pin edge, and leave it to the
# legalizer for the hold buffers that the macro inputs will need later.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set keepout [expr {round($::env(MACRO_PIN_KEEPOUT) * $micron)}]
foreach queue [array names macro] {
  set box [$macro($queue) getBBox]
  if {[$macro($queue) getOrient] eq "MY"} {
    set left [expr {[$box xMax] + $halo}]
  } else {
    set left [expr {[$box xMin] - $halo - $keepout}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] [expr {$left + $keepout}] [$box yMax]]
  $blockage setSoft
}

foreach queue [lsort -integer [array names macro]] {
  set box [$macro($queue) getBBox]
  puts [format "Macro queue %2d: %-3s at %.3f %.3f" $queue [$macro($queue) getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
