# THRESHOLD SWAPS FOR THE FLAT TIMING
# A session after the ECO script (flow/ijiraq_flt/eco_status.tcl) on the database that it saved. The
# ECO stage times the slices by their views, which read a path into a slice more kindly than the flat
# timing of the hierarchy: on u_slice3/u_credit.credit_return[0] the ECO top read +2.6 ps by the views
# and -0.0 ps flat, where the base read +0.8 ps flat (run top-eco-1). The top's cells on the flat
# timing's setup paths under the level's margin take their low-threshold twins from the list that
# scripts/flat_vt_swaps.tcl writes. A twin differs from its cell only in the threshold implant, so no
# cell moves and no wire changes; fill, extraction, views and GDS follow in the final stage.
set_thread_count $::env(FLOW_THREADS)
set flow_out $::env(FLOW_OUT)
read_db $flow_out/5_eco.odb
source flow/ijiraq_flt/vt_swaps.tcl
apply_vt_swaps $::env(FLOW_VT_SWAPS)
write_db $flow_out/5_eco.odb
write_def $flow_out/5_eco.def
