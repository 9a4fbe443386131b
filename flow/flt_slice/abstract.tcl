# INPUTS
set_thread_count $::env(FLOW_THREADS)
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
file mkdir $views

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# CONSTRAINTS
# The slice's SDC is read without its set_driving_cell lines, which would put
# the clock driver's delay into every arc of the model, and without its case
# analysis, so that one model holds the scan arcs of shift as well as the
# functional ones.
set source [open $::env(ABSTRACT_SDC)]
set lines {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend lines $line
  }
}
close $source
set sdc $views/flt_slice_abstract_$corner.sdc
set sink [open $sdc w]
puts $sink [join $lines "\n"]
close $sink

# A built tree shows as buffers on the clock port's net. The SDC's arrival
# procedures read the same variable, so the port delays then count from the tree.
set clock_tree_built 0
foreach cell [get_cells -quiet -of_objects [get_nets -of_objects [get_ports clk]]] {
  if {[string match *BUF* [get_property $cell ref_name]]} {
    set clock_tree_built 1
  }
}
read_sdc $sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed slice is timed on the open extractor's SPEF, which the sign-off, the flat timing and the
# hand-off read too. The layout tool's own extraction read paths into the slice 2.4 ps more kindly
# than flat timing (release 1.0). A placed slice is timed on wires estimated from its placement.
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/flt_slice.lef
}
write_timing_model -library_name flt_slice_$corner -cell_name flt_slice $views/flt_slice_${corner}_model.lib
puts "abstract: corner $corner, [expr {$clock_tree_built ? {propagated} : {ideal}}] clock,\
  [expr {$::env(ABSTRACT_SPEF) ne "" ? "parasitics of $::env(ABSTRACT_SPEF)" : {estimated parasitics}}]"
