source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

load_stage 2_pdn
check_macros
check_supplies

# PORT BUFFERS
# Every switching port gets a buffer of its own, placed with the cells.
buffer_ports

# GLOBAL PLACEMENT
# Timing-driven, with the clock tree still to come. The chains are then stitched by the flops'
# places, and an incremental pass takes up the scan wires.
global_placement -timing_driven -virtual_cts -density $place_density
stitch_scan_chains
global_placement -incremental -timing_driven -virtual_cts -density $place_density

# LEGALIZATION
# The saved placement is legal, so that the floorplan check sees the halos as the cells will.
detailed_placement

# CHECKS
check_constrained $flow_out/reports/3_gpl_check_setup.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $flow_out/reports/3_gpl_slack.rpt

save_stage 3_gpl
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_out/3_gpl.v
