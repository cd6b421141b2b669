# usage: ODB=... NETLIST=... openroad -exit -no_init scripts/scan_netlist.tcl
read_db $::env(ODB)

# physical cells have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
