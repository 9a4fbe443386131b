set hold_corner 1
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/checks.tcl

load_stage 5_route
source flow/ijiraq_flt/strip_nets.tcl
set_dont_use [get_lib_cells -quiet [lsearch -all -inline -not $::env(FLOW_DONT_USE) SDF*]]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}]
set reports $flow_out/reports
set rules $platform_dir/rcx_patterns.rules

# ECO ON THE ROUTED TOP
# The sign-off of the routed top (run top-route-7) found what the route stage's repair had left:
# 43 pins of the scan enable over the slew limit by up to 20 ps, hold misses of up to 14 ps at
# lookup inputs and one setup miss of 7 ps. The repair goes on from the routed database with margins
# on all three, since its own extraction reads them a little better than the sign-off's.
source tools/hooks/extraction.tcl
source tools/hooks/routed_repair.tcl
extract_for_timer $rules
global_route -start_incremental

# HOLD BUFFERS ON LATE PATHS
# Hold repair behind the tree worked on estimated clock arrivals. Some of its buffers now sit on
# paths that miss setup while their hold slack is 90 ps (slice 7's response into its FIFO's counter,
# run top-route-8). Such buffers are taken out, from the endpoint back, as long as every buffer taken
# from a path keeps the hold margin with the delays of all the others gone.
proc hold_buffer_delay {pin} {
  set path [find_timing_paths -path_delay min -through $pin]
  set slack [get_property $path slack]
  set before ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [list $slack [expr {$arrival - $before}]]
    }
    set before $arrival
  }
  error "eco: no arrival at [get_full_name $pin]"
}

proc trim_hold_buffers {setup_limit hold_keep} {
  set removed [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_limit] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match hold* [get_full_name $cell]] \
          && [get_property $pin direction] eq "output"} {
        set outputs [linsert $outputs 0 $pin]
      }
    }
    set worst ""
    set total 0.0
    foreach pin $outputs {
      set name [get_full_name [get_cells -of_objects $pin]]
      lassign [hold_buffer_delay $pin] slack delay
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$worst - $total - $delay < $hold_keep} {
        break
      }
      set total [expr {$total + $delay}]
      dict set removed $name $delay
    }
  }
  return [dict keys $removed]
}

set trimmed [trim_hold_buffers 25.0 25.0]
puts "eco: [llength $trimmed] hold buffers on late paths taken out"
if {[llength $trimmed]} {
  remove_buffers {*}$trimmed
}

# LIMITS
# The scan enable is held at 0 by case analysis in the flow's constraints, so repair leaves its slew
# alone, while the sign-off holds it to the limit in the shift mode. Its case is lifted for this
# repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_margin 10
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64

# TIMING
# The margins cover the difference between this extraction and the sign-off's: setup read up to 19 ps
# better here and hold up to 5 ps better on the ends that decided (run top-route-8).
set violations [repair_on_routes $rules 4 10.0 8.0 $slew_margin]
if {$violations} {
  error "eco: $violations router markers left"
}

# REPORTS
extract_for_timer $rules
report_worst_slack -max -digits 1 > $reports/5_eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/5_eco_slack.rpt
report_tns -digits 1 >> $reports/5_eco_slack.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_limits.rpt

save_stage 5_eco
