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

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers that feed and capture them. Their clock
# pins come off the clock here and go onto the register tree afterwards.
set macro_clocks {}
foreach inst [macro_instances] {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# Trees
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_options {}
tool_hook cts
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Nets below a clock net, through buffers and inverters but not through
# clock gates, that drive register clock pins
proc register_leaves {net} {
    set leaves {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set current [lindex $nets $i]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each macro gets a buffer like the nearest leaf buffer of its clock, fed
# from the same net, so that its clock pin switches with the registers
# about it. The buffer drives the 25 fF pin alone.
array unset leaf_drivers
set count 0
set macro_buffers {}
foreach pair $macro_clocks {
    lassign $pair inst net_name
    if {![info exists leaf_drivers($net_name)]} {
        set leaf_drivers($net_name) {}
        foreach leaf [register_leaves [$block findNet $net_name]] {
            set driver [driver_of $leaf]
            if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
                lappend leaf_drivers($net_name) $driver
            }
        }
        if {![llength $leaf_drivers($net_name)]} {
            error "clock net $net_name has no leaf buffer to hang the macros on"
        }
    }
    set pin [$inst findITerm $macro_clock_pin]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best {}
    set best_distance {}
    foreach driver $leaf_drivers($net_name) {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set macro_net [odb::dbNet_create $block clknet_macro_$count]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    lappend macro_buffers [list $inst $buffer $best]
    incr count
}
connect_supplies
detailed_placement

# Each macro clock pin is then held to the register mean at the slow corner.
# One that is off by more than the tolerance tries its buffer's input one
# level up (when late) or on the leaf net itself (when early), and keeps the
# move only if that brings it closer.
proc macro_offset {inst average} {
    global macro_clock_pin
    set pin [get_pins [$inst getName]/$macro_clock_pin]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2 - $average}]
}

estimate_parasitics -placement
set ::clock_tree_built 1
set average [mean [dict values [register_latencies core_clk slow]]]
set report [open [stage_log cts_macros.txt] w]
puts $report "offset of each macro clock pin from the core_clk register mean of [format %.1f $average] ps at the slow corner"
foreach entry $macro_buffers {
    lassign $entry inst buffer leaf_driver
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set before [macro_offset $inst $average]
    set after $before
    set other NULL
    if {$before > $macro_clock_tolerance} {
        set upper [driver_of $feed]
        if {$upper ne "NULL" && [$upper findITerm A] ne "NULL"} {
            set other [[$upper findITerm A] getNet]
        }
    } elseif {$before < -$macro_clock_tolerance} {
        set other [[$leaf_driver findITerm Y] getNet]
    }
    if {$other ne "NULL"} {
        $input disconnect
        $input connect $other
        estimate_parasitics -placement
        set after [macro_offset $inst $average]
        if {abs($after) >= abs($before)} {
            $input disconnect
            $input connect $feed
            estimate_parasitics -placement
            set after $before
        }
    }
    puts $report [format "%-70s %+7.1f %+7.1f  fed from %s" [$inst getName] $before $after [[$input getNet] getName]]
}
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
