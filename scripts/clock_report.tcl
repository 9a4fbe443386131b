# INPUTS
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_DB)]} {
  read_db $::env(CLOCK_DB)
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}
set level $::env(CLOCK_LEVEL)
read_sdc constraints/${level}_func.sdc
read_sdc constraints/${level}_scan.sdc
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  read_spef $spef
}
set_propagated_clock [all_clocks]

set clock [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set max_skew $::env(CLOCK_MAX_SKEW)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  note "FAIL: $text"
  incr ::failures
}

proc stats {times} {
  set count [llength $times]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $times]
  list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $sorted end]
}

# CLOCK PINS
# Each arrival is midway between the early and the late rising edge, which takes the derates out.
if {[llength [all_registers -fall_clock $clock]]} {
  fail "registers on the falling edge of $clock are not measured"
}
set register_arrival {}
set macro_arrival {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no arrival at [get_full_name $pin]"
    continue
  }
  set arrival [expr {($early + $late) / 2}]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set macro_arrival [get_full_name $cell] $arrival
  } else {
    dict set register_arrival [get_full_name $cell] $arrival
  }
}

# REPORT
note "clock $clock, level $level, parasitics [expr {$spef eq {} ? {none (wires count zero)} : $spef}]"
note [format "%-16s %6s %9s %9s %9s" "clock pins" count min mean max]
foreach {name table} [list registers $register_arrival macros $macro_arrival] {
  lassign [stats [dict values $table]] count low mean high
  note [format "%-16s %6d %9.1f %9.1f %9.1f ps" $name $count $low $mean $high]
}

if {![dict size $register_arrival]} {
  fail "no register is clocked by $clock"
}
if {$macro_count && ![dict size $macro_arrival]} {
  fail "the design has $macro_count macros and none is clocked by $clock"
}

lassign [stats [dict values $register_arrival]] count low mean high
set skew [expr {$high - $low}]
note [format "skew at registers %.1f ps, limit %.1f ps" $skew $max_skew]
if {$skew > $max_skew} {
  fail [format "skew %.1f ps exceeds %.1f ps" $skew $max_skew]
}

note "clock: [expr {$failures ? {FAIL} : {PASS}}]"
close $report
if {$failures} {
  exit 1
}
