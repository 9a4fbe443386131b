# FLOORPLAN
set core_margin 1.62               ;# core to die edge, room for pins; six rows
set hub_width 70.0                 ;# west hub, lookup ports to dispatch and merge
set strip_height 40.0              ;# north and south strips between slice rows and core edge
set channel_width 10.0             ;# plain channels between slices, 12 um at most
set row_halo 2.0                   ;# free edge between standard-cell rows and a slice
set tap_distance 25.0
set mouth_length 40.0              ;# strip mouth, from the slice row's west end
set mouth_back 10.0                ;# and back towards the hub
set fifo_depth 60.0                ;# hub end that holds a row's response FIFOs
set update_hub_offset 95.0         ;# update logic band, north of the hub's middle
set update_hub_size 60.0
set gcell_size 0.57                ;# global router's gcell, from the die origin (its congestion report)
set update_width 40.0              ;# region of each strip's update register
set middle_size 10.0               ;# region at the hub's mid-height for nets to both rows
set merge_band 40.0                ;# band of each response merge, beside the hub's middle
set update_channels {north 2 south 1} ;# channel, counted from the west, beside each

# PINS
set pin_min_distance 0.144
set lookup_pin_span 70.0           ;# west-edge stretch of each lookup port from the middle

# POWER GRID
# M8 and M9 are dense because the top's sign-off read 3.8% of drop at the slices' pins with M8 at
# 1.6 um every 10.8 um and three M9 straps of 1.6 um under each pad (run top-route-4), against a top
# share of 2.5%. The kit's widest M8 and M9 is 2 um, and long M8 straps need 1 um between them. M7
# stays at 0.544 um every 10.8 um a net: the same metal in 1.2 um straps broke the deck's widest M7
# (0.64 um), and in 0.6 um straps every 5.4 um with their rail stacks it cost detailed routing
# 150 ps of setup (run top-route-6).
set strap_pitch_m7 10.8
set strap_width_m7 0.544
set strap_pitch_m8 5.4
set strap_width_m8 1.7
set strap_width_m9 2.0
set bump_pitch 50.0                ;# per rail; VDD and VSS columns are offset by half of it
set bump_origin {25.0 25.0}        ;# first VDD bump
set bump_straps_m9 {-6.0 -3.0 0.0 3.0 6.0} ;# M9 straps under each 16 um pad, offsets from its centre

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6                ;# tree on the two widest layers that the top routes
set strip_fast_layers M4-M6        ;# lookup requests, responses and credits
set strip_slow_layers M2-M3        ;# update bus, completions, events and scan
set strip_repeater_cell BUFx12f_ASAP7_75t_L ;# repeaters of the fast nets
set strip_repeater_pitch 120.0     ;# um between them along a strip
set strip_repeater_offset 4.0      ;# um from the slices' pin edge into the strip

# SCAN
set scan_chains 16                 ;# the top's own chains, after the 64 of the slices
set scan_first_chain 64
set apb_chain 79                   ;# the one chain of pclk registers
set scan_max_length 700
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_([RL])$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set scan_async_pattern {^DFFASRHQNx1_ASAP7_75t_[RL]$} ;# reset synchronizers, scanned through a multiplexer
set scan_mux_cell AO22x1_ASAP7_75t_R
set scan_inverter_cell INVx1_ASAP7_75t_R
set sync_first_stages {*_sync.meta* *_sync.sync_stage?0?* *_sync.sync_stage??0*}

# PLACEMENT
set place_density 0.60
set place_seed 3                  ;# best of draws 1 to 8; one of the eight missed by about 300 ps
