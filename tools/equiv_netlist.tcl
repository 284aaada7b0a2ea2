# ============================================================================
# equiv_netlist.tcl : netlist of a placed level for the equivalence check
# ============================================================================
# laypnr tools/equiv_netlist.tcl, with EQUIV_DB and EQUIV_NETLIST set

read_db $::env(EQUIV_DB)

# Taps, fill and decap have no function and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
