# Synthesis of one level with gatesyn, from the variables that tools.mk exports

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names, so the sign-off RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)

# Every constant output gets its own tie cell, which the scan stitch replaces
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Hardened partitions stay instances at the level above
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
# Parameter overrides of the top, for size studies outside the flow
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/netlist.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -fields {fanout} > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
