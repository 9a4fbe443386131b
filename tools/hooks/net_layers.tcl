# Settings of the layout tool for nets held to a range of layers, sourced by
# flow/ijiraq_flt/strip_nets.tcl. The setting is kept in the database for the later stages.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
