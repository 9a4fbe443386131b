# Settings of the layout tool for the top's repair after placement, sourced by
# flow/ijiraq_flt/place.tcl. The top is far from full, so repair may spend area freely for speed
# (30% of area for 1% of period), and it goes on to close every end within reach where the worst
# still misses.
set_opt_config -area_per_period 30 -close_reachable 1
