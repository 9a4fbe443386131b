# INPUTS
# The make include passes every input in the environment.
set top     $env(FLOW_TOP)
set out     $env(FLOW_OUT)
set rtl     $env(FLOW_RTL)
set sdcs    $env(FLOW_SDC)

set_thread_count $env(FLOW_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF).
foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}
foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps to the plain DFFHQN flops that have
# an SDFH twin with the same data and output pins. DFFHQx4 has none and is barred.
set_dont_use $env(FLOW_DONT_USE)

# DESIGN
read_rtl -top $top {*}$rtl

if {$env(FLOW_RESETS) ne ""} {
  set_reset_inputs $env(FLOW_RESETS)
}

# Registers keep their RTL names and values, so that the equivalence proof and the sign-off RTL check
# pair them one to one; constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Inferred gates use the same ICG as the RTL's own wrapper; the scan step ties their test enable to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(FLOW_GATE_MIN_BITS)

# CONSTRAINTS
foreach sdc $sdcs {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
synthesize -effort $env(FLOW_SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
write_hints $out/hints
write_netlist $out/synth.v
