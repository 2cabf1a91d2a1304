# expect: m7_reserved_tracks
# A routed block with one signal net given a second M7 run on a reserved track beside its own, as a router
# that ignored the reservation would lay it. Writes CASE_OUTPUT from the routed CASE_SOURCE.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set top [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $top] getGridX]
set every $::env(M7_RESERVED_EVERY)

# The first signal net with a vertical M7 segment
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {$chosen eq "" && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $top && [$shape getDY] > [$shape getDX]} {
        set chosen [list $net [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
        break
      }
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  error "no signal net with a vertical M7 segment in $::env(CASE_SOURCE)"
}
lassign $chosen net x bottom top_edge

# The reserved track at or left of that run
set index [lsearch -bisect -integer -sorted $tracks $x]
set index [expr {max(0, $index - $index % $every)}]
set reserved [lindex $tracks $index]

# Same run, moved onto that track and added to the net's wire
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $top ROUTED
$encoder addPoint $reserved $bottom
$encoder addPoint $reserved $top_edge
$encoder end

write_db $::env(CASE_OUTPUT)
puts [format "Reserved track wire: %s on M7 at x %.3f um, written to %s" [$net getName] \
  [expr {$reserved / double([$block getDbUnitsPerMicron])}] $::env(CASE_OUTPUT)]
