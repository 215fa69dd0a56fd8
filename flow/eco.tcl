# ECO on the routed design: the last setup and hold misses

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $out/9_fill.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/8_route.spef
}
set block [ord::get_db_block]

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set repair_setup [expr {$setup_before < 0 && $setup_before >= $eco_setup_reach && $setup_failing <= $eco_endpoints}]
set repair_hold [expr {$hold_before < 0 && $hold_failing <= $eco_endpoints}]
set notes [list [format "before: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
    $setup_before $setup_failing $hold_before $hold_failing]]

if {$repair_setup || $repair_hold} {

    # Every cell as it stands, to find what the repair changes
    array unset before
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement

    # Nets on new, resized or moved cells lose their wires and are routed
    # again; the rest keep theirs
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[info exists before($name)] && $before($name) eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [stage_log 10_eco_drc.rpt] -droute_end_iter $droute_iterations \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1
    filler_placement $fill_masters
    connect_supplies
    lappend notes "rerouted [dict size $touched] nets"
} else {
    if {$setup_before < $eco_setup_reach || $setup_failing > $eco_endpoints} {
        lappend notes "setup left alone: the miss is beyond what an ECO should mend"
    }
    lappend notes "nothing changed"
}

write_db $out/10_eco.odb
write_def $out/10_eco.def
if {$repair_setup || $repair_hold} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/10_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/10_eco.spef
    }
    lappend notes [format "after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
} else {
    file copy -force $out/8_route.spef $out/10_eco.spef
}

set report [open [stage_log 10_eco.txt] w]
puts $report [join $notes \n]
close $report
write_summary 10_eco [concat [design_figures] [list setup_repaired $repair_setup hold_repaired $repair_hold]]
