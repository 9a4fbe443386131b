# CLOCK OF A FLOP
# The clock pin's net is followed back through clock gates and buffers to its port.
proc clock_port_of {inst} {
  set net [net_of $inst CLK]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $driver CLK]
    } elseif {[string match BUF* $master]} {
      set net [net_of $driver A]
    } else {
      error "the clock of [$inst getName] passes $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# CHAIN ORDER
# A chain runs north through the west half of its flops and back south through
# the east half, so it starts and ends near its ports on the south edge.
proc snake_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  avoid_sync_end [concat \
    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $flops $half end]]]
}

proc link_chain {block chain order} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [scan_input_of $inst]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  connect_scan_out $block $chain $previous
}

# TOP CHAINS
# The pclk flops form the APB chain alone, so no chain mixes clocks. The core
# flops are cut by x into stripes of equal count, one chain each.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port_of $inst] {
      clk {lappend core_flops $entry}
      pclk {lappend apb_flops $entry}
      default {error "[$inst getName] is clocked by neither clk nor pclk"}
    }
  }
  if {[llength $apb_flops] > $::scan_max_length} {
    error "[llength $apb_flops] pclk flops do not fit one chain of $::scan_max_length"
  }

  set core_chains {}
  for {set chain $::scan_first_chain} {$chain < $::scan_first_chain + $::scan_chains} {incr chain} {
    if {$chain != $::apb_chain} {
      lappend core_chains $chain
    }
  }
  set per_chain [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
  if {$per_chain > $::scan_max_length} {
    error "[llength $core_flops] core flops need chains of $per_chain, over $::scan_max_length"
  }

  set core_flops [lsort -integer -index 1 $core_flops]
  set lengths {}
  foreach chain $core_chains {
    set stripe [lrange $core_flops 0 [expr {$per_chain - 1}]]
    set core_flops [lrange $core_flops $per_chain end]
    link_chain $block $chain [snake_order $stripe]
    lappend lengths [llength $stripe]
  }
  link_chain $block $::apb_chain [snake_order $apb_flops]
  puts "scan: core chains of $lengths, APB chain $::apb_chain of [llength $apb_flops]"
}
