# INPUTS
set timing $::env(BOUNDARY_TIMING)
if {$timing ni {view flat}} {
  error "BOUNDARY_TIMING must be view or flat, not $timing"
}
set corner $::env(BOUNDARY_CORNER)
set checks $::env(BOUNDARY_CHECKS)
set instances [expr {[info exists ::env(BOUNDARY_INSTANCES)] ? $::env(BOUNDARY_INSTANCES) : "u_slice0 u_slice3"}]
set report_dir $::env(BOUNDARY_REPORTS)
file mkdir $report_dir
set started [clock seconds]

# LIBRARIES
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
if {$timing eq "view"} {
  read_lef $::env(BOUNDARY_VIEW_LEF)
  read_liberty $::env(BOUNDARY_VIEW_LIB)
}

# NETLISTS
# The flat run links the slice's netlist into every slice instance, as the flat timing does, so that a
# net that crosses a slice pin is one net under its top name and takes one network from the joined SPEF.
read_verilog $::env(BOUNDARY_TOP_NETLIST)
if {$timing eq "flat"} {
  read_verilog $::env(BOUNDARY_SLICE_NETLIST)
}
link_design ijiraq_flt

# PARASITICS
read_spef $::env(BOUNDARY_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood: $annotation"
}

# CONSTRAINTS
# Functional mode behind the built tree, as the flat timing reads it.
set clock_tree_built 1
set sdc_files {constraints/ijiraq_flt_func.sdc constraints/ijiraq_flt_scan.sdc}
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PORT REFERENCE
# The SDC counts the port delays from the mean clock arrival at every register it finds. In the flat
# run that takes in the slices' own registers, about 50 ps earlier at SS than the top's, and would
# move every port path against the view. Both runs therefore count from the top's own registers,
# as the sign-off does with the slices as hardened partitions: the SDC is read again with that mean
# written in, and without its clock definitions, which stand.
set file [open $::env(BOUNDARY_TOP_NETLIST)]
set slices [lmap {match name} [regexp -all -inline {\mflt_slice\s+(\S+)\s*\(} [read $file]] {set name}]
close $file
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set reference {}
foreach clock {clk pclk} {
  set sdc_arrival [mean_clock_arrival $clock]
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set inside 0
    foreach slice $slices {
      if {[string match "$slice/*" $name]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set reference $clock [list $arrival $sdc_arrival [llength $times]]
}
foreach sdc $sdc_files {
  set source [open $sdc]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*create_clock\M} $line]} {
      lappend lines $line
    }
  }
  set text [join $lines "\n"]
  foreach clock {clk pclk} {
    if {[string first "\[mean_clock_arrival $clock\]" $text] < 0} {
      error "$sdc does not take the port reference of $clock from mean_clock_arrival"
    }
    set text [string map [list "\[mean_clock_arrival $clock\]" [lindex [dict get $reference $clock] 0]] $text]
  }
  set copy $report_dir/boundary_${timing}_${corner}_[file tail $sdc]
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  read_sdc $copy
}

# BOUNDARY PINS
# Each pin gets the points whose slack is the worst of the paths through it. In the view that is the
# slice pin itself. In the flat run the pin is gone, so an input takes the loads of its net inside
# the slice and an output the loads outside, and every path through the pin passes one of them.
proc view_pins {instance} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set name [get_property $pin lib_pin_name]
    set direction [dict get {input in output out} [get_property $pin direction]]
    dict set found $name [list $direction [list $pin]]
  }
  return $found
}

# The slice's ports and their widths, from its module header in the slice netlist.
proc slice_ports {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  if {![regexp -indices {\mmodule flt_slice\M} $text span]} {
    error "$netlist holds no module flt_slice"
  }
  set header [string range $text [lindex $span 0] [string first endmodule $text [lindex $span 0]]]
  set ports {}
  foreach {-> direction msb lsb name} [regexp -all -inline \
      {\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $header] {
    if {$msb ne "" && $lsb != 0} {
      error "port $name of flt_slice is \[$msb:$lsb\], where \[N:0\] is expected"
    }
    dict set ports $name [list [dict get {input in output out} $direction] [expr {$msb eq "" ? -1 : $msb}]]
  }
  return $ports
}

# Net of every bit of the instance's pins, from its instance statement in the top netlist.
proc instance_nets {netlist instance ports} {
  set file [open $netlist]
  set text [read $file]
  close $file
  if {![regexp -indices "\\mflt_slice\\s+$instance\\s*\\(" $text span]} {
    error "$netlist holds no flt_slice $instance"
  }
  set start [lindex $span 1]
  set body [string range $text $start [string first ";" $text $start]]
  set nets {}
  foreach {-> port value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    if {![dict exists $ports $port]} {
      error "$instance connects $port, which flt_slice does not have"
    }
    set value [string trim $value]
    set msb [lindex [dict get $ports $port] 1]
    if {$msb < 0} {
      dict set nets $port [net_name $value]
      continue
    }
    set bits [split [string trim $value "{}"] ","]
    if {[llength $bits] != $msb + 1} {
      error "$instance connects [llength $bits] bits to $port\[$msb:0\]"
    }
    set bit $msb
    foreach net $bits {
      dict set nets "$port\[$bit\]" [net_name [string trim $net]]
      incr bit -1
    }
  }
  return $nets
}

proc net_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

proc flat_pins {instance ports nets} {
  set found {}
  dict for {port declared} $ports {
    lassign $declared direction msb
    set names [list $port]
    if {$msb >= 0} {
      set names {}
      for {set bit $msb} {$bit >= 0} {incr bit -1} {
        lappend names "$port\[$bit\]"
      }
    }
    foreach name $names {
      if {![dict exists $nets $name] || [regexp {^\d+'[bh]} [dict get $nets $name]] || [dict get $nets $name] eq ""} {
        dict set found $name [list unconnected {}]
        continue
      }
      set net [get_nets -quiet [list [dict get $nets $name]]]
      if {![llength $net]} {
        error "$instance/$name: net [dict get $nets $name] not found in the linked design"
      }
      set inside {}
      set outside {}
      set driver_inside 0
      foreach pin [get_pins -of_objects $net] {
        set inner [string match "$instance/*" [get_full_name $pin]]
        if {[get_property $pin direction] eq "output"} {
          set driver_inside $inner
        } elseif {$inner} {
          lappend inside $pin
        } else {
          lappend outside $pin
        }
      }
      foreach port_object [get_ports -quiet -of_objects $net] {
        if {[get_property $port_object direction] eq "output"} {
          lappend outside $port_object
        }
      }
      if {$driver_inside != ($direction eq "out")} {
        error "$instance/$name is an ${direction}put of flt_slice, but its net is driven from the other side"
      }
      dict set found $name [list $direction [expr {$driver_inside ? $outside : $inside}]]
    }
  }
  return $found
}

if {$timing eq "flat"} {
  set ports [slice_ports $::env(BOUNDARY_SLICE_NETLIST)]
}

# SLACKS
# Each pin takes the slack of the worst path through it, register and port paths alike. The pin's own
# slack property is printed beside it but not used, because it can read kinder than the worst path
# when that path's clock reconvergence credit differs from the one that the pin's required time took
# (45.7 ps at u_slice0/lk_credit at SS on the layout of release 1.0).
proc point_slack {points side} {
  set worst ""
  foreach point $points {
    set slack [get_property $point slack_$side]
    if {$slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

proc clock_points {points} {
  foreach point $points {
    if {![catch {sta::is_clock $point} clock] && $clock} {
      return 1
    }
  }
  return 0
}

proc endpoint_name {pin} {
  set name [get_full_name $pin]
  return [expr {[$pin is_top_level_port] ? "port:$name" : $name}]
}

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set report $report_dir/boundary_${timing}_${corner}_$check.rpt
  set out [open $report.partial w]
  puts $out "boundary timing $timing corner $corner check $check mode func"
  puts $out "spef $::env(BOUNDARY_SPEF) unannotated $unannotated partial $partial"
  if {$timing eq "view"} {
    puts $out "view $::env(BOUNDARY_VIEW_LIB)"
  }
  dict for {clock figures} $reference {
    lassign $figures arrival sdc_arrival count
    puts $out [format "port_arrival %s %.2f registers %d sdc %.2f" $clock $arrival $count $sdc_arrival]
  }

  foreach instance $instances {
    if {$timing eq "view"} {
      set pins [view_pins $instance]
    } else {
      set pins [flat_pins $instance $ports [instance_nets $::env(BOUNDARY_TOP_NETLIST) $instance $ports]]
    }
    dict for {name entry} $pins {
      lassign $entry direction points
      if {$direction eq "unconnected"} {
        puts $out "pin $instance $name - unconnected"
        continue
      }
      if {[clock_points $points]} {
        puts $out "pin $instance $name $direction clock"
        continue
      }
      if {![llength $points]} {
        puts $out "pin $instance $name $direction unloaded"
        continue
      }
      set paths [find_timing_paths -through $points -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts $out "pin $instance $name $direction unconstrained"
        continue
      }

      # The path is read before the pin slack, which updates the search and leaves the path dangling.
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [endpoint_name [get_property $path startpoint]]
      set end [endpoint_name [get_property $path endpoint]]
      puts $out [format "pin %s %s %s %.3f %s %s %s" $instance $name $direction $slack \
        [point_slack $points $side] $start $end]
    }
    puts $out "pins $instance [dict size $pins]"
  }

  puts $out "end [expr {[clock seconds] - $started}] s"
  close $out
  file rename -force $report.partial $report
  puts "boundary timing $timing $corner $check: $report"
}
