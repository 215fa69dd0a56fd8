# Slack of one stage in one mode, at both corners

source flow/common.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set_thread_count $threads
read_corner_libraries
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc $mode_sdc($mode)
set_layout_rc
set_propagated_clock [all_clocks]
# Parasitics as the stage wrote them: estimates for each corner after global
# routing, one extraction for both after detailed routing. The extraction is
# read into each corner by name: read once, the fast corner's hold came out a
# few ps off the sign-off figure.
if {[file exists $out/${stage}_slow.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
} elseif {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# Paths
set detail [stage_log ${stage}_$mode.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $detail
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $detail
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $detail

# One line for the mode: setup at the slow corner, hold at both. The failing
# counts are of endpoints at any corner.
set table [stage_log ${stage}_slack.txt]
if {![file exists $table]} {
    set handle [open $table w]
    puts $handle [format "%-6s %10s %12s %8s %10s %10s %10s %10s %8s" mode setup_wns setup_tns failing \
        hold_slow hold_tns hold_fast hold_tns failing]
    close $handle
}
proc negative {value} {
    return [expr {min(0.0, $value)}]
}
set handle [open $table a]
puts $handle [format "%-6s %10.1f %12.1f %8d %10.1f %10.1f %10.1f %10.1f %8d" $mode \
    [negative [worst_slack -max -scene slow]] [total_negative_slack -max -scene slow] [sta::endpoint_violation_count max] \
    [negative [worst_slack -min -scene slow]] [total_negative_slack -min -scene slow] \
    [negative [worst_slack -min -scene fast]] [total_negative_slack -min -scene fast] [sta::endpoint_violation_count min]]
close $handle
