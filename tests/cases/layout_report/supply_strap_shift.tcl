# expect: m7_supply_straps
# Every M7 supply strap moved one track to the left, as the power grid lays them with its M7 offset taken
# from the first track instead of the second. Writes CASE_OUTPUT from CASE_SOURCE (floorplan or later).

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set top [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $top] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# M7 straps of VDD and VSS
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top} {
        lappend straps [list $swire $box]
      }
    }
  }
}
if {![llength $straps]} {
  error "no supply strap on M7 in $::env(CASE_SOURCE)"
}

# Each one rebuilt a track to the left
foreach strap $straps {
  lassign $strap swire box
  odb::dbSBox_create $swire $top [expr {[$box xMin] - $pitch}] [$box yMin] [expr {[$box xMax] - $pitch}] \
    [$box yMax] [$box getWireShapeType]
  odb::dbSBox_destroy $box
}

write_db $::env(CASE_OUTPUT)
puts [format "Supply strap shift: %d M7 straps moved %.3f um to the left, written to %s" [llength $straps] \
  [expr {$pitch / double([$block getDbUnitsPerMicron])}] $::env(CASE_OUTPUT)]
