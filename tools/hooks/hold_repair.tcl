# Settings of the layout tool for hold repair of the ends that miss the margin only, sourced by
# flow/LEVEL/cts.tcl, flow/LEVEL/grt.tcl and flow/ijiraq_flt/eco_hold.tcl. By default the repair also
# pads ends that meet the hold margin narrowly, which on release 1.0's slice turned one end under the
# margin at global route into 755 hold buffers, and in the top's hold session at FF four ends into
# 6,914 (run top-hold-3).
set hold_repair_options [list -hold_missed_only]
