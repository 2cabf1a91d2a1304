# Clock tree settings, and the queue macros taken off their clock nets

# The tree is routed on M4 and above, so estimate its wires on M5 and not with the platform's default.
set_wire_rc -clock -layer M5

# Clock cells
# The RTL's root muxes and clock gates are RVT cells of the smallest drive. Ahead of the tree they become
# LVT cells of the same function, and the gates four times as strong, since on the first tree the divider
# gate alone took 82 ps at the slow corner with a 103 ps slew behind it.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  } elseif {$master eq "AO22x2_ASAP7_75t_R" && [string match *_mux.u_cell [$inst getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  }
}

# The tree builder would put the 32 macro clock pins on a macro tree of their own and clock them well
# apart from the flops beside them. Each pin leaves its net here, with the registers of that net, and
# joins the nearest leaf of their tree once the tree stands.
set ::macro_clock_pins {}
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
