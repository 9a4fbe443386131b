# FLOORPLAN
set util_target 0.46           ;# standard cells, taps and macros over the core
set util_tolerance 0.03        ;# placed utilization may lie this far either side
set core_margin 1.62           ;# core to die edge, room for pins; six rows
set bank_halo 2.0              ;# on every bank and bitmap edge that faces cells
set channel_width 15.0         ;# comparators and write buffers beside the outer banks
set centre_width 66.0          ;# pipeline, fence, replay queue, engine and bitmaps
set tap_distance 25.0

# Bank columns from west to east; the two banks of a column are stacked south to north.
# Each orientation puts the bank's pin edge toward the logic it serves.
set bank_columns {
  {west_outer {u_bank0 u_bank1} MY}
  {west_inner {u_bank2 u_bank3} MY}
  {east_inner {u_bank4 u_bank5} R0}
  {east_outer {u_bank6 u_bank7} R0}
}
set bitmap_macros {{u_hop_even R0} {u_hop_odd MY}}

# PINS
set pin_edge top
set pin_layer M5
set pin_pitch 0.288            ;# six M5 tracks, so that the top reaches every pin from its strip

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# SCAN
set scan_chains 8
set scan_max_length 700
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_([RL])$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set sync_first_stages {}       ;# the slice has no synchronizer

# PLACEMENT
set place_density 0.62

# Pin order along the north edge, west to east. Lookup requests come first, then responses and
# credits, then the update bus and its completions, then control, events and scan, which is the
# order in which the top's strip carries them. The clock pin sits near the middle.
set pin_order {
  lk0_in_valid lk0_in_bucket* lk0_in_tag* lk0_in_key*
  lk1_in_valid lk1_in_bucket* lk1_in_tag* lk1_in_key*
  lk_credit rsp_credit* rsp_valid rsp_port rsp_hit rsp_index* rsp_tag*
  clk
  up_in_valid up_in_op up_in_bucket* up_in_index* up_in_key* up_done up_fail
  clear rst_sync_n table_ready idle ev_move ev_replay
  scan_en test_mode scan_in* scan_out*
}
