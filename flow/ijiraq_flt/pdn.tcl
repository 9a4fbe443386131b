source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# TOP GRID
# Rails on M1 and M2 feed the cells of the hub and strips. M7 straps cross
# every slice's M6 supply pins, and M8 and M9 carry power alone up to the
# bump field, where each 16 um pad sits over a group of M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m7_offset 1.0
add_pdn_stripe -grid top -layer M7 -width $strap_width_m7 -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] \
  -pitch $strap_pitch_m7 -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $strap_width_m8 -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] \
  -pitch $strap_pitch_m8 -offset 2.0
# The bump field counts from the die's corner, the strap offsets from the core's.
lassign $bump_origin bump_x bump_y
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach shift $bump_straps_m9 {
  add_pdn_stripe -grid top -layer M9 -width $strap_width_m9 -spacing [expr {$bump_pitch / 2 - $strap_width_m9}] \
    -pitch $bump_pitch -offset [expr {$bump_x + $shift - $core_x}] -starts_with POWER
}

# The stacks from the rails to M7 and the vias between the upper layers get
# explicit cut pitches, because the default arrays put V6 cuts 34 nm apart
# (45 nm is the minimum) and break the spacing rules of V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The top's sign-off reads its worst drop at the slices' centres, 2.62% of VDD against a share of
# 2.5% (run top-route-7). No signal wire of the top crosses a slice on M7, so each slice gets a grid
# of its own with three M7 straps of each net where the top grid has one, which triples the metal
# and the vias that feed the slice's M6 supply pins. The slice's grid takes the place of the top's
# M7 over it, and its offsets count from the slice's edge, which is not on the strap pitch.
set top_m7_first [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]] + $m7_offset}]
foreach inst [get_cells -filter "ref_name == flt_slice" *] {
  set name [get_full_name $inst]
  set slice_x [ord::dbu_to_microns [[[sta::sta_to_db_inst $inst] getBBox] xMin]]
  define_pdn_grid -name slice_$name -macro -instances "^$name\$" -voltage_domains CORE
  foreach shift {0.0 1.8 3.6} {
    set offset [expr {fmod($top_m7_first + $shift - $slice_x + 10 * $strap_pitch_m7, $strap_pitch_m7)}]
    add_pdn_stripe -grid slice_$name -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 \
      -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] -offset $offset -starts_with GROUND
  }
  add_pdn_connect -grid slice_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slice_$name -layers {M7 M8} -cut_pitch 0.114
}

pdngen
global_connect
check_supplies

save_stage 2_pdn
