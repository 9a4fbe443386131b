# Settings of the layout tool for extraction, sourced by the layout scripts that time a routed
# database. The tool hands an extraction to the timer only with -for_timing; without it only a
# written and read SPEF carries it. design_is_routed tells whether the database holds wires.
proc extract_for_timer {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

proc layout_is_routed {} {
  return [design_is_routed]
}
