source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 straps across them and M6 straps on top. The M6 straps
# are the slice's supply pins, which the top's M7 straps join. The slice may drop only 0.5% of
# the supply, and most of its drop lies in the thin rails between straps, so the M5 straps stand
# 2.7 um apart (ten rows) and the M6 straps 5.4 um; closer M6 straps did not lower the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 stripes across their whole width. Each macro gets M5 straps of
# its own at half the core pitch, joined to those stripes and to the M6 straps above, so the
# narrow bitmaps are fed as well as the banks. The 0.8 um offset keeps every strap pair inside
# both macro widths (16.72 and 8.36 um), so each pair lands on the stripes. The rows are already
# cut back by the halo, so the grid needs none of its own.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# SUPPLY CHECKS
check_supplies
save_stage 2_pdn
