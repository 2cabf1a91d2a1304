# Clock tree settings, and the queue macros taken off their clock nets

# The tree is routed on M4 and above, so estimate its wires on M5 and not with the platform's default.
set_wire_rc -clock -layer M5

# The tree builder would put the 32 macro clock pins on a macro tree of their own and clock them well
# apart from the flops beside them. Each pin leaves its net here, with the registers of that net, and
# joins the nearest leaf of their tree once the tree stands.
set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {![info exists registers([$net getName])]} {
      set registers([$net getName]) {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [string match {*DF*} [[[$sink getInst] getMaster] getName]]} {
          lappend registers([$net getName]) [$sink getInst]
        }
      }
    }
    if {![llength $registers([$net getName])]} {
      error "no register on [$net getName] beside [$inst getName]/$pin"
    }
    lappend ::macro_clock_pins [list $iterm $registers([$net getName])]
    $iterm disconnect
  }
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"
