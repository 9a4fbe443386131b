# SCAN PORTS
# Scan ports take 40% of the period of their chain's clock in each mode. The
# stitching puts the APB registers alone on chain 79, so its ports are timed
# against pclk and all others against clk. Their delays count from the same
# reference as the mode's other ports.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference] && $::port_reference eq "pin"} {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
  set core_arrival 0.0
  set apb_arrival 0.0
} else {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set core [list -clock clk]
  set apb [list -clock pclk]
  set core_arrival [expr {$tree_built ? [mean_clock_arrival clk] : 0.0}]
  set apb_arrival [expr {$tree_built ? [mean_clock_arrival pclk] : 0.0}]
}
set core_share [expr {0.4 * [get_property [get_clocks clk] period]}]
set apb_share [expr {0.4 * [get_property [get_clocks pclk] period]}]

set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 79} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$core_share + $core_arrival}] $core_scan_inputs
set_input_delay {*}$core -min [expr {0 + $core_arrival}] $core_scan_inputs
set_output_delay {*}$core -max [expr {$core_share - $core_arrival}] $core_scan_outputs
set_output_delay {*}$core -min [expr {0 - $core_arrival}] $core_scan_outputs

set_input_delay {*}$apb -max [expr {$apb_share + $apb_arrival}] [get_ports {scan_in[79]}]
set_input_delay {*}$apb -min [expr {0 + $apb_arrival}] [get_ports {scan_in[79]}]
set_output_delay {*}$apb -max [expr {$apb_share - $apb_arrival}] [get_ports {scan_out[79]}]
set_output_delay {*}$apb -min [expr {0 - $apb_arrival}] [get_ports {scan_out[79]}]
