# Global routing, judged for overflow and timing

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use
foreach layers [array names groute_adjustment] {
    set_global_routing_layer_adjustment $layers $groute_adjustment($layers)
}

# The routed clock wires come out longer than the tree builder's estimate:
# on one trial core_clk's register mean rose by 43 ps and its spread from 78
# to 93 ps, while the short ctl_clk tree stayed as it was. ctl_clk is lined
# up again and hold repaired against the routes, then everything is routed
# afresh for the overflow count.
global_route -allow_congestion
estimate_parasitics -global_routing
set report [open [stage_log groute_alignment.txt] w]
puts $report [align_ctl_clock -global_routing]
close $report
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
