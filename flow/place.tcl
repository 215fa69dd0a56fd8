# Placement with scan stitching, design repair and placed timing

source flow/common.tcl
set_thread_count $threads
read_timing_libraries
read_db $out/4_pdn.odb
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use

# Before the tree is built each clock gate drives all its registers' clock
# pins alone. Rows of gates side by side then drew one rail down by 3%, so
# each gate keeps a few free sites on either side.
set_placement_padding -masters [get_lib_cells ICG*] -left 4 -right 4

# First placement, only to give the scan chains their order
global_placement -density $place_density
source flow/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Slew, capacitance and fanout; this also builds the scan_en and reset trees
repair_design
detailed_placement

# Setup repair against the placed wires. Without it the placed netlist kept
# the synthesis sizes, which assume wires by fan-out alone, and missed by
# 393 ps; with it, by 180 ps. A higher price on area (set_opt_config
# -area_per_period 20) gained nothing further: the paths left are deep logic
# behind the SRAMs' 240 ps read, which sizing cannot shorten.
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose -report_file_name [stage_log place_check.txt]

# Placed timing in each at-speed mode, clocks still ideal. Each mode's SDC
# is read over the one before; they differ only in case analysis, which each
# sets in full.
connect_supplies
estimate_parasitics -placement
set timing [stage_log place_timing.txt]
file delete $timing
foreach mode {func mbist} {
    read_sdc $mode_sdc($mode)
    set report [open $timing a]
    puts $report "== $mode"
    close $report
    report_wns -digits 1 >> $timing
    report_tns -digits 1 >> $timing
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
}

# Static IR drop with the specification's macro power, fed from the top straps.
# Activity propagated through the CRC's XOR trees comes out at several
# toggles a cycle, which no glitch-free net reaches, so every net is given
# a flat 20% toggle rate here. Sign-off measures with the workload instead.
set_power_activity -global -activity 0.2
foreach inst [macro_instances] {
    set power $macro_mw([[$inst getMaster] getName])
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file [stage_log ir_$net.csv]
}

write_db $out/5_place.odb
write_def $out/5_place.def
