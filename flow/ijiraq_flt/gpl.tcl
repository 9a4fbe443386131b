source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/ijiraq_flt/scan_chains.tcl

load_stage 2_pdn
check_macros
check_supplies
source flow/ijiraq_flt/strip_nets.tcl

# CELLS
# Layout keeps to the cells that synthesis may use, but for the scan flops,
# which are in the netlist from the floorplan on and may be sized.
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]

# REPEATERS
# Buffers and inverters that timing-driven placement adds come from the LVT
# library alone, which the strip hops need to close in one cycle.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]

# PORT BUFFERS
# Every switching port gets a buffer of its own, placed with the cells, and
# the layout tool's hook keeps them through repair.
source tools/hooks/port_buffers.tcl
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven against the slices' Liberty, with the clock tree still to
# come, and routability-driven, since the mouths' cells packed to over 90%
# where the hub turns into each strip and the route overflowed there (run
# top-route-2). The chains are then stitched by the flops' places, and an
# incremental pass takes up the scan wires.
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density -random_seed $place_seed
stitch_top_chains
global_placement -incremental -timing_driven -routability_driven -virtual_cts -density $place_density

# The regions only guide global placement. The legalizer keeps every cell
# outside a region that is not its own, so they go before any buffer is
# legalized, and the placed cells stay where global placement put them.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement

# CHECKS
# The resets are asynchronous and bounded by set_max_delay alone, so their
# missing input delay is the one gap that check_setup may report.
set report $flow_out/reports/3_gpl_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set gaps {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^\s*(rst_n|presetn)$|^Warning: There are 2 input ports missing set_input_delay\.$} $line]} {
    lappend gaps $line
  }
}
close $channel
if {[llength $gaps]} {
  error "constraints leave gaps, see $report"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $flow_out/reports/3_gpl_slack.rpt

save_stage 3_gpl
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_out/3_gpl.v
