# STRIP REPEATERS
# The strips' fast nets (strip_nets.tcl) get their repeaters here, before repair: a chain of strong
# buffers along the strip, one every $strip_repeater_pitch um, from the driver towards its farthest
# loads, each load joining the chain at the nearest buffer behind it. Repair left to itself put a
# weak buffer every 40 um or so, over 7,000 in the north strip alone (run top-route-3), and the far
# hops took about 1.1 ps/um. Repair may still resize these buffers and add its own. Buffers already
# on these nets, from timing-driven placement, are taken out first.
proc strip_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}
proc strip_is_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}
proc strip_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($strip_repeater_pitch * $dbu)}]

# The row's buffer line: a few um into the strip from the slices' pin edge.
set slice_box [[$block findInst u_slice0] getBBox]
set north_line [expr {[$slice_box yMax] + round($strip_repeater_offset * $dbu)}]
set slice_box [[$block findInst u_slice4] getBBox]
set south_line [expr {[$slice_box yMin] - round($strip_repeater_offset * $dbu)}]

# The real driver of each fast net, behind any buffers.
set roots {}
foreach sta_net [get_nets -of_objects $fast_pins] {
  set net [sta::sta_to_db_net $sta_net]
  set driver [strip_driver $net]
  while {$driver ne "NULL" && [strip_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [strip_driver $net]
  }
  if {$driver eq "NULL"} {
    error "strip repeaters: net [$net getName] has no driver"
  }
  dict set roots [$net getName] $net
}

# Every buffer in the trees behind those drivers.
set buffers {}
dict for {name net} $roots {
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [strip_is_buffer $inst] && ![dict exists $buffers [$inst getName]]} {
        dict set buffers [$inst getName] 1
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[dict size $buffers]} {
  remove_buffers [get_cells [dict keys $buffers]]
}
puts "strip repeaters: [dict size $buffers] buffers taken out of [dict size $roots] nets"

# The chains.
set inserted 0
dict for {name net} $roots {
  set net [$block findNet $name]
  set driver [strip_driver $net]
  lassign [strip_xy $driver] driver_x driver_y
  set line ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && $iterm ne $driver} continue
    set inst [$iterm getInst]
    if {[string match u_slice* [$inst getName]]} {
      regexp {u_slice(\d)} [$inst getName] -> index
      set line [expr {$index < 4 ? $north_line : $south_line}]
    }
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {$line eq ""} {
    error "strip repeaters: net $name meets no slice"
  }
  foreach direction {1 -1} {
    set side {}
    foreach iterm $loads {
      lassign [strip_xy $iterm] x y
      if {($x - $driver_x) * $direction > 0.75 * $pitch} {
        lappend side [list $iterm $x]
      }
    }
    if {![llength $side]} continue
    set side [lsort -real -index 1 -decreasing [lmap entry $side {
      list [lindex $entry 0] [expr {([lindex $entry 1] - $driver_x) * $direction}]
    }]]
    set far [lindex $side 0 1]
    set reach [expr {$far - $pitch / 3}]
    set behind {}
    while {$reach > $pitch / 2} {
      set pins $behind
      set rest {}
      foreach entry $side {
        if {[lindex $entry 1] >= $reach} {
          lappend pins [sta::db_to_sta_pin [lindex $entry 0]]
        } else {
          lappend rest $entry
        }
      }
      set side $rest
      if {[llength $pins]} {
        set x [expr {($driver_x + $direction * $reach) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $strip_repeater_cell -load_pins $pins \
          -location [list $x [expr {$line / double($dbu)}]] -buffer_name strip_rep]
        set behind [list [get_pins [get_name $buffer]/A]]
        incr inserted
      }
      set reach [expr {$reach - $pitch}]
    }
  }
}
puts "strip repeaters: $inserted buffers of $strip_repeater_cell, one every $strip_repeater_pitch um"
