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
} elseif {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$stage.spef
    }
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set port_instances [port_registers]

set report [open [stage_log clock_$stage.txt] w]
puts $report "$stage, latency at register clock pins midway between early and late (ps)"
puts $report [format "%-9s %-5s %6s %7s %7s %7s %6s | %5s %9s %6s | %6s %8s %8s" \
    clock corner regs min mean max spread ports port_off beyond macros macro_lo macro_hi]
foreach clock {core_clk ctl_clk} {
    foreach corner {slow fast} {
        set latencies [register_latencies $clock $corner]
        set values [dict values $latencies]
        set average [mean $values]
        set ports 0
        set port_off 0.0
        set beyond 0
        dict for {pin latency} $latencies {
            if {[dict exists $port_instances [string range $pin 0 [string last / $pin]-1]]} {
                incr ports
                set off [expr {abs($latency - $average)}]
                set port_off [expr {max($port_off, $off)}]
                if {$off > $port_skew_limit} {
                    incr beyond
                }
            }
        }

        # Macro clock pins, judged against the same mean
        set macro_offsets {}
        set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
        foreach inst [macro_instances] {
            set pin [get_pins [$inst getName]/$macro_clock_pin]
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp $pattern $text -> early late]} {
                lappend macro_offsets [expr {($early + $late) / 2 - $average}]
            }
        }
        set macro_text [expr {[llength $macro_offsets] ? [format "%6d %+8.1f %+8.1f" [llength $macro_offsets] \
            [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]] : [format "%6d %8s %8s" 0 - -]}]
        puts $report [format "%-9s %-5s %6d %7.1f %7.1f %7.1f %6.1f | %5d %9.1f %6d | %s" $clock $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            $ports $port_off $beyond $macro_text]
    }
}
puts $report "\nport_off is the largest distance of a port register from its clock's mean, beyond counts those over $port_skew_limit ps."
puts $report "macro_lo and macro_hi are the macro clock pins' offsets from the mean."
close $report
report_clock_skew >> [stage_log clock_$stage.txt]
