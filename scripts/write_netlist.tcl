# Verilog netlist of a database (NETLIST_DB) for gate-level simulation (NETLIST_V)
# Physical-only cells (taps, fill, decap) have no Liberty and no function, so they are left out.
source flow/platform.tcl
foreach lib [stdcell_libs TT] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(NETLIST_DB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[sta::find_liberty_cell [$master getName]] == "NULL"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_V)
