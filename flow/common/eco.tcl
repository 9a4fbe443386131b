# BASE DATABASE
# The ECO starts from the base revision's final database, which is read as it was signed off.
proc load_base {} {
  read_db $::env(FLOW_ECO_BASE)/6_final.odb
  read_constraints
  set_propagated_clock [all_clocks]
  set_layers
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# TOUCHED NETS
# Every net whose pins change is noted. Before the incremental route, nets left without pins go with
# their wires, and the others lose their wires, so that each is routed anew.
set eco_touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc clear_touched_wires {} {
  set block [ord::get_db_block]
  set destroyed 0
  set cleared 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr destroyed
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [dict size $::eco_touched] nets touched, $destroyed gone, $cleared to route again"
}

# PATCH
# The patch file lists the cells to sweep, the new nets and cells and every pin that they connect or
# that moves to a new net. New registers take their scan twin.
proc apply_patch {patch} {
  uplevel #0 [list source $patch]
  set block [ord::get_db_block]

  foreach entry $::eco_removed {
    set inst [find_inst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
  }

  foreach entry $::eco_nets {
    set name [lindex $entry 0]
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name is in the base already"
    }
    odb::dbNet_create $block $name
  }

  set clocks {}
  foreach entry $::eco_registers {
    dict set clocks [lindex $entry 0] [lindex $entry 1]
  }
  set registers {}
  set added {}
  foreach entry $::eco_cells {
    lassign $entry name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    if {[dict exists $clocks $name]} {
      set master [scan_twin_of $master]
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: instance $name is in the base already"
    }
    # Brackets in a name are kept escaped, as the netlist reader keeps the base's register names.
    # Unescaped, the DEF names a new register apart from its pins in the sign-off's parasitics.
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    if {[dict exists $clocks $name]} {
      dict set registers [$inst getName] [dict get $clocks $name]
    }
  }

  foreach entry $::eco_pins {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  global_connect
  puts "eco: [llength $::eco_removed] cells swept, [llength $added] added, [llength $::eco_pins] pins connected"
  return [list $added $registers]
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells and pins that it shares nets with, so the
# new cone stands beside the logic that it replaces. Detailed placement then finds free sites with
# every other cell locked, so no cell of the base moves.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc seed_places {cells} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set place [pin_place $other]
            if {[llength $place]} {
              lappend xs [lindex $place 0]
              lappend ys [lindex $place 1]
            }
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "eco: [$inst getName] shares no net with a placed cell"
    }
  }
}

proc place_new_cells {cells} {
  seed_places $cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# CLOCK LEAVES
# A new register joins the free-running leaf of its clock whose buffer stands nearest. Leaves are the
# nets that tree buffers drive from the clock port and that clock registers; nets behind a clock gate
# never count.
proc free_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_scan_flop $inst]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [list $net [$driver getInst] $registers]
    }
  }
  return $leaves
}

proc join_clock_leaf {inst port} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e12
  foreach leaf [free_leaves $port] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "eco: no free-running leaf of $port for [$inst getName]"
  }
  lassign $best net buffer loads
  [$inst findITerm CLK] connect $net
  touch $net
  puts [format "eco: %s on leaf %s of %s (%d registers), %.1f um from its buffer" [$inst getName] \
    [$net getName] [$buffer getName] $loads [ord::dbu_to_microns $best_distance]]
}

# SCAN CHAINS
# A new register goes into the chain of the nearest scan flop on the same clock, right behind it, and
# takes that flop's scan enable. The chain keeps its order otherwise, and no chain mixes clocks. The
# scan input that followed the flop is found through the buffers on its output.
proc flops_of_clock {port} {
  set flops [dict create]
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_scan_flop $inst]} {
        dict set flops $inst 1
      }
    }
  }
  return $flops
}

proc scan_successor {flop} {
  set pending [list [net_of $flop QN]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[is_scan_flop $inst] && $load eq [scan_input_of $inst]} {
        return $load
      }
      if {[string match *__scan_mux [$inst getName]] && $pin eq "B1"} {
        return $load
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [net_of $inst Y]
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return $load
          }
        }
        lappend pending $output
      }
    }
  }
  error "eco: no scan path behind [$flop getName]"
}

proc join_scan_chain {inst port} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach other [dict keys [flops_of_clock $port]] {
    if {$other eq $inst || [[scan_input_of $other] getNet] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop near [$inst getName]"
  }
  set successor [scan_successor $best]
  set chain_net [$successor getNet]
  set output [net_of $inst QN]
  $successor disconnect
  $successor connect $output
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [net_of $best SE]
  foreach net [list $chain_net $output [net_of $best SE]] {
    touch $net
  }
  puts "eco: [$inst getName] in the chain behind [$best getName], ahead of\
    [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# REPAIR OF THE NEW LOGIC
# While the ECO repairs, every cell of the base is dont_touch and locked, and so is every base net
# outside the ECO's paths: the nets that it touched and those that the new cells drive through base
# logic up to the next register. Repair then sizes the new cells and buffers the ECO's paths, and no
# base cell moves to make room. With every base net free, repair at the top chased the base's own setup
# misses with 680 buffers, and the legalizer moved 18 base buffers. The marks are lifted before the
# database is saved.
proc eco_paths {cells} {
  set free $::eco_touched
  set pending {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set free [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$load getIoType] ne "INPUT" || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $free [$next getName]]} {
          lappend pending $next
        }
      }
    }
  }
  return $free
}

proc hold_base {cells} {
  set block [ord::get_db_block]
  set instances {}
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} {
      continue
    }
    lappend instances [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set free [eco_paths $cells]
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch $instances
  set_dont_touch $nets
  puts "eco: [llength $instances] base cells and [llength $nets] base nets held for repair"
  return [list $instances $nets $locked]
}

proc release_base {held} {
  lassign $held instances nets locked
  unset_dont_touch $instances
  unset_dont_touch $nets
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new_cells {} {
  detailed_placement
  check_placement -verbose
}

# SLICE EDGES
# The slice's abstract blocks M1 to M6 over its whole area and leaves M7 open. The incremental route
# of an ECO then ran new nets on M7 just inside a slice's west edge and stepped off it on M6 across the
# edge, which shorts with the abstract (run top-eco-5: two markers that the router could not mend,
# nor route otherwise when the nets were routed again from their global routes). The base's own route
# keeps M7 out of a band 0.4 um wide inside each west and east edge, so the ECO's routing is kept out
# of it by an obstruction there, taken away again before the database is saved.
proc block_slice_edges {layer width} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set band [ord::microns_to_dbu $width]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach {x1 x2} [list [$box xMin] [expr {[$box xMin] + $band}] [expr {[$box xMax] - $band}] [$box xMax]] {
      lappend obstructions [odb::dbObstruction_create $block $tech_layer $x1 [$box yMin] $x2 [$box yMax]]
    }
  }
  puts "eco: [llength $obstructions] bands of $width um on $layer inside the slices' west and east edges"
  return $obstructions
}

proc unblock_slice_edges {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
