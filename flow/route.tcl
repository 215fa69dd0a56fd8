# Detailed routing, started only when global routing left at most a few
# gcell edges over the reserve

source flow/common.tcl
source flow/droute.tcl
set_thread_count $threads

# Global routing leaves 2 to 18 edges over the reserve on M2 and M3 where the
# bank channels open into the spine, each with free tracks, and the count
# moves by about ten between routes of one database; the detailed router has
# cleared them with no violation. Up to groute_overflow_limit such edges
# detailed routing starts, and the count goes into this stage's summary,
# where the stage check holds it to the open items. More means a placement
# that the router should not be asked to mend.
set overflow {}
set handle [open [stage_log 7_groute_summary.txt]]
foreach line [split [read $handle] \n] {
    regexp {^overflow (\d+)} $line -> overflow
}
close $handle
if {$overflow eq {}} {
    error "the global-route summary gives no overflow, so detailed routing is not started"
}
if {$overflow > $groute_overflow_limit} {
    error "global routing left $overflow overflowed gcell edges, more than $groute_overflow_limit, so detailed routing is not started"
}

read_corner_libraries
read_db $out/7_groute.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    error "7_groute.odb holds no global routes"
}

# Every fifth iteration leaves its violations in 8_route_drc-N.rpt, to follow
# convergence while the router runs
set drc [stage_log 8_route_drc.rpt]
set violations [detailed_route_until_clean $drc -drc_report_iter_step 5]
set antennas [check_antennas -report_file [stage_log 8_route_antennas.rpt]]

check_port_buffers
connect_supplies
write_db $out/8_route.odb
write_def $out/8_route.def
write_summary 8_route [concat [design_figures] [list overflow $overflow drc $violations antennas $antennas]]

# Parasitics for the timing reports; the kit has one set of extraction rules,
# which serves both corners. Extraction refuses a layout with shorts, and the
# stage then fails.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_route.spef
