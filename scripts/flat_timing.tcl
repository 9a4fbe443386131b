# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "setup hold"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set summary [open $report_dir/flat_${mode}_$corner.rpt w]
set failures 0

proc note {text} {
  puts $::summary $text
  puts $text
}

proc fail {text} {
  note "FAIL: $text"
  incr ::failures
}

proc finish {} {
  note "flat timing $::mode $::corner: [expr {$::failures ? {FAIL} : {PASS}}]"
  close $::summary
  if {$::failures} {
    exit 1
  }
}

# NETLISTS
# The slice's own LEF stays out of FLOW_LEFS. With it, a slice missing from the netlists would link as
# a black box, so every leaf must have a Liberty cell and every slice copy must hold cells.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier ijiraq_flt

set masters {}
set slice_cells [dict create {*}[join [lmap slice $slices {list $slice 0}]]]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
  set path [split [$inst getName] /]
  if {[llength $path] > 1 && [dict exists $slice_cells [lindex $path 0]]} {
    dict incr slice_cells [lindex $path 0]
  }
}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "$count instances of $master have no Liberty cell"
  }
}
dict for {slice count} $slice_cells {
  if {!$count} {
    fail "$slice holds no cell of the slice's netlist"
  }
}
note "mode $mode, corner $corner, [dict size $masters] masters, [tcl::mathop::+ {*}[dict values $masters]] instances"
note "the bank and bitmap macros have one Liberty view, the same at every corner"

# PARASITICS
# Each slice copy takes the slice's SPEF under its own instance name.
if {$parasitics eq "spef"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing 0
  set bare {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      incr missing $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      # A driver without a load has no wire to annotate.
      set exact [string map {[ \\[ ] \\]} $name]
      set driver [get_pins -quiet $exact]
      if {![llength $driver]} {
        set driver [get_ports -quiet $exact]
      }
      set net [get_nets -quiet -of_objects $driver]
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {![llength $driver] || [llength $loads]} {
        lappend bare $name
      }
      incr missing -1
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] drivers have loads but no parasitics, among them [join [lrange $bare 0 9] {, }]"
  }
  if {$missing} {
    fail "the annotation report lists $missing drivers that could not be read back"
  }
  note "parasitics: $::env(FLAT_TOP_SPEF), and $::env(FLAT_SLICE_SPEF) for each of [llength $slices] slices"
} elseif {$parasitics eq "none"} {
  note "parasitics: none, so every wire counts zero"
} else {
  error "FLAT_PARASITICS must be spef or none, not $parasitics"
}

# CONSTRAINTS
# Behind a built tree the clocks are propagated, and the port delays count from the registers'
# mean arrival, which the SDC's arrival procedures take from clock_tree_built.
set clocks $::env(FLAT_CLOCKS)
if {$clocks ni {ideal propagated}} {
  error "FLAT_CLOCKS must be ideal or propagated, not $clocks"
}
set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/ijiraq_flt_$mode.sdc
read_sdc constraints/ijiraq_flt_scan.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
note "clocks: $clocks"

# TIMING
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set paths $report_dir/flat_${mode}_${corner}_$check.rpt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $paths
  set file [open $paths]
  set text [read $file]
  close $file
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "$check report $paths holds no path"
    continue
  }
  set slack [worst_slack -$side]
  note [format "%-5s worst slack %8.1f ps, paths in %s" $check $slack $paths]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps" $check $slack]
  }
}

finish
