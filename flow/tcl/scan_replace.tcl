# Scan flops in place of the plain ones

set db [ord::get_db]
set block [ord::get_db_block]

# The scan twin has two more pins, so each register is made afresh under its own name.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend registers $inst SDFHx${drive}_ASAP7_75t_$vt
  }
}

foreach {inst scan_cell} $registers {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_cell] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
}
puts "Scan replace: [expr {[llength $registers] / 2}] registers"
