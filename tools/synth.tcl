# Synthesis at the slow corner, run by gatesyn

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Registers keep their names and their polarity, so that the sign-off rtl
# check and eqcheck can pair them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Enables of register groups that the RTL leaves ungated get inferred gates.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Case analysis here cuts paths at scan_mode but does not shut the reset
# bypass of rsq_reset_sync, so a reset pin would reach the outputs through it
# within its one-period bound. OpenSTA cuts that path under scan_mode 0.
set_false_path -from [get_ports {core_rst_n ctl_rst_n}] -to [all_outputs]

# High effort: the RTL misses the clock by about 9% at synthesis, where the
# tool gives some 4% more after layout for five times its time (under five
# minutes here). The operators are built as in the synthesis whose layout
# closed (synth_like.txt, README.rst gives the reason).
synthesize -effort high -like tools/synth_like.txt -stages $out/stages
write_hints $out/hints
report_choices > $out/choices.txt
write_netlist $out/rsq_top.v

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
