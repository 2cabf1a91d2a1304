# Moves the buffers that buffer_ports put on the block's ports to the row site nearest their pins
#
# A port buffer is the only cell on its port's net and is named input<N> or output<N>; on an output, a
# buffer of another name that is the only cell on the port's net counts too. Each one whose port
# has the signal direction named in `directions` (INPUT, OUTPUT) and that lies more than `min_dbu` from the
# row site nearest its pin moves there, inside the core, PLACED; detailed placement legalizes it later.
# Clock, power and ground ports are left alone. Returns the names of the moved instances and prints the
# count, with how many came from more than 20 um away.
proc port_buffer_moves {directions min_dbu} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set far_dbu [expr {20 * [$block getDbUnitsPerMicron]}]
  set moved {}
  set far 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni $directions} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    # buffer_ports' own buffers, and on an output any other buffer that alone drives the port's net
    # (repair_design's, as on scan_out[0] of the first ECO on c4, 21.4 ps of wire to its pin)
    set own [expr {[string match {input[0-9]*} [$inst getName]] || [string match {output[0-9]*} [$inst getName]]}]
    set repair [expr {[$bterm getIoType] eq "OUTPUT" && [string match {BUF*} [[$inst getMaster] getName]]}]
    if {!$own && !$repair} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $px - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $py - $row_height / 2))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    lassign [$inst getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance <= $min_dbu} continue
    if {$distance > $far_dbu} {
      incr far
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
  puts "Port buffers moved to their pins ([join $directions {, }]): [llength $moved], of them $far from more than 20 um away"
  return $moved
}
