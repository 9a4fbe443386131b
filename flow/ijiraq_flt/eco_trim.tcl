set hold_corner 0
set clock_tree_built 1
set port_reference figure
source flow/common/setup.tcl
source flow/common/checks.tcl

# SESSION AT SS
# The setup sessions leave two things that only the routed wires show, and this session mends both by
# changing the size of cells in place, on the open extractor's parasitics of the second setup round:
# - a net that the router led far round: in the clean make signoff of commit 558dd56 a slew buffer of
#   the second round drove 195 um of wire for a 27 um hop beside u_slice0, and its load saw 0.377 ns
#   of slew against the library's limit of 0.32 ns;
# - a leaf of the tree whose registers all arrive far before the latest register: in the same run six
#   registers of the update path came 7.6 ps before all others, and the skew at registers was 62.0 ps
#   against the specification's 60 ps.
# Drivers of pins over their slew limit less a margin, or over their capacitance limit, take the next
# larger size of their own kind until the pin meets it. Leaf buffers whose registers all arrive more
# than the skew bound before the latest register take the next smaller size until they do, as long as
# those registers stay before the latest and their clock slew within a bound, or else keep their size
# and take a buffer before them. The nets of each resized or new cell are routed again. The hold
# session that follows reads this stage's parasitics.
set from 5_eco_setup2
set stage 5_eco_trim
read_db $flow_out/$from.odb
read_spef $flow_out/$from.spef
read_constraints
set_propagated_clock [all_clocks]
set_layers
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports
set log [open $reports/${stage}.rpt w]

proc note {text} {
  puts $::log $text
  puts "trim: $text"
}

# SIZES
# A cell's sizes are the library cells of its kind and threshold (BUFx2, BUFx3, BUFx4, BUFx4f ... of
# one threshold), ordered by drive, without those that the layout may not use.
set unusable [concat $::env(FLOW_DONT_USE) BUF*_ASAP7_75t_R INV*_ASAP7_75t_R]

proc cell_sizes {master} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master whole kind drive fast tail]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}x*_$tail] {
    set name [get_name $cell]
    if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name whole other size fast other_tail]
        || $other ne $kind || $other_tail ne $tail} {
      continue
    }
    set usable 1
    foreach pattern $::unusable {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable || $name eq $master} {
      lappend sizes [list [expr {$size + ($fast eq "f" ? 0.5 : 0)}] $name]
    }
  }
  return [lmap entry [lsort -real -index 0 -unique $sizes] {lindex $entry 1}]
}

proc master_of {inst} {
  return [get_property $inst ref_name]
}

# Every net of a resized cell is routed again.
set resized [dict create]
set resized_nets [dict create]
proc resize {inst master} {
  set name [get_full_name $inst]
  if {![dict exists $::resized $name]} {
    dict set ::resized $name [master_of $inst]
  }
  if {![replace_cell $inst [lindex [get_lib_cells */$master] 0]]} {
    error "trim: $name cannot take $master"
  }
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set ::resized_nets [get_full_name $net] 1
    }
  }
}

# Times that get_property gives are in the constraints' unit, ps.
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

global_route -start_incremental

# LIMITS
# The checker's list of violators is read with the slew limit tightened by the margin, for this
# session only: the database keeps no constraints.
set slew_margin 0.10
set library_slew_limit 320.0
proc limit_violators {} {
  set_max_transition [expr {(1.0 - $::slew_margin) * $::library_slew_limit}] [current_design]
  set file $::reports/${::stage}_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set source [open $file]
  set pins {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line whole pin]} {
      lappend pins $pin
    }
  }
  close $source
  return [lsort -unique $pins]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

set violators [limit_violators]
note "limits: [llength $violators] pins over [format %.0f [expr {(1.0 - $slew_margin) * $library_slew_limit}]] ps\
  of slew or over their capacitance limit at SS"
foreach pin $violators {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    note "  $pin: no driving cell, left as it is"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set original [master_of $inst]
  set sizes [cell_sizes $original]
  set before [pin_slew [get_pins $pin]]
  set at [lsearch -exact $sizes [master_of $inst]]
  while {[lsearch -exact [limit_violators] $pin] >= 0 && $at >= 0 && $at + 1 < [llength $sizes]} {
    incr at
    resize $inst [lindex $sizes $at]
  }
  note [format "  %s: driver %s %s -> %s, slew %.1f -> %.1f ps" $pin [get_full_name $inst] \
    $original [master_of $inst] $before [pin_slew [get_pins $pin]]]
}

# SKEW
# Arrivals are midway between the early and the late rising edge, as the clock check reads them.
set clock clk
set skew_bound 54.0
set clock_slew_bound 45.0
set trim_buffer BUFx4_ASAP7_75t_L
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $::clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc sink_span {leaf} {
  set low ""
  set high ""
  set slew 0.0
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
    set slew [expr {max($slew, [pin_slew $pin])}]
  }
  return [list $low $high $slew]
}

set arrivals [register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
note [format "skew: registers %d, arrivals %.1f to %.1f ps, skew %.1f ps, bound %.1f ps" \
  [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}] $skew_bound]
set floor [expr {$latest - $skew_bound}]
set leaves [dict create]
dict for {pin arrival} $arrivals {
  if {$arrival < $floor} {
    set driver [driver_of $pin]
    if {$driver ne ""} {
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $leaves] {
  set leaf [get_cells $name]
  set original [master_of $leaf]
  set sizes [cell_sizes $original]
  set at [lsearch -exact $sizes [master_of $leaf]]
  lassign [sink_span $leaf] low high slew
  set first [list $low $high $slew]
  if {![string match BUF* [master_of $leaf]]} {
    note "  $name ([master_of $leaf]) is no buffer, left as it is"
    continue
  }
  while {$low < $floor && $at > 0} {
    set master [master_of $leaf]
    resize $leaf [lindex $sizes [expr {$at - 1}]]
    lassign [sink_span $leaf] low high slew
    if {$high > $latest - 1.0 || $slew > $clock_slew_bound} {
      resize $leaf $master
      lassign [sink_span $leaf] low high slew
      break
    }
    incr at -1
  }
  # A smaller leaf adds little where its load is light (BUFx4 to BUFx2 before six registers: 0.4 ps
  # in the clean make signoff of commit 558dd56). Such a leaf keeps its size and takes a buffer of
  # the tree's smallest size before it instead, if its registers then stay before the latest.
  if {$low < $floor} {
    if {[master_of $leaf] ne $original} {
      resize $leaf $original
    }
    set input [get_pins -of_objects $leaf -filter "direction==input"]
    set location [[sta::sta_to_db_inst $leaf] getLocation]
    set inserted [insert_buffer -buffer_cell $trim_buffer -load_pins $input -buffer_name trim_clock \
      -net_name trim_clock -location [list [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]]]]
    if {[catch {get_full_name $inserted} inserted_name]} {
      set inserted_name [$inserted getName]
    }
    set inserted [get_cells $inserted_name]
    foreach pin [get_pins -of_objects $inserted] {
      dict set resized_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    dict set resized [get_full_name $inserted] inserted
    lassign [sink_span $leaf] low high slew
    note [format "  leaf %s: %s inserted before it" $name [get_full_name $inserted]]
  }
  note [format "  leaf %s: %s -> %s, registers %.1f-%.1f ps -> %.1f-%.1f ps, clock slew %.1f -> %.1f ps" \
    $name $original [master_of $leaf] \
    [lindex $first 0] [lindex $first 1] $low $high [lindex $first 2] $slew]
}
set arrivals [register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
note [format "skew after: arrivals %.1f to %.1f ps, skew %.1f ps (on the second setup round's wires)" \
  $earliest $latest [expr {$latest - $earliest}]]

# ROUTE
note "[dict size $resized] cells resized, [dict size $resized_nets] nets routed again"
set block [ord::get_db_block]
foreach name [dict keys $resized_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
close $log
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -output_drc $reports/${stage}_drc.rpt

# REPORTS
report_worst_slack -max -digits 1 > $reports/${stage}_slack.rpt
report_tns -digits 1 >> $reports/${stage}_slack.rpt

save_stage $stage
