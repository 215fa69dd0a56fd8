# Insertion delay and skew of each clock, with the port registers and macros

source flow/common.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_cts"}]
set_thread_count $threads
read_corner_libraries
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc $mode_sdc(func)
set_layout_rc
if {[file exists $out/${stage}_slow.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${stage}_$corner.spef
    }
    set parasitics "global-route estimates"
} elseif {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$stage.spef
    }
    set parasitics extracted
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    tool_hook estimates
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

set port_instances [port_registers]

# Latency of each macro clock pin of a clock, as register_latencies gives
# those of the registers
proc macro_latencies {clock corner} {
    global macro_clock_pin
    set latencies {}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    foreach inst [macro_instances] {
        set pin [get_pins [$inst getName]/$macro_clock_pin]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp $pattern $text -> early late]} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

set report [open [stage_log clock_$stage.txt] w]
puts $report "$stage, latency at register clock pins midway between early and late (ps)"
puts $report [format "%-9s %-5s %6s %7s %7s %7s %6s | %5s %9s %6s | %6s %8s %8s" \
    clock corner regs min mean max spread ports port_off beyond macros macro_lo macro_hi]
set groups {}
foreach clock {core_clk ctl_clk} {
    foreach corner {slow fast} {
        set latencies [register_latencies $clock $corner]
        set values [dict values $latencies]
        set average [mean $values]
        set ports 0
        set port_off 0.0
        set beyond 0
        set members(ports) {}
        set members(others) {}
        dict for {pin latency} $latencies {
            if {[dict exists $port_instances [string range $pin 0 [string last / $pin]-1]]} {
                lappend members(ports) $latency
                incr ports
                set off [expr {abs($latency - $average)}]
                set port_off [expr {max($port_off, $off)}]
                if {$off > $port_skew_limit} {
                    incr beyond
                }
            } else {
                lappend members(others) $latency
            }
        }
        set members(srams) [dict values [macro_latencies $clock $corner]]

        # Macro clock pins, judged against the same mean
        set macro_offsets [lmap latency $members(srams) {expr {$latency - $average}}]
        set macro_text [expr {[llength $macro_offsets] ? [format "%6d %+8.1f %+8.1f" [llength $macro_offsets] \
            [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]] : [format "%6d %8s %8s" 0 - -]}]
        puts $report [format "%-9s %-5s %6d %7.1f %7.1f %7.1f %6.1f | %5d %9.1f %6d | %s" $clock $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            $ports $port_off $beyond $macro_text]

        foreach group {srams ports others} {
            if {[llength $members($group)]} {
                lappend groups [list $clock $corner $group [llength $members($group)] \
                    [format %.1f [tcl::mathfunc::min {*}$members($group)]] [format %.1f [mean $members($group)]] \
                    [format %.1f [tcl::mathfunc::max {*}$members($group)]] [format %.1f [expr {[mean $members($group)] - $average}]]]
            }
        }
    }
}
puts $report "\nport_off is the largest distance of a port register from its clock's mean, beyond counts those over $port_skew_limit ps."
puts $report "macro_lo and macro_hi are the macro clock pins' offsets from the mean."
close $report
report_clock_skew >> [stage_log clock_$stage.txt]

# Groups of this stage, for the comparison of stages
set handle [open [stage_log clock_groups_$stage.txt] w]
puts $handle "# $stage, $parasitics: clock corner group pins min mean max offset_from_register_mean (ps)"
puts $handle [join $groups \n]
close $handle

# Tree stage against routed stage, group by group, once both are in
set tree_file [stage_log clock_groups_6_cts.txt]
set routed_file [stage_log clock_groups_8_route.txt]
if {[file exists $tree_file] && [file exists $routed_file]} {
    foreach {name file} [list tree $tree_file routed $routed_file] {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 8 && ![string match #* $line]} {
                lassign $line clock corner group count low average high offset
                set figures($name,$clock,$corner,$group) [list $count $low $average $high $offset]
            }
        }
        close $handle
    }
    set handle [open [stage_log clock_groups.txt] w]
    puts $handle "Clock groups at the tree stage (6_cts, placement estimates) and routed (8_route, extracted), in ps."
    puts $handle "Insertion is the group's mean latency, skew its spread, offset its mean less that of all the clock's registers."
    puts $handle ""
    puts $handle [format "%-9s %-5s %-6s %6s | %9s %6s %7s | %9s %6s %7s | %7s %7s" \
        clock corner group pins tree_ins skew offset route_ins skew offset d_ins d_skew]
    foreach clock {core_clk ctl_clk} {
        foreach corner {slow fast} {
            foreach group {srams ports others} {
                if {![info exists figures(tree,$clock,$corner,$group)] || ![info exists figures(routed,$clock,$corner,$group)]} {
                    continue
                }
                lassign $figures(tree,$clock,$corner,$group) count tree_low tree_mean tree_high tree_offset
                lassign $figures(routed,$clock,$corner,$group) count routed_low routed_mean routed_high routed_offset
                set tree_skew [expr {$tree_high - $tree_low}]
                set routed_skew [expr {$routed_high - $routed_low}]
                puts $handle [format "%-9s %-5s %-6s %6d | %9.1f %6.1f %+7.1f | %9.1f %6.1f %+7.1f | %+7.1f %+7.1f" \
                    $clock $corner $group $count $tree_mean $tree_skew $tree_offset $routed_mean $routed_skew $routed_offset \
                    [expr {$routed_mean - $tree_mean}] [expr {$routed_skew - $tree_skew}]]
            }
        }
    }
    close $handle
}
