# Placed design: constraints, macros and supplies
# Warnings about SDC names that match nothing are caught from this script's log by make.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    puts "CI FAIL $name: [join [lrange $problems 0 9] {; }]"
    incr failures
  } else {
    puts "CI PASS $name"
  }
}

# Constraints
# Inputs are left out: the resets are bounded by set_max_delay alone, and scan_clk clocks mode shift only.
set problems {}
foreach entry [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  lappend problems [lindex $entry 0] {*}[lrange $entry 1 5]
}
verdict constraints $problems

# Macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macros"
}
verdict macros $problems

# Cells legal, none over a macro, once they are detail placed
if {$::env(CHECK_LEGALIZED)} {
  verdict placement [expr {[catch {check_placement -verbose} message] ? [list $message] : {}}]
}

# Supplies: every supply pin on its net, and each net's grid reaches every instance
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
# The grid reaches cell pins only once they sit in rows. The platform gives M8 and M9 no resistance,
# which stops the grid analysis.
if {$::env(CHECK_LEGALIZED)} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "$net: $message"
    }
  }
}
verdict supplies $problems

if {$failures} {
  puts "CI FAIL: $failures checks"
  exit 1
}
puts "CI PASS"
