set hold_corner 1
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/scan_order.tcl

load_stage 4_place

# MACRO CLOCK PINS
# Left on the net, the banks and bitmaps would get a macro tree of their own, clocked well apart
# from the registers that drive their inputs and take their data. Their clock pins come off the
# net while the tree is built and go onto the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[[$block findBTerm clk] getNet] getName]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# TREE
# Clock wires are estimated on M5, where the tree is routed, rather than the platform's average.
# LVT buffers keep the insertion delay short. The skew bound leaves room for the macros, which
# join the leaves after the build.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source tools/hooks/tree_skew.tcl
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_skew_options \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# MACROS ON THE TREE
# Each macro gets a buffer of its own, of the leaf buffers' kind, beside its clock pins and fed
# from the net that drives the nearest free-running leaf buffer. The macro is then clocked with
# the registers around it, at a clean slew. Only nets reached from the clock port through tree
# buffers count, never those behind a clock gate.
set leaves {}
set pending [list [$block findNet $clock_net] NULL]
while {[llength $pending]} {
  lassign $pending net parent
  set pending [lrange $pending 2 end]
  set has_register 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] $net
        }
      }
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
      set has_register 1
    }
  }
  set driver [$net getFirstOutput]
  if {$has_register && $driver ne "NULL" && $parent ne "NULL"} {
    lappend leaves [list $net $parent [$driver getInst]]
  }
}
puts "cts: [llength $leaves] free-running leaf nets"

set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [[lindex $leaf 2] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "no free-running leaf of the clock tree for $name"
  }
  lassign $best leaf parent leaf_buffer
  set buffer_name "clock_macro_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, fed from %s" $name $buffer_name [$leaf getName] \
    [$parent getName]]
}
global_connect
detailed_placement

# REPAIR BEHIND THE TREE
# The SDC is read again so that the port delays count from the tree's mean arrival.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain
}
order_chains_by_tree clk $chains
estimate_parasitics -placement
source tools/hooks/hold_repair.tcl
repair_timing -setup -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_out/reports
report_clock_skew > $reports/5_cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/5_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_cts_slack.rpt
report_tns -digits 1 >> $reports/5_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold_paths.rpt
report_design_area > $reports/5_cts_area.rpt

save_stage 5_cts
