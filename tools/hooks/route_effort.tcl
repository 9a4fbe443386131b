# Settings of the layout tool for the top's detailed route, sourced by
# flow/ijiraq_flt/route.tcl: detailed routing at high effort.
set_effort high
