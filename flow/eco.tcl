# ECO on the routed design: a check of the clock pins against their clock's
# mean arrival, then the last setup and hold misses

source flow/common.tcl
source flow/droute.tcl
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
set dbu [$block getDbUnitsPerMicron]
set notes {}
set changed 0
set drc [stage_log 10_eco_drc.rpt]
file delete $drc

# The nets given lose their wires and are routed again, the rest keep theirs;
# the design is then extracted afresh
proc reroute {nets} {
    global drc platform out
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route_until_clean $drc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/10_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/10_eco.spef
    }
}

# Every cell as it stands, to find what a repair changes
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# After a repair only new and resized cells move in legalization, and the
# nets on new, resized or moved cells are routed again; the rest keep their
# wires
proc legalize_and_reroute {before {nets {}}} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name]
                eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    reroute [dict values $touched]
    return [dict size $touched]
}

# Only the ends under the floor are mended. With the margin of the earlier
# stages, every end within 5 ps got a delay cell as well: 5,168 cells and
# 10,258 nets routed again for one end that missed by 3.4 ps. Sign-off read
# hold 2.4 ps below the flow on the layout of run S5 (+2.4 against +4.8 ps),
# so the floor stands a little above that.
set eco_hold_floor 3.0

proc mend_hold {} {
    global hold_cells eco_hold_options eco_hold_floor
    unset_dont_use [get_lib_cells $hold_cells]
    set eco_hold_options {}
    tool_hook eco
    repair_timing -hold -hold_margin $eco_hold_floor {*}$eco_hold_options
}

proc arrival_at {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

remove_fillers

# Ports. Placement gives each signal port a buffer beside its pin.
check_port_buffers

# Slew. Sign-off reads slews on the routed wires a little higher than the
# flow does: on run S1 three pins stood at up to 340 ps against the 320 ps
# limit, where the flow saw none over it. Design repair keeps a share of each
# limit in hand on the routed design.
global_route -start_incremental
set before [cell_states]
repair_design -slew_margin $eco_slew_margin
lappend notes "rerouted [legalize_and_reroute $before] nets for design repair"
set changed 1

# Clock pin slew. Sign-off bounds the slew at register and macro clock pins
# (60 ps at the typical corner). The router can take a leaf wire a long way
# round a macro's pin channel, so a pin whose slew at the slow corner exceeds
# the aim gets a buffer beside it, and the long wire then ends at the
# buffer's input. The aim is taken at the slow corner, which reads about 6 ps
# above the typical corner on such a pin. More leaves over the aim than
# eco_clock_slew_nets point at the tree stage, and the ECO stops there.
set eco_clock_slew 55.0
set eco_clock_slew_nets 10

proc clock_slews {} {
    global macro_clock_pin
    set slews {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            dict set slews [get_full_name $pin] [get_property $pin slew_max]
        }
    }
    foreach inst [macro_instances] {
        set name [$inst getName]/$macro_clock_pin
        dict set slews $name [get_property [get_pins $name] slew_max]
    }
    return $slews
}

proc slow_clock_pins {slews aim} {
    set found {}
    dict for {pin slew} $slews {
        if {$slew > $aim} {
            lappend found [format "%-70s %6.1f ps" $pin $slew]
        }
    }
    return $found
}

set slews [clock_slews]
set slow_pins [slow_clock_pins $slews $eco_clock_slew]
lappend notes [format "clock pin slew at most %.1f ps at the slow corner over %d pins; %d over the aim of %.1f ps" \
    [tcl::mathfunc::max {*}[dict values $slews]] [dict size $slews] [llength $slow_pins] $eco_clock_slew]
set leaves {}
foreach line $slow_pins {
    set pin [lindex $line 0]
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    set iterm [$inst findITerm [string range $pin [string last / $pin]+1 end]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
if {[dict size $leaves] > $eco_clock_slew_nets} {
    set report [open [stage_log 10_eco.txt] w]
    puts $report [join [concat $notes $slow_pins] \n]
    close $report
    error "[dict size $leaves] clock leaves with pins over the slew aim, to be mended at the tree stage:\n[join $slow_pins \n]"
}
if {[dict size $leaves]} {
    set before [cell_states]
    global_route -start_incremental
    set index 0
    dict for {name iterms} $leaves {
        set net [$block findNet $name]
        $net setDoNotTouch false
        set xs {}
        set ys {}
        set pins {}
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set location [list [expr {[mean $xs] / double($dbu)}] [expr {[mean $ys] / double($dbu)}]]
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -location $location \
            -buffer_name clock_slew_$index -net_name clock_slew_$index
        $net setDoNotTouch true
        lappend notes "clock leaf $name: a buffer beside [llength $pins] pins"
        incr index
    }
    lappend notes "rerouted [legalize_and_reroute $before] nets for the clock pin slew"
    foreach inst [$block getInsts] {
        if {[string match clock_slew_* [$inst getName]]} {
            $inst setDoNotTouch true
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getNet] setDoNotTouch true
                }
            }
        }
    }
    set slews [clock_slews]
    set slow_pins [slow_clock_pins $slews $eco_clock_slew]
    lappend notes [format "clock pin slew after the buffers: at most %.1f ps, %d over the aim" \
        [tcl::mathfunc::max {*}[dict values $slews]] [llength $slow_pins]]
    if {[llength $slow_pins]} {
        set report [open [stage_log 10_eco.txt] w]
        puts $report [join [concat $notes $slow_pins] \n]
        close $report
        error "clock pins over the slew aim after the ECO's buffers:\n[join $slow_pins \n]"
    }
}

# Clock pins. A port register beyond the skew target, or an SRAM beyond the
# macro tolerance, is a fault of the tree and goes back to the tree stage:
# the ECO names it and stops, and mends nothing in the tree.
set latencies [register_latencies core_clk slow]
set average [mean [dict values $latencies]]
set ports [port_registers]
set far {}
dict for {pin latency} $latencies {
    set name [string range $pin 0 [string last / $pin]-1]
    if {[dict exists $ports $name] && abs($latency - $average) > $port_skew_target} {
        lappend far [format "%-60s %+6.1f ps, target %d" $pin [expr {$latency - $average}] $port_skew_target]
    }
}
foreach inst [macro_instances] {
    set offset [expr {[arrival_at [$inst getName]/$macro_clock_pin] - $average}]
    if {abs($offset) > $macro_clock_tolerance} {
        lappend far [format "%-60s %+6.1f ps, tolerance %d" [$inst getName]/$macro_clock_pin $offset $macro_clock_tolerance]
    }
}
lappend notes [format "core_clk register mean %.1f ps at the slow corner; %d clock pins beyond their bound" \
    $average [llength $far]]
# A miss may stand only while the open items list it, with the count of pins
set listed -1
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^eco_clock_pins\s+([0-9]+)\s} $line -> count]} {
            set listed $count
        }
    }
    close $handle
}
if {[llength $far] && [llength $far] <= $listed} {
    lappend notes "listed in signoff/pending (eco_clock_pins, $listed pins):" {*}$far
} elseif {[llength $far]} {
    set report [open [stage_log 10_eco.txt] w]
    puts $report [join [concat $notes $far] \n]
    close $report
    error "clock pins off the mean, to be mended at the tree stage:\n[join $far \n]"
}

# Clock gates whose enable misses setup take the SLVT twin of their cell,
# which setup repair may not choose. A gate's clock pin sees the clock about
# 115 ps before the registers that launch its enable, and on the layout of
# N38 the two gates of writer 1's beat counter were left 8.7 ps short by the
# repair. The SLVT gate asks some 20 ps less setup of its enable (37 against
# 59 ps at the slow corner), on the same footprint and pins, so no wire moves.
proc speed_up_gates {} {
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICGx1_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[get_property [get_pins $name/ENA] slack_max] < 0} {
            replace_cell $name ICGx1_ASAP7_75t_SL
            lappend swapped $name
        }
    }
    return $swapped
}

set gates [speed_up_gates]
lappend notes "clock gates made SLVT for their enable's setup: [llength $gates] [join $gates {, }]"

# The registers at both ends of a path that the repair leaves short of setup
# take their SLVT twin, also on the same footprint: on N39 three ends of
# bank 2 and writer 0 stayed 0.2 to 3.0 ps short, on paths launched by LVT
# registers of the stream FIFO. Hold is repaired after this.
proc speed_up_registers {} {
    set swapped {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            set cell [get_cells -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[regexp {^((SDF|DFF)\w+_ASAP7_75t_)(L|R)$} $master -> stem] && $name ni $swapped} {
                replace_cell $name ${stem}SL
                lappend swapped $name
            }
        }
    }
    return $swapped
}

# The ECO's setup repair is the last, so it aims a little above zero: with no
# margin it left -0.2 ps at one endpoint on one layout (run Q3), where the
# sign-off timing of the same layouts read up to 0.3 ps apart from the flow's
# (runs R6 and Q1).
set eco_setup_margin 5.0
tool_hook eco_setup
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set repair_setup [expr {$setup_before < 0 && $setup_before >= $eco_setup_reach && $setup_failing <= $eco_endpoints}]
set repair_hold [expr {$hold_before < $eco_hold_floor && $hold_failing <= $eco_endpoints}]
lappend notes [format "before repair: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
    $setup_before $setup_failing $hold_before $hold_failing]
if {$repair_setup || $repair_hold} {
    set before [cell_states]
    global_route -start_incremental
    if {$repair_setup} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$repair_hold} {
        mend_hold
    }
    lappend notes "rerouted [legalize_and_reroute $before] nets"
    lappend notes [format "after repair: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
        [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min]]
    set changed 1
} else {
    if {$setup_before < $eco_setup_reach || $setup_failing > $eco_endpoints} {
        lappend notes "setup left alone: the miss is beyond what an ECO should mend"
    }
    if {$hold_failing > $eco_endpoints} {
        lappend notes "hold left alone: the miss is beyond what an ECO should mend"
    }
}

# Memory test mode. Its case analysis read one path of the hold-queue table's
# scanner 5.6 ps later than the flow's constraints, which left it 0.3 ps
# short after the repair above (run N25), so its misses are mended the same
# way.
read_sdc $mode_sdc(mbist)
set gates [speed_up_gates]
lappend notes "clock gates made SLVT in the memory test mode: [llength $gates] [join $gates {, }]"
set mbist_setup [worst_slack -max]
set mbist_failing [sta::endpoint_violation_count max]
lappend notes [format "mbist mode: setup %.1f ps at %d endpoints" $mbist_setup $mbist_failing]
set repair_mbist [expr {$mbist_setup < 0 && $mbist_setup >= $eco_setup_reach && $mbist_failing <= $eco_endpoints}]
if {$repair_mbist} {
    set before [cell_states]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    lappend notes "rerouted [legalize_and_reroute $before] nets"
    lappend notes [format "mbist mode after repair: setup %.1f ps at %d endpoints" \
        [worst_slack -max] [sta::endpoint_violation_count max]]
    set changed 1
}

# The last setup misses of both at-speed modes, then hold in both
set registers [speed_up_registers]
read_sdc $mode_sdc(func)
set registers [concat $registers [speed_up_registers]]
lappend notes "registers made SLVT at the ends of setup misses: [llength $registers] [join $registers {, }]"
lappend notes [format "after them: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
    [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min]]
foreach mode {func mbist} {
    if {$mode eq "mbist"} {
        read_sdc $mode_sdc(mbist)
    }
    if {[worst_slack -min] < $eco_hold_floor && [sta::endpoint_violation_count min] <= $eco_endpoints} {
        set before [cell_states]
        global_route -start_incremental
        mend_hold
        lappend notes "rerouted [legalize_and_reroute $before] nets"
        set changed 1
    }
    lappend notes [format "$mode mode at the end: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" \
        [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min]]
}

# Scan shift. The at-speed constraints hold scan_mode low, which leaves the
# scan outputs constant: on a trial the output of chain 15 missed hold by
# 2.2 ps in shift mode alone. Its constraints are read over the flow's, and
# with setup at 200 MHz only the ends that miss hold are mended.
read_sdc $mode_sdc(shift)

# The tester drives the reset pins in shift mode too, and the synchronizers'
# scan bypass takes them to the first stages' data pins. The at-speed
# constraints' hold exception on the pins stays once the shift constraints are
# read over them, so it is taken off here. Sign-off counts the pins' budget
# from a derated register's clock arrival and read one such end 3.9 ps below
# the flow (-0.5 against +3.4 ps, run S14), so each data pin that a reset pin
# reaches within eco_reset_hold of hold gets a delay cell in front of it.
unset_path_exceptions -hold -from [get_ports {core_rst_n ctl_rst_n}]
set eco_reset_hold 8.0
set eco_reset_cell HB2xp67_ASAP7_75t_R
with_output_to_variable text [list report_checks -path_delay min -corner fast -from [get_ports {core_rst_n ctl_rst_n}] \
    -group_path_count 100 -endpoint_path_count 1 -format end -digits 3]
set reset_ends {}
foreach line [split $text \n] {
    if {[regexp {^(\S+/D) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack] && $slack < $eco_reset_hold} {
        lappend reset_ends $pin
    }
}
if {[llength $reset_ends]} {
    set before [cell_states]
    global_route -start_incremental
    unset_dont_use [get_lib_cells $eco_reset_cell]
    foreach pin $reset_ends {
        insert_buffer -buffer_cell $eco_reset_cell -load_pins [get_pins $pin] -buffer_name reset_hold -net_name reset_hold
    }
    lappend notes "reset pins: a delay cell before [join $reset_ends {, }]"
    lappend notes "rerouted [legalize_and_reroute $before] nets"
    set changed 1
}

set shift_hold [worst_slack -min]
set shift_failing [sta::endpoint_violation_count min]
lappend notes [format "shift mode: hold %.1f ps at %d endpoints" $shift_hold $shift_failing]
set repair_shift [expr {$shift_hold < $eco_hold_floor && $shift_failing <= $eco_endpoints}]
if {$repair_shift} {
    set before [cell_states]
    global_route -start_incremental
    mend_hold
    lappend notes "rerouted [legalize_and_reroute $before] nets"
    lappend notes [format "shift mode after repair: hold %.1f ps at %d endpoints" \
        [worst_slack -min] [sta::endpoint_violation_count min]]
    set changed 1
}

filler_placement $fill_masters
connect_supplies

set violations [violation_count $drc]

write_db $out/10_eco.odb
write_def $out/10_eco.def
if {!$changed} {
    # A copy keeps the source's date, older than the stage's sum, and make
    # would then redo the stage at every call
    file copy -force $out/8_route.spef $out/10_eco.spef
    file mtime $out/10_eco.spef [clock seconds]
    lappend notes "nothing changed"
}

set report [open [stage_log 10_eco.txt] w]
puts $report [join $notes \n]
close $report
write_summary 10_eco [concat [design_figures] [list clock_pins_far [llength $far] setup_repaired $repair_setup \
    hold_repaired $repair_hold mbist_repaired $repair_mbist shift_repaired $repair_shift drc $violations]]
