# Hand-off views of one mode at one corner, in a session with only that corner loaded
# Run in the flow's environment with CORNERS set to one corner, and HANDOFF_DB, HANDOFF_SDC, HANDOFF_MODE
# and HANDOFF_DIR set. HANDOFF_SPEF names the extracted SPEF of a routed database. HANDOFF_LAYOUT=1 adds
# the netlist, DEF and LEF abstract.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl needs exactly one corner in CORNERS, got '$::env(CORNERS)'"
}
set mode $::env(HANDOFF_MODE)
# Mode shift reads the clock gates' clock arcs without their condition, as sign-off does, so that the
# registers behind the gates keep their clock in the model. Both readers loop over a variable named
# corner and unset it, so the corner is set after them.
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] .. .. flow tcl liberty_gates_open.tcl]
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
set corner $::env(CORNERS)
set output $::env(HANDOFF_DIR)
set source_db $::env(HANDOFF_DB)
set manifest [open $output/views.txt a]

proc written {file detail} {
  global manifest source_db
  puts "Handoff view: [file tail $file] from $source_db, $detail"
  puts $manifest "[file tail $file]\t$source_db\t$detail"
  flush $manifest
}

read_db $source_db
set block [ord::get_db_block]
read_sdc $::env(HANDOFF_SDC)
# The output loads are zeroed before any parasitics are reduced. write_timing_model sets the SDC's loads
# aside and adds its own load axis, but parasitics reduced before it, by the estimate or a timing update,
# keep the loads, and every clock-to-output arc counted the external load twice, 28 ps at the slow corner.
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
# The models are written without the SDC's derates, and the chip applies its own to the block's arcs.
# write_timing_model derates the data paths but not the capture clock's latency, which put the input arcs
# about 20 ps from a derated timing run of the netlist at the slow corner.
unset_timing_derate

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set corner_spef $output/mpa_$corner.spef
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
if {$routed && $spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "parasitics read from [file tail $spef]"
  if {$mode eq "func"} {
    file copy -force $spef $corner_spef
    written $corner_spef "copy of [file tail $spef]"
  }
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $corner_spef.$mode
  read_spef $corner_spef.$mode
  set parasitics "parasitics extracted with [file tail $::env(RCX_RULES)]"
  if {$mode eq "func"} {
    file rename -force $corner_spef.$mode $corner_spef
    written $corner_spef $parasitics
  } else {
    file delete $corner_spef.$mode
  }
} elseif {[grt::have_routes]} {
  if {$mode eq "func"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing -spef_file $corner_spef
    written $corner_spef "parasitics estimated from the global route"
  }
  # The model times with the SPEF that it is handed off with. The estimate's SPEF writer leaves out the
  # capacitance on pin nodes, about 6% of the wire capacitance, which the estimate in memory keeps.
  read_spef $corner_spef
  set parasitics "parasitics estimated from the global route, read back from [file tail $corner_spef]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, clock wires on M5"
}
puts "Handoff parasitics: $mode $corner, $parasitics"

# Divided clocks
# write_timing_model relates its arcs only to clocks that are defined on ports, and drops every arc that
# a divided clock captures or launches. The divided clocks are deleted for the model, so that clk_arb
# reaches their registers through the dividers. Their arcs then stand at the clk_arb edge with which each
# divided edge coincides, and the SDC of each mode gives the divide ratios.
set deleted {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [$clock sources] {
    if {![$pin is_top_level_port]} {
      lappend deleted [get_name $clock]
      break
    }
  }
}
if {[llength $deleted]} {
  delete_generated_clock [get_clocks $deleted]
  puts "Handoff divided clocks taken out for the model: [join $deleted {, }]"
}

# Liberty model
set library $output/mpa_${mode}_$corner.lib
write_timing_model -library_name mpa_${mode}_$corner -cell_name mpa $library
written $library "mode $mode, $corner corner alone, $parasitics"

if {![info exists ::env(HANDOFF_LAYOUT)] || !$::env(HANDOFF_LAYOUT)} {
  puts "Handoff session end: $mode $corner"
  exit
}

# Netlist and DEF, as the flow's final step writes them
write_verilog -remove_cells [find_physical_only_masters] $output/mpa.v
written $output/mpa.v "physical-only cells left out"

# LEF abstract
# The abstract writer covers each occupied layer with one obstruction over the whole outline, and M7 with
# it. M7 is cut into one strip of wire width on each track that the block may use, over the whole outline,
# so that every reserved track stays free with the layer's spacing to both neighbours. A strip wider than
# the minimum would need the wide-wire spacing of the layer's table, and no strip would fit. M8 and M9 hold
# only the supply straps, which the power pins already describe, so they get no obstruction.
set abstract $output/mpa_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set every $::env(M7_RESERVED_EVERY)
set strips {}
set index 0
foreach x [$grid getGridX] {
  if {$index % $every != 0} {
    lappend strips [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {double($x - $half_width) / $micron}] \
      [expr {double([$die yMin]) / $micron}] [expr {double($x + $half_width) / $micron}] \
      [expr {double([$die yMax]) / $micron}]]
  }
  incr index
}

set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in {M7 M8 M9}}]
    if {$layer eq "M7"} {
      lappend kept $line {*}$strips
    }
    if {$skip} continue
  } elseif {$in_obs && $skip} {
    continue
  }
  lappend kept $line
}
set lef [open $output/mpa.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
file delete $abstract
written $output/mpa.lef "[llength $strips] M7 strips beside [expr {($index + $every - 1) / $every}] reserved tracks"

# The reservation's obstructions go, as in the flow's final DEF
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output/mpa.def
written $output/mpa.def "routing obstructions deleted"

puts "Handoff session end: $mode $corner"
