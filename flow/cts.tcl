# Clock trees and timing repair against them

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $out/5_place.odb
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees. The SRAM clock pins stay on the clock, so that the tree builder
# balances them with the registers around them. Taken off and hung on leaf
# buffers after the tree, they came out 20 ps either side of the register
# mean and widened the register spread from 30.5 to 44.0 ps (run S5).
set_wire_rc -clock -layer $clock_wire_layer
tool_hook estimates
set clock_tree_options {}
tool_hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Macro clock pins against the register mean. An SRAM further off than the
# tree's aim moves to the leaf net within reach, under the same gate, whose
# registers switch nearest the mean. The aim stands 5 ps inside the ECO's
# tolerance, which judges the routed tree: routed offsets came out up to
# 1.1 ps beyond the tree stage's (16.5 ps here, 17.2 ps routed). Sizing the
# SRAM's own leaf buffer moved none of them, since their delay lies above it.
estimate_parasitics -placement
set ::clock_tree_built 1
set latencies [register_latencies core_clk slow]
set average [mean [dict values $latencies]]

proc arrival_offset {pin_name} {
    global average
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2 - $average}]
}

# The clock gate above a clock net, or the clock port, through the tree's
# buffers
proc gate_of {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [lmap bterm [$net getBTerms] {$bterm getName}]
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

array unset leaf_latencies
dict for {pin latency} $latencies {
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
    lappend leaf_latencies([$net getName]) $latency
}
set leaves {}
foreach name [array names leaf_latencies] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend leaves [list $net [mean $leaf_latencies($name)] $x $y [gate_of $net]]
        }
    }
}

# Each move is timed on the placement's estimates and kept only where it
# brings the pin nearer the mean: the registers' mean on a leaf does not
# foretell an SRAM's arrival there, since the pin lies further out, and taken
# on that alone half the moves left the SRAM later than before. An SRAM's
# clock pin loads a leaf like 50 registers, so a move is also kept only where
# the leaf's pins stay within clock_move_slew. Two moves without that bound
# left leaves of 14 and 44 registers at 66 and 71 ps, and the ECO's slew
# buffer could not serve them (run N29). The bound is at the slow corner on
# the placement's estimates, 10 ps inside the ECO's aim.
set clock_move_slew 45
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set moves {}
foreach inst [macro_instances] {
    set name [$inst getName]
    set pin [$inst findITerm $macro_clock_pin]
    set offset [arrival_offset $name/$macro_clock_pin]
    if {abs($offset) <= $macro_clock_tolerance - 5} {
        continue
    }
    set box [$pin getBBox]
    set original [$pin getNet]
    set gate [gate_of $original]
    set candidates {}
    foreach leaf $leaves {
        lassign $leaf net latency x y leaf_gate
        if {$leaf_gate eq $gate && $net ne $original
                && abs($x - [$box xCenter]) + abs($y - [$box yCenter]) <= $clock_move_reach * $dbu} {
            lappend candidates [list $net [expr {abs($latency - $average)}]]
        }
    }
    set best [list $original $offset]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
        $pin disconnect
        $pin connect [lindex $candidate 0]
        estimate_parasitics -placement
        set tried [arrival_offset $name/$macro_clock_pin]
        if {abs($tried) < abs([lindex $best 1]) - 2 && [leaf_slew [lindex $candidate 0]] <= $clock_move_slew} {
            set best [list [lindex $candidate 0] $tried]
        }
    }
    $pin disconnect
    $pin connect [lindex $best 0]
    estimate_parasitics -placement
    if {[lindex $best 0] eq $original} {
        lappend moves [format "%-60s %+6.1f ps, none of %d leaves within reach serves" $name $offset \
            [llength $candidates]]
    } else {
        lappend moves [format "%-60s %+6.1f -> %+6.1f ps, %s -> %s" $name $offset [lindex $best 1] \
            [$original getName] [[lindex $best 0] getName]]
    }
}

set report [open [stage_log cts_macros.txt] w]
puts $report "offset of each macro clock pin from the core_clk register mean of [format %.1f $average] ps at the slow corner"
foreach inst [macro_instances] {
    set pin [$inst findITerm $macro_clock_pin]
    puts $report [format "%-70s %+7.1f  on %s" [$inst getName] [arrival_offset [$inst getName]/$macro_clock_pin] \
        [[$pin getNet] getName]]
}
puts $report "\nSRAM clock pins beyond the aim of [expr {$macro_clock_tolerance - 5}] ps:"
puts $report [join $moves \n]
close $report

# ctl_clk gets a tree of three levels against core_clk's ten or more. The two
# are synchronous, so buffers go in at the ctl_clk pin until the mean latency
# of its registers is within half a buffer of core_clk's.
set core_mean [mean [dict values [register_latencies core_clk slow]]]
set ctl_mean [mean [dict values [register_latencies ctl_clk slow]]]
set ctl_bterm [$block findBTerm ctl_clk]
set ctl_location [list [expr {[[$ctl_bterm getBBox] xCenter] / double($dbu)}] \
    [expr {[[$ctl_bterm getBBox] yCenter] / double($dbu) - 2.0}]]
set step 0.0
set delays 0
set alignment [list [format "core_clk mean %.1f ps, ctl_clk mean %.1f ps before" $core_mean $ctl_mean]]
while {$core_mean - $ctl_mean > $step / 2 && $delays < 40} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$ctl_bterm getNet] getName] -location $ctl_location \
        -buffer_name clkdelay_ctl -net_name clkdelay_ctl
    incr delays
    estimate_parasitics -placement
    set previous $ctl_mean
    set ctl_mean [mean [dict values [register_latencies ctl_clk slow]]]
    set step [expr {$ctl_mean - $previous}]
}
lappend alignment [format "%d delay buffers, ctl_clk mean %.1f ps after" $delays $ctl_mean]
detailed_placement

# Timing repair would otherwise size and move the tree's buffers as well,
# which in a trial spread the register latencies from 48 to 97 ps and left
# macros 78 ps late. The tree is held as built, down to the clock gates.
set held 0
foreach port {core_clk ctl_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        $net setDoNotTouch true
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                $inst setDoNotTouch true
                incr held
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
}
lappend alignment "$held clock buffers held through repair"

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again before repair.
read_sdc $flow_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose -report_file_name [stage_log cts_check.txt]

connect_supplies
set report [open [stage_log cts_alignment.txt] w]
puts $report [join $alignment \n]
close $report
write_db $out/6_cts.odb
write_def $out/6_cts.def
write_summary 6_cts [design_figures]
