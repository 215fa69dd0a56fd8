# ECO on the routed design: the last setup and hold misses

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $out/9_fill.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $out/8_route.spef
}
time_reset_pins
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
    # Only the ends that miss are mended. With the margin of the earlier
    # stages, every end within 5 ps got a delay cell as well: 5,168 cells and
    # 10,258 nets routed again for one end that missed by 3.4 ps.
    if {$repair_hold} {
        unset_dont_use [get_lib_cells $hold_cells]
        set eco_hold_options {}
        tool_hook eco
        repair_timing -hold -hold_margin 0 {*}$eco_hold_options
    }

    # Only new and resized cells move in legalization; the rest stay where
    # they are routed
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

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
    set drc [stage_log 10_eco_drc.rpt]
    detailed_route -output_drc $drc -droute_end_iter $droute_iterations \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1
    filler_placement $fill_masters
    connect_supplies
    lappend notes "rerouted [dict size $touched] nets"
} else {
    if {$setup_before < $eco_setup_reach || $setup_failing > $eco_endpoints} {
        lappend notes "setup left alone: the miss is beyond what an ECO should mend"
    }
    if {$hold_failing > $eco_endpoints} {
        lappend notes "hold left alone: the miss is beyond what an ECO should mend"
    }
    lappend notes "nothing changed"
}

# Each violation of the router's report starts with its type
set violations 0
if {[info exists drc] && [file exists $drc]} {
    set handle [open $drc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type:} $line]} {
            incr violations
        }
    }
    close $handle
}

write_db $out/10_eco.odb
write_def $out/10_eco.def
if {$repair_setup || $repair_hold} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/10_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/10_eco.spef
    }
    lappend notes [format "after: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
        [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min]]
} else {
    file copy -force $out/8_route.spef $out/10_eco.spef
}

set report [open [stage_log 10_eco.txt] w]
puts $report [join $notes \n]
close $report
write_summary 10_eco [concat [design_figures] [list setup_repaired $repair_setup hold_repaired $repair_hold drc $violations]]
