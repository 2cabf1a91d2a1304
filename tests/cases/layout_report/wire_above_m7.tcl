# expect: above_m7
# A routed block with one signal net given an M8 run across its own extent, as a route with M8 allowed
# would lay it. Writes CASE_OUTPUT from the routed CASE_SOURCE.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]
set tracks [[$block findTrackGrid $layer] getGridY]

# The first routed signal net that spans more than four microns
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set left {}
  set right {}
  set middle {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend left [$shape xMin]
      lappend right [$shape xMax]
      lappend middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
  set left [tcl::mathfunc::min {*}$left]
  set right [tcl::mathfunc::max {*}$right]
  if {$right - $left > 4 * [$block getDbUnitsPerMicron]} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "no routed signal net longer than four microns in $::env(CASE_SOURCE)"
}

# One M8 run across it, on the track nearest its first shape
set index [lsearch -bisect -integer -sorted $tracks [lindex $middle 0]]
set y [lindex $tracks [expr {max(0, $index)}]]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $left $y
$encoder addPoint $right $y
$encoder end

write_db $::env(CASE_OUTPUT)
puts "Wire above M7: [$chosen getName] on M8, written to $::env(CASE_OUTPUT)"
