# Settings of the layout tool for the top's repair on global routes, sourced by
# flow/ijiraq_flt/grt.tcl before the repair. Setup repair runs at high effort,
# and long late nets may take a rule that keeps the next tracks free where that
# gains time: the far slices' hops are the top's longest paths. Effort is a
# setting of the session and is not kept in the database.
set_effort high
set_opt_config -wide_late_nets 1
