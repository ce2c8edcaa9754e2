# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF); the memories' typical
# views follow. LVT and SLVT are both read, and SLVT is taken only where timing pays for its leakage.
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# CELLS
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names, their polarity and even their constant or equal copies, so that the netlist
# pairs with the RTL register by register in the sign-off checks and in the equivalence proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN_NAME) -unit_per_file -ignore_assertions {*}$defines $::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Gates written in the RTL stay, also one whose enable is constant; more are inferred on the remaining enables.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# BUILD
synthesize -effort high -stages $::env(SYNTH_STAGES)

# RESULTS
report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_delay max -group_path_count 10 -format full > $::env(SYNTH_REPORTS)/synth_checks.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
