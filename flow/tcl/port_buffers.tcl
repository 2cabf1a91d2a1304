# Port buffers at their pins, after global placement
#
# buffer_ports puts a buffer behind every input and ahead of every output before global placement, and the
# placer then puts it where the wire length is least, which for a two-pin net may be anywhere between the
# pin and the logic. On the global route of variant bal3, 34 output buffers sat more than 20 um from their
# ports (up to 143 um, scan_out[3]), each BUFx2 driving the whole wire to its pin. The block's timing
# model then lumps that wire into the output arc, where an integrator expects the buffer at the pin
# (three of 18 sampled Liberty arcs were off by 11 to 22 ps). Each buffer that buffer_ports made (the
# only cell on its port's net) moves to the row site nearest its pin, inside the core; detailed placement
# legalizes it, and the flow's repair after placement buffers the longer net behind it where its slew
# or capacitance calls for it. Clock ports, whose buffers the tree builder handles, are left alone.
# MPA_PORT_BUFFERS_AT_PINS = 1 turns it on; otherwise the hook only connects supplies.
if {![info exists ::env(MPA_PORT_BUFFERS_AT_PINS)] || $::env(MPA_PORT_BUFFERS_AT_PINS) != 1} {
  puts "Port buffers left where global placement put them"
  source [file join [file dirname [info script]] supplies.tcl]
  return
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $px - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $py - $row_height / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  lassign [$inst getLocation] ox oy
  if {abs($ox - $x) + abs($oy - $y) > 20000} {
    incr far
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Port buffers moved to their pins: $moved, of them $far from more than 20 um away"
if {$moved == 0} {
  error "port_buffers.tcl: no port buffer found"
}
source [file join [file dirname [info script]] supplies.tcl]
