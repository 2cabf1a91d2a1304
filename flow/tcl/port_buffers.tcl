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
source [file join [file dirname [info script]] port_buffer_sites.tcl]
if {[llength [port_buffer_moves {INPUT OUTPUT} 0]] == 0} {
  error "port_buffers.tcl: no port buffer found"
}
source [file join [file dirname [info script]] supplies.tcl]
