# SCAN TWINS
proc scan_twin_of {master} {
  if {![regexp $::scan_flop_pattern [$master getName] -> drive flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [format $::scan_flop_twin $drive $flavour]]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# FLOP SWAP
# The twin is a new instance under the old name, in the old place, with the same data, clock and
# output nets. Scan enable reaches every twin and every clock gate's test enable, including the
# gates that synthesis inferred with a tied-low test enable.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_of [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [net_of $inst $pin]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    odb::dbInst_destroy $inst
    incr swapped
  }

  # MUX-D SCAN
  # The kit has no scan flop with an asynchronous clear, so such a flop keeps its cell and gets a
  # scan multiplexer on D (AO22 with an inverter on scan_en). Its scan input is the AO22's B1.
  set muxed 0
  if {[info exists ::scan_async_pattern]} {
    set mux_master [[ord::get_db] findMaster $::scan_mux_cell]
    set inverter_master [[ord::get_db] findMaster $::scan_inverter_cell]
    foreach inst [$block getInsts] {
      if {![regexp $::scan_async_pattern [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      set data [net_of $inst D]
      set enable_low [odb::dbNet_create $block "${name}__scan_en_n"]
      set muxed_data [odb::dbNet_create $block "${name}__scan_d"]
      set inverter [odb::dbInst_create $block $inverter_master "${name}__scan_inv"]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $enable_low
      set mux [odb::dbInst_create $block $mux_master "${name}__scan_mux"]
      [$mux findITerm A1] connect $data
      [$mux findITerm A2] connect $enable_low
      [$mux findITerm B2] connect $scan_enable
      [$mux findITerm Y] connect $muxed_data
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $muxed_data
      incr muxed
    }
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $muxed given a scan multiplexer, $gates clock gates joined to scan_en"
}

# SCAN INPUTS
proc is_scan_flop {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return 1
  }
  return [expr {[info exists ::scan_async_pattern] && [regexp $::scan_async_pattern $master]}]
}

proc scan_input_of {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]__scan_mux"]
  if {$mux eq "NULL"} {
    error "[$inst getName] has no scan multiplexer"
  }
  return [$mux findITerm B1]
}

# CHAIN STITCHING
# The flops are split by x into stripes of equal count, one chain each, west to east. A chain runs
# south through the west half of its stripe and back north through the east half, so that it starts
# and ends near the pin edge.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count == 0} {
    error "no scan flops to stitch"
  }
  set per_chain [expr {int(ceil(double($count) / $::scan_chains))}]
  if {$per_chain > $::scan_max_length} {
    error "$count flops need chains of $per_chain, over $::scan_max_length"
  }

  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $stripe $half end]]]
    set order [avoid_sync_end $order]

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
    lappend lengths [llength $order]
  }
  puts "scan: $count flops in chains of $lengths"
}

# A chain must not end on the first stage of a synchronizer, so such a flop trades places with
# the one before it.
proc avoid_sync_end {order} {
  set last [[lindex $order end 0] getName]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $last]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      break
    }
  }
  return $order
}

# The scan output port keeps the buffer that synthesis put on its tied-low value; the buffer's
# input moves to the end of the chain.
proc connect_scan_out {block chain net} {
  set port [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
}
