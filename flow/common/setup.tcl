# SESSION
set_thread_count $::env(FLOW_THREADS)
set flow_out $::env(FLOW_OUT)
set flow_top $::env(FLOW_TOP)
set platform_dir $::env(FLOW_PLATFORM_DIR)
source $::env(FLOW_CONFIG)

# LIBRARIES
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Layout repairs keep to the cells that synthesis may use.
set_dont_use $::env(FLOW_DONT_USE)

# CONSTRAINTS
# A query that matches nothing stops the stage, so that no constraint is silently lost.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_raw_$query] eq ""} {
    rename ::$query ::flow_raw_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_raw_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# STAGE DATABASES
proc load_stage {name} {
  read_db $::flow_out/$name.odb
  read_constraints
  set_layers
}

proc save_stage {name} {
  write_db $::flow_out/$name.odb
  write_def $::flow_out/$name.def
}
