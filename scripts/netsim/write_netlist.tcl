# Netlist of a database for simulation, without the physical-only cells
# openroad -exit -no_init -no_splash scripts/netsim/write_netlist.tcl, with NETSIM_DB and NETSIM_NETLIST set

read_db $::env(NETSIM_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST)
puts "Netlist written: [llength [[ord::get_db_block] getInsts]] instances, less the physical-only ones"
