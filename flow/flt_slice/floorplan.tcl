source flow/common/setup.tcl
source flow/common/scan.tcl

read_verilog $flow_out/synth.v
link_design $flow_top
read_constraints

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# MACROS BY QUERY
# Each wrapper holds one macro, so a macro is found by its wrapper's instance name.
proc macro_of {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

set bank_master [[macro_of u_bank0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set hop_master [[macro_of u_hop_even] getMaster]
set hop_width [ord::dbu_to_microns [$hop_master getWidth]]

# SIDE
# The macro-limited side holds four bank columns, two channels, the centre column and six halos
# (the bank edges that face cells). Flops count at the area of their scan twins, which replace
# them below, and taps at one cell every tap distance in every row.
set macro_side [expr {4 * $bank_width + 2 * $channel_width + $centre_width + 6 * $bank_halo}]
set macro_height [expr {2 * [snap $bank_height $row_height] + $bank_halo}]
set macro_side [expr {max($macro_side, $macro_height)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin_of $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_share [expr {[master_area $tap_master] / $row_height / $tap_distance}]
set util_side [expr {sqrt(($cell_area + $macro_area) / ($util_target - $tap_share))}]
set side [snap [expr {max($macro_side, $util_side)}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, macro side %.2f um, %.0f%% side %.2f um, side %.2f um" \
  $cell_area $macro_area $macro_side [expr {100 * $util_target}] $util_side $side]

# DIE AND ROWS
set die [expr {$side + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# BANK COLUMNS
# The outer columns stand on the core's east and west edges, and every column on its south edge,
# so only the halos listed above face cells.
# The east columns are measured from the east edge, so that snapping to sites never pushes the
# outer east column off the core. Width beyond the macro-limited side goes to the centre column.
set west_inner [snap [expr {$bank_width + 2 * $bank_halo + $channel_width}] $site_width]
set east_outer [snap_down [expr {$side - $bank_width}] $site_width]
set east_inner [snap_down [expr {$east_outer - 2 * $bank_halo - $channel_width - $bank_width}] $site_width]
set column_x [list 0.0 $west_inner $east_inner $east_outer]
set row_y [list 0.0 [snap $bank_height $row_height]]

foreach column $bank_columns x $column_x {
  lassign $column name wrappers orient
  foreach wrapper $wrappers y $row_y {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  }
}

# BITMAP MACROS
# Both bitmaps stand back to back at the south end of the centre column, each with its pins
# toward one half of the column's logic.
set centre_middle [expr {($west_inner + $bank_width + $east_inner) / 2}]
set hop_x [expr {[snap $centre_middle $site_width] - $hop_width}]
foreach entry $bitmap_macros {
  lassign $entry wrapper orient
  set inst [macro_of $wrapper]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_margin + $hop_x}] $core_margin]
  set hop_x [expr {$hop_x + $hop_width}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Rows are cut back by the halo around every macro, so no cell can stand in a halo.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# PINS
set ports {}
foreach pattern $pin_order {
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {[string match $pattern $port] && $port ni $ports} {
      lappend ports $port
    }
  }
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "pin order covers [llength $ports] of [llength [$block getBTerms]] ports"
}
# The row of pins is centred on the edge and starts on an M5 track (0.048 um pitch, 0.012 um offset).
set pin_y [expr {$die - 0.04}]
set pin_x [expr {$die / 2 - [llength $ports] * $pin_pitch / 2}]
set pin_x [expr {[snap $pin_x 0.048] + 0.012}]
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $pin_y] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# SCAN FLOPS
swap_scan_flops

report_design_area
save_stage 1_floorplan
