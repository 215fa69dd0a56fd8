# Global routing, judged for overflow and timing

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use

# Clock nets above the leaves route on M6 and M7 alone. Left free on M4 to
# M7, a stage of the tree whose net ran half on M4 and M5 came out 3 ps later
# against its estimate than one on M6 and M7 (run H2). Placement reads the
# layers of set_layout_rc too and placed differently with these, so they are
# set here and in route.tcl only.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach layers [array names groute_adjustment] {
    set_global_routing_layer_adjustment $layers $groute_adjustment($layers)
}

# Setup, then hold, against the routed wires; everything is then routed
# afresh for the overflow count. The routed clock spreads wider than the tree
# builder's estimate (93 against 78 ps on one trial, 98 once extracted). The
# estimate from the routes also puts the whole core_clk tree about 30 ps late,
# which extraction does not, so ctl_clk keeps the alignment of the tree stage.
# With repair on placement estimates alone, setup stood at -2.7 ps after the
# tree, -89.6 ps on these routes and -53.6 ps once routed (run R3): the
# wires of the hold-queue table's lookup came out longer than estimated, and
# nothing repaired setup against them.
global_route -allow_congestion
estimate_parasitics -global_routing

# Slew against the routes, with the share of each limit that the ECO keeps in
# hand. Left to the ECO, 101 nets from the port buffers and the hold cells
# behind them broke that margin, and the ECO's buffers then cost 50 ps of
# setup on the stream inputs.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
connect_supplies

set congestion [stage_log 7_groute_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Each marker of the congestion report is one gcell edge over capacity
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type:} $line]} {
            incr overflow
        }
    }
    close $handle
}

# Estimates from the routes, one SPEF for each corner (7_groute_slow.spef and _fast)
estimate_parasitics -global_routing -spef_file $out/7_groute.spef
write_summary 7_groute [concat [design_figures] [list overflow $overflow]]
write_db $out/7_groute.odb
