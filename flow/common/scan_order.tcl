# CHAIN ORDER BY THE CLOCK TREE
# Once the tree is built the chains are cut again from the tree's order. Flops of one leaf net follow
# one another, then the leaves of one tree buffer or clock gate, and so on up the tree, so that most
# scan paths start and end on one leaf and the clock paths of two neighbours part late. Siblings follow
# one another by distance, nearest first, which keeps the scan wires short.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A branch below net as {leaf centre count flops} or {node centre count branches}, each flop as
# {inst centre}. An empty branch has count 0.
proc tree_branch {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_scan_flop $inst]} {
      if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
        lappend flops [list $inst [inst_centre $inst]]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        set branch [tree_branch [$output getNet]]
        if {[lindex $branch 2]} {
          lappend branches $branch
        }
      }
    }
  }
  if {[llength $flops]} {
    lappend branches [list leaf [mean_centre [lmap flop $flops {lindex $flop 1}]] [llength $flops] $flops]
  }
  if {[llength $branches] == 0} {
    return [list node {0 0} 0 {}]
  }
  if {[llength $branches] == 1} {
    return [lindex $branches 0]
  }
  set count 0
  set x 0.0
  set y 0.0
  foreach branch $branches {
    set weight [lindex $branch 2]
    incr count $weight
    set x [expr {$x + [lindex $branch 1 0] * $weight}]
    set y [expr {$y + [lindex $branch 1 1] * $weight}]
  }
  return [list node [list [expr {$x / $count}] [expr {$y / $count}]] $count $branches]
}

# The item of items nearest point, by the centre that centre_of gives: its index.
proc nearest_index {items point centre_of} {
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    set item_distance [distance [{*}$centre_of $item] $point]
    if {$best_distance eq "" || $item_distance < $best_distance} {
      set best $index
      set best_distance $item_distance
    }
    incr index
  }
  return $best
}

proc second {item} {
  return [lindex $item 1]
}

# The flops of a branch in chain order, entered from point: {flops exit}.
proc branch_order {branch point} {
  set items [lindex $branch 3]
  set flops {}
  while {[llength $items]} {
    set best [nearest_index $items $point second]
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if {[lindex $branch 0] eq "leaf"} {
      lassign $item inst point
      lappend flops $inst
    } else {
      lassign [branch_order $item $point] branch_flops point
      lappend flops {*}$branch_flops
    }
  }
  return [list $flops $point]
}

proc is_sync_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops with the one nearest the point moved to the front. With avoid_sync set, no first stage
# of a synchronizer is chosen.
proc nearest_to_front {flops point {avoid_sync 0}} {
  set candidates {}
  foreach inst $flops {
    if {!$avoid_sync || ![is_sync_first_stage $inst]} {
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} {
    error "no flop to choose among [llength $flops]"
  }
  set chosen [lindex $candidates [nearest_index $candidates $point inst_centre]]
  set index [lsearch -exact $flops $chosen]
  return [linsert [lreplace $flops $index $index] 0 $chosen]
}

# The net that reaches a chain's first scan input from its scan_in port, behind the port's buffer and
# any buffers or inverter pairs that repair put on the way.
proc chain_head_net {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan_in\[$chain\] does not reach one load"
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_scan_flop $inst] || [string match *__scan_mux [$inst getName]]} {
      return $net
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan_in\[$chain\] passes [$inst getName]"
    }
    set net [net_of $inst Y]
  }
}

# The clock gate above a flop, or none for a free-running one.
proc clock_gate_of {inst} {
  set net [net_of $inst CLK]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      return [$gate getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [net_of $gate A]
  }
}

# Buffers and inverters left without loads once the chains are cut again drove scan inputs alone.
proc remove_unloaded_drivers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

# Cuts the given chains again from the tree of clock port clock. chains lists the chain numbers.
proc order_chains_by_tree {clock chains} {
  set block [ord::get_db_block]
  set root [port_net $block $clock]
  set root_point [port_centre $block $clock]
  lassign [branch_order [tree_branch $root] $root_point] flops
  set count [llength $flops]
  if {$count == 0} {
    error "no scan flops below $clock"
  }
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  if {$per_chain > $::scan_max_length} {
    error "$count flops need chains of $per_chain, over $::scan_max_length"
  }

  set heads {}
  foreach chain $chains {
    dict set heads $chain [chain_head_net $block $chain]
  }
  set old_nets {}
  foreach chain $chains {
    set tail [[port_net $block "scan_out\[$chain\]"] getFirstOutput]
    if {$tail ne "NULL" && [[$tail getInst] findITerm A] ne "NULL"} {
      lappend old_nets [[[$tail getInst] findITerm A] getNet]
    }
  }
  foreach inst $flops {
    set scan_input [scan_input_of $inst]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
    }
  }

  # PORT ENDS
  # The tree's order is cut into equal segments, and the segments go to the chains in the order of
  # their ports along the edge. In each, the flop nearest the scan_in port comes first and the one
  # nearest the scan_out port last, since the ports' paths are timed in the functional mode too.
  set segments {}
  for {set first 0} {$first < $count} {incr first $per_chain} {
    set segment [lrange $flops $first [expr {$first + $per_chain - 1}]]
    set total_x 0.0
    foreach inst $segment {
      set total_x [expr {$total_x + [lindex [inst_centre $inst] 0]}]
    }
    lappend segments [list $segment [expr {$total_x / [llength $segment]}]]
  }
  if {[llength $segments] != [llength $chains]} {
    error "$count flops make [llength $segments] segments of $per_chain for [llength $chains] chains"
  }
  set ports {}
  foreach chain $chains {
    lappend ports [list $chain [expr {([lindex [port_centre $block "scan_in\[$chain\]"] 0] + \
      [lindex [port_centre $block "scan_out\[$chain\]"] 0]) / 2}]]
  }
  set chain_segments {}
  foreach port [lsort -real -index 1 $ports] segment [lsort -real -index 1 $segments] {
    dict set chain_segments [lindex $port 0] [lindex $segment 0]
  }

  set lengths {}
  set crossings 0
  set gate_crossings 0
  foreach chain $chains {
    set segment [nearest_to_front [dict get $chain_segments $chain] [port_centre $block "scan_in\[$chain\]"]]
    set head [lindex $segment 0]
    set segment [lreverse [nearest_to_front [lreverse [lrange $segment 1 end]] \
      [port_centre $block "scan_out\[$chain\]"] 1]]
    set segment [linsert $segment 0 $head]
    set order {}
    foreach inst $segment {
      lappend order [list $inst]
    }
    if {[is_sync_first_stage [lindex $order end 0]]} {
      error "chain $chain ends on synchronizer stage [[lindex $order end 0] getName]"
    }

    set previous [dict get $heads $chain]
    set previous_inst ""
    foreach entry $order {
      set inst [lindex $entry 0]
      [scan_input_of $inst] connect $previous
      if {$previous_inst ne ""} {
        if {[net_of $previous_inst CLK] ne [net_of $inst CLK]} {
          incr crossings
        }
        if {[clock_gate_of $previous_inst] ne [clock_gate_of $inst]} {
          incr gate_crossings
        }
      }
      set previous [net_of $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      set previous_inst $inst
    }
    connect_scan_out $block $chain $previous
    lappend lengths [llength $order]
  }
  set removed [remove_unloaded_drivers $old_nets]
  puts "scan: $count flops below $clock in chains of $lengths after the tree,\
    $crossings links between leaves, $gate_crossings between gates, $removed scan buffers removed"
}
