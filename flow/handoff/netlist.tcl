# ==============================================================
# netlist.tcl  final netlist with and without supply pins
# ==============================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(NETLIST_DB)

# Filler cells carry no function and are left out, as in final.v
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $fill_masters $::env(NETLIST_PG_FILE)
