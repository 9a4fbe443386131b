# Settings of the layout tool for the checks of a routed database, sourced by flow/LEVEL/final.tcl.
# check_wiring counts opens, shorts and dangling wires; detailed_route -check_only writes the
# router's own markers without routing.
proc wiring_faults {} {
  return [check_wiring]
}

proc report_route_markers {report} {
  detailed_route -check_only -output_drc $report
}
