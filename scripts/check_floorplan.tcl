# INPUTS
source $::env(FLOW_CONFIG)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Every check prints PASS or FAIL with its figure, and any FAIL makes the exit status 1.
proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set halo [ord::microns_to_dbu $bank_halo]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells, taps and macros over the core, as the floorplan was sized.
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {[lindex $core_box 2] - [lindex $core_box 0]}]] * \
  [um [expr {[lindex $core_box 3] - [lindex $core_box 1]}]]}]
set util [expr {$used / $core_area}]
verdict utilization [expr {abs($util - $util_target) <= $util_tolerance}] \
  [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" \
    [expr {100 * $util}] $core_area [expr {100 * $util_target}] [expr {100 * $util_tolerance}]]

# MACRO EDGES
# A macro edge faces cells unless it lies on the core's edge or against another macro. Every such
# edge keeps the halo free of rows and of cell centres; a global placement may still let cells
# overlap a halo, which legalization then removes.
proc edge_band {box side width} {
  lassign $box x0 y0 x1 y1
  switch $side {
    west  { list [expr {$x0 - $width}] $y0 $x0 $y1 }
    east  { list $x1 $y0 [expr {$x1 + $width}] $y1 }
    south { list $x0 [expr {$y0 - $width}] $x1 $y0 }
    north { list $x0 $y1 $x1 [expr {$y1 + $width}] }
  }
}

proc faces_cells {box side} {
  set probe [edge_band $box $side 1]
  lassign $probe px0 py0 px1 py1
  lassign $::core_box cx0 cy0 cx1 cy1
  if {$px0 < $cx0 || $py0 < $cy0 || $px1 > $cx1 || $py1 > $cy1} {
    return 0
  }
  foreach other $::macros {
    if {[overlaps $probe [box_of $other]]} {
      return 0
    }
  }
  return 1
}

set halo_faults {}
foreach macro $macros {
  set box [box_of $macro]
  foreach side {west east south north} {
    if {![faces_cells $box $side]} {
      continue
    }
    set band [edge_band $box $side $halo]
    foreach row [$block getRows] {
      if {[overlaps $band [box_of $row]]} {
        lappend halo_faults "row [$row getName] in the $side halo of [$macro getName]"
      }
    }
    foreach cell $cells {
      lassign [box_of $cell] x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x0 + $x1) / 2 + 1}] [expr {($y0 + $y1) / 2 + 1}]]
      if {[$cell getPlacementStatus] ne "NONE" && [overlaps $band $centre]} {
        lappend halo_faults "[$cell getName] in the $side halo of [$macro getName]"
      }
    }
  }
}
verdict halos [expr {![llength $halo_faults]}] \
  "[llength $macros] macros, [llength $halo_faults] intrusions [lrange $halo_faults 0 2]"

# MACRO ORIENTATION
# Each macro's signal pins must face cells, and each bank must have the orientation that the
# settings give its column.
proc pin_side {macro} {
  set box [box_of $macro]
  lassign $box x0 y0 x1 y1
  set counts {west 0 east 0 south 0 north 0}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - $x0}] east [expr {$x1 - [$pin xMax]}] \
      south [expr {[$pin yMin] - $y0}] north [expr {$y1 - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set expected {}
foreach column $bank_columns {
  lassign $column name wrappers orient
  foreach wrapper $wrappers {
    dict set expected $wrapper $orient
  }
}
foreach entry $bitmap_macros {
  dict set expected {*}$entry
}
set orient_faults {}
foreach macro $macros {
  set name [$macro getName]
  set side [pin_side $macro]
  if {![faces_cells [box_of $macro] $side]} {
    lappend orient_faults "$name has its pins on the $side edge, away from the logic"
  }
  set wrapper [lindex [split $name .] 0]
  if {[dict exists $expected $wrapper] && [dict get $expected $wrapper] ne [$macro getOrient]} {
    lappend orient_faults "$name is [$macro getOrient], not [dict get $expected $wrapper]"
  }
}
verdict orientation [expr {![llength $orient_faults]}] \
  "[llength $macros] macros, [llength $orient_faults] faults [lrange $orient_faults 0 2]"

# PIN SIDES AND LAYERS
set edge_index [dict get {left 0 bottom 1 right 2 top 3} $pin_edge]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_faults "[$bterm getName] is not placed"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[lindex $box $edge_index] != [lindex $die_box $edge_index]} {
        lappend pin_faults "[$bterm getName] is off the $pin_edge edge"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend pin_faults "[$bterm getName] is above $max_routing_layer"
      }
    }
  }
}
verdict pins [expr {![llength $pin_faults]}] \
  "[llength [$block getBTerms]] ports on the $pin_edge edge, [llength $pin_faults] faults [lrange $pin_faults 0 2]"

# ROUTING LAYERS
# The settings must stop at the slice's top layer, and no pin or supply shape may go above it.
# Signal wires are not read here; a placed DEF has none.
set layer_faults {}
if {$max_routing_layer ne "M6"} {
  lappend layer_faults "the flow routes up to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
        lappend layer_faults "[$net getName] has a supply shape on [$layer getName]"
        break
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
if {[lsort -unique $supply_pins] ne "M6"} {
  lappend layer_faults "supply pins are on [lsort -unique $supply_pins], not M6 alone"
}
verdict layers [expr {![llength $layer_faults]}] \
  "routing M1 to $max_routing_layer, supply pins on [lsort -unique $supply_pins], [llength $layer_faults] faults [lrange $layer_faults 0 2]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins to the buffer of its scan_out port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$iterm getNet]
  }
  return "too deep"
}

# Repair may have put buffers or inverters on a chain's nets, so the search passes through them.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set scan_faults {}
set lengths {}
set stitched {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set roots {}
  set last ""
  set reaches_out 0
  while {1} {
    set flops {}
    foreach load [chain_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {$object eq "scan_out\[$chain\]"} {
        set reaches_out 1
      }
    }
    if {![llength $flops]} {
      break
    }
    if {[llength $flops] > 1} {
      lappend scan_faults "chain $chain forks after $last"
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $stitched [$next getName]]} {
      lappend scan_faults "chain $chain meets [$next getName] twice"
      break
    }
    dict set stitched [$next getName] $chain
    incr length
    set last [$next getName]
    dict set roots [clock_root [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend scan_faults "chain $chain stops at $last"
      break
    }
  }
  if {!$reaches_out} {
    lappend scan_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $scan_max_length} {
    lappend scan_faults "chain $chain holds $length flops"
  }
  if {[dict size $roots] != 1} {
    lappend scan_faults "chain $chain has clocks [dict keys $roots]"
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last]} {
      lappend scan_faults "chain $chain ends on synchronizer stage $last"
    }
  }
  lappend lengths $length
}
set unstitched 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
  }
}
if {$chain != $scan_chains} {
  lappend scan_faults "$chain chains, not $scan_chains"
}
if {$unstitched} {
  lappend scan_faults "$unstitched scan flops are on no chain"
}
verdict scan [expr {![llength $scan_faults]}] \
  "$chain chains of $lengths flops, at most $scan_max_length, [llength $scan_faults] faults [lrange $scan_faults 0 2]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
