source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 3_gpl
source flow/ijiraq_flt/strip_nets.tcl

# CELLS
# Layout keeps to the cells that synthesis may use, but for the scan flops,
# which are in the netlist from the floorplan on and may be sized.
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]

# REPEATERS
# Buffers and inverters that repair adds come from the LVT library alone,
# which the strip hops need to close in one cycle.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]

# STRIP REPEATERS
source flow/ijiraq_flt/strip_repeaters.tcl

# REPAIR
# The top is far from full, so repair may spend area freely for speed, and it
# goes on to close every end within reach where the worst still misses (the
# layout tool's hook).
estimate_parasitics -placement
repair_design
source tools/hooks/place_repair.tcl
repair_timing -setup

# DETAILED PLACEMENT
# Only the timing pass of the annealer runs, because its wire-length passes
# pull the strip repeaters apart and lengthen the far hops.
detailed_placement
estimate_parasitics -placement
improve_placement -timing_only
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
source flow/ijiraq_flt/timing_report.tcl

save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_out/4_place.v
