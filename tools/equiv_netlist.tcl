# LIBRARIES
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_EQUIV_DB)

# NETLIST
# The scan outputs come off the netlist, as they come off the reference, because only the
# netlist drives them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_EQUIV_NETLIST)
