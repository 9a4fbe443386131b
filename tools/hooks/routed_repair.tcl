# Settings of the layout tool for repair on a routed database, sourced by flow/LEVEL/route.tcl and
# flow/ijiraq_flt/eco.tcl.
# Each round repairs, routes the changes and extracts again, and a round
# that loses is undone. A last detailed route then clears what the rounds left, and the number of
# router markers after it is returned. An empty margin leaves the tool's default.
proc repair_on_routes {rules rounds setup_margin hold_margin {slew_margin ""}} {
  set options [list -rounds $rounds]
  if {$setup_margin ne ""} {
    lappend options -setup_margin $setup_margin
  }
  lappend options -hold_margin $hold_margin -hold_args [list -hold_missed_only]
  if {$slew_margin ne ""} {
    lappend options -design_args [list -slew_margin $slew_margin]
  }
  lappend options -extract_args [list -ext_model_file $rules]
  repair_routed_timing {*}$options
  return [finish_route]
}
