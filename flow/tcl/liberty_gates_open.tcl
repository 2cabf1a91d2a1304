# Liberty of the corners for mode shift, with the clock gates' clock arcs unconditional
#
# ASAP7's ICG cells give their clock arc CLK -> GCLK (combinational_fall) the condition
# "(ENA) + (!ENA * SE)", and OpenSTA passes no edge through it where SE is held at 1, as scan_mode holds it
# in mode shift. On c4's global route 6,516 of the 12,564 scan registers, those behind the two dividers'
# and the 64 window clock gates, then had no clock in mode shift: hold into them went unseen by the flow's
# repair and reports, and the port budgets, which count from the mean clock arrival at the registers,
# were measured on the other half. Sign-off times that arc without its condition. Read with the condition
# taken out, the same global route misses hold in mode shift by 54.5 ps at SS and 41.4 ps at FF (the data
# ports of the fast request ports into the ingress registers, clocked through the port divider) and by
# 24.2 ps at a window's scan input, where the flow's own reading had shown +36.9 and +13.2 ps.
#
# This reads the libraries of each corner in CORNERS as the flow's read_liberty.tcl does, with each library
# that holds ICG cells replaced by a run-time copy in RESULTS_DIR/liberty_gates_open/ from which that
# condition, and nothing else, is taken out. The sessions of mode shift source it in place of the flow's
# read_liberty.tcl (hold_repair.tcl, eco_shift_hold.tcl, report_stage.tcl, and the hand-off's views and
# reference timing of mode shift).

proc gates_open_copy {path folder} {
  if {[file extension $path] eq ".gz"} {
    set handle [open $path rb]
    set text [zlib gunzip [read $handle]]
    close $handle
  } else {
    set handle [open $path r]
    set text [read $handle]
    close $handle
  }
  if {[string first "cell (ICG" $text] < 0} {
    return $path
  }
  set kept {}
  set cell ""
  set fall 0
  set dropped 0
  set gates 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      if {[string match ICG* $cell]} {
        incr gates
      }
    } elseif {[regexp {^\s*(timing|internal_power|pin|bus|leakage_power)\s*\(} $line]} {
      # a new group: the condition of a clock arc is that of a timing group's own
      set fall 0
    } elseif {[regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
      set fall 1
    } elseif {$fall && [string match ICG* $cell] && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != $gates} {
    error "liberty_gates_open.tcl: $path has $gates ICG cells, and $dropped clock arc conditions were found"
  }
  file mkdir $folder
  set copy [file join $folder [file rootname [file tail $path]]]
  if {[file extension $copy] ne ".lib"} {
    set copy [file join $folder [file tail $path]]
  }
  set handle [open $copy w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "Liberty for mode shift: $copy, clock arc condition taken out of $dropped ICG cells"
  return $copy
}

# A script that reads its libraries itself (the hand-off's reference timing in OpenSTA) sets
# gates_open_proc_only and calls gates_open_copy on each.
if {[info exists gates_open_proc_only] && $gates_open_proc_only} {
  return
}
set gates_open_folder [file join $::env(RESULTS_DIR) liberty_gates_open]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    log_cmd read_liberty -corner $corner [gates_open_copy $lib_file $gates_open_folder]
  }
}
