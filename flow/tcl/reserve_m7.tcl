# M7 tracks reserved for the SoC's CPU-to-GPU buses

set block [ord::get_db_block]
set layer [[$block getTech] findLayer M7]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

# Every third vertical track, over the whole outline
set index 0
set reserved 0
foreach x [$grid getGridX] {
  if {$index % $::env(M7_RESERVED_EVERY) == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "M7 reservation: $reserved of $index tracks"
