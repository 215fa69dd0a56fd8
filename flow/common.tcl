# Settings shared by the layout stages

set stage_start [clock seconds]

set design rsq_top
set out [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/rsq"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$out/1_synth/rsq_top.v"}]
set flow_sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$out/1_synth/rsq.sdc"}]
set mode_sdc(func) constraints/rsq_func.sdc
set mode_sdc(mbist) constraints/rsq_mbist.sdc
set mode_sdc(shift) constraints/rsq_shift.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

# Slow corner only: placement is timed at SS, 0.63 V, 100 C
set cell_libs {}
foreach vt $vt_flavours {
    foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                   SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}] $group]
    }
}

# Fast corner for hold, from the clock tree on: FF, 0.77 V
set fast_cell_libs [lmap lib $cell_libs {string map {_SS_ _FF_} $lib}]

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layers {M8 M9}
set pin_layers(west) {M4 M6}
set pin_layers(east) {M4 M6}
set pin_layers(north) {M5 M7}

# Outline
set target_utilization 0.62
set utilization_tolerance 0.01
set aspect_ratio 1.6

# Macro arrangement (um)
set channel_width 20.0
set macro_halo 2.0
set macro_y_grid 0.048
set min_spine_height 30.0
set min_strip_width 18.0
set west_share 0.3
set bist_controller_pattern {(^|[./])u_m?bist}
set stream_port_pattern(west) {^(cls|ae_tx|sw_tx)_}
set stream_port_pattern(east) {^(ae_rx|sw_rx|tm)_}
set port_band_density 0.5
set min_port_band 3.0

# Taps; the kit's rule is 30 um along each well, so 25 keeps a margin
set tap_distance 25

# Placement. With timing closing, 0.75 packed the west strip and global
# routing left 166 to 467 gcell edges over the reserve there, 0.65 spread
# the long nets and left 1,660, and 0.70 left 22 (runs N8 to N15).
set place_density 0.70
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Power grid (um)
set rail_width 0.018
set strap(M5) {width 0.12 spacing 0.072 pitch 2.7 offset 1.35}
set strap(M6) {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
set strap(M7) {width 0.544 spacing 0.16 pitch 21.6 offset 5.4}
set strap(M8) {width 1.6 spacing 1.0 pitch 21.6 offset 5.4}
set strap(M9) {width 1.6 spacing 1.0 pitch 21.6 offset 10.8}

# The specification's macro power at 1.05 GHz (mW), an estimate with no SRAM power model
array set macro_mw {fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_256x32 1.2}

# M8 and M9 carry no resistance in the platform's RC file
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan_chains 16
set scan_length_tolerance 0.02
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_mode_port scan_mode
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R

# Plain flop to scan flop, keeping drive and Vt
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# The reset synchronizers stay out of the chains, and so do the spare flops,
# whose clocks are tied off until a metal change uses them
set no_scan_pattern {^(u_[a-z_]*reset\.|spare_)}

# Clock tree. The platform prices clock wires at 51 ohm/um, M5 at 19, so
# the tree is estimated on M5 unless the layout tool reads the kit's
# extraction rules for its estimates. The nets above the leaves route on M6
# and M7 alone (groute.tcl gives the reason).
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_pin clk
set macro_clock_tolerance 15

# The tree stage moves an SRAM's clock pin to a leaf net within this reach (um)
set clock_move_reach 30

# Port registers must switch within 30 ps of their clock's mean arrival (ps).
# The ECO stage fails on a port register further off than the target, or an
# SRAM further than the macro tolerance, on the routed design.
set port_skew_limit 30
set port_skew_target 25

# Bound on the skew of the trees (ps). At 40 the tree builder left 35 ps and
# one SRAM came out 17.5 ps after the routed mean (run H5), past the macro
# tolerance; at 30 it left 33 ps and the routed SRAMs lay within 12 ps (run H6).
set clock_max_skew 30

# Buffer between each port and its logic, placed this far inside the core
# from its pin (um). Repair keeps its hands off these, so they are given the
# size and Vt that repair chose for the tightest ports when it could: a
# BUFx4 in LVT left tm_ready 17 ps short into the merge's output clock gate,
# whose clock arrives 200 ps ahead of the registers' mean.
set port_buffer BUFx6f_ASAP7_75t_SL
set port_buffer_inset 2.0

# Timing repair (ps)
set hold_margin 5
set setup_margin 0

# Options of the hold repair that only one tool takes (its hook 'common')
set hold_options {}

# Hold repair may use the kit's delay cells, which the placement's list bars
# with the other weak cells. At the fast corner one HB4xp67 gives about 40 ps
# against 17 ps for a BUFx2, and the stream inputs need 40 to 55 ps each.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Share of each layer's tracks that global routing leaves to the detailed
# router. M2 and M3 reach the cell pins and keep the platform's quarter. Over
# the macro tiers M6 is the only layer that runs east-west, and a quarter of
# it held back there left thousands of gcell edges over capacity, each with
# free tracks. A twentieth still left 22 edges over by one track, all with
# free tracks, at the east end of the spine and at the pin edges of the bank
# 2 and 6 macros. On the same database no reserve on M4 to M7 left 12, and a
# smaller M2 reserve gained nothing, so the upper layers keep none.
set groute_adjustment(M2-M3) 0.25
set groute_adjustment(M4-M7) 0.0

# The detailed router's own limit on iterations
set droute_iterations 64

# Most gcell edges over the reserve that global routing may leave for the
# detailed router (route.tcl gives the reason)
set groute_overflow_limit 20

# Fill, one and two sites wide, in every Vt, since a gap between cells of one
# implant must be filled with that implant
set fill_masters [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_masters [concat $fill_masters $tap_master]

# The routed design gets an ECO only for a miss that a few cells can mend:
# setup within 5% of the period, and no more than 200 endpoints of either kind
set eco_setup_reach -48
set eco_endpoints 200

# Share of each slew limit that the ECO's design repair keeps in hand (%)
set eco_slew_margin 20

# Hold slack that the ECO gives the ends it mends (ps)
set eco_hold_margin 2

# Libraries and design
proc read_libraries {} {
    global tech_lef vt_flavours platform macro_masters cell_libs
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_timing_libraries
}

proc read_timing_libraries {} {
    global cell_libs macro_masters platform
    foreach lib $cell_libs {
        read_liberty $lib
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# Slow and fast corners; the SRAMs have one typical view, which serves both
proc read_corner_libraries {} {
    global cell_libs fast_cell_libs macro_masters platform
    define_corners slow fast
    foreach lib $cell_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_cell_libs {
        read_liberty -corner fast $lib
    }
    foreach master $macro_masters {
        read_liberty -corner slow $platform/lib/NLDM/$master.lib
        read_liberty -corner fast $platform/lib/NLDM/$master.lib
    }
}

proc set_layout_rc {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Latency of each register clock pin of a clock at one corner, in ps, midway
# between early and late. Macros and clock gates are no registers here.
proc register_latencies {clock corner} {
    set latencies {}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp $pattern $text -> early late]} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

# Hold repair. Outside scan mode the reset pins reach only their
# synchronizers, and the flow's constraints give those paths no hold check.
# Scan test drives the pins as inputs timed from the mean clock arrival, and
# the removal check at a synchronizer then misses by up to 87 ps, so the
# repair times the pins that way too and one pass serves every mode. A
# second pass under the shift constraints did the same, but at 200 MHz every
# path has setup to spare: it padded the ends that the first pass had left
# short to keep at-speed setup, with 5,090 buffers after global routing,
# and the worst setup slack fell from -233 to -295 ps.
proc time_reset_pins {} {
    foreach {port clock} {core_rst_n core_clk ctl_rst_n ctl_clk} {
        unset_path_exceptions -hold -from [get_ports $port]
        set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
    }
}

proc repair_hold {} {
    global hold_cells hold_margin hold_options
    unset_dont_use [get_lib_cells $hold_cells]
    time_reset_pins
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
}

# Registers on port paths, as a dict of instance names: those fed by an
# interface input or feeding an interface output. Test pins reach every flop
# through SE and are left out.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|mbist_mode)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![sta::Pin_is_top_level_port $pin]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

# Ports that a clock is defined on
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

# Every signal port must meet a buffer before any logic, and the stage
# fails where a repair has taken one out
proc check_port_buffers {} {
    set clock_ports [clock_ports]
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
                || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$facing && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] ports meet logic with no buffer: [lrange $bare 0 9]"
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Cells, area and utilization of the loaded design. Fill cells count as free
# room, taps and macros as used.
proc design_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    return [list cells $cells cell_area_um2 [format %.1f $cell_area] \
        utilization_pct [format %.2f [expr {100 * $used_area / $core_area}]]]
}

# One stage's figures, a "name value" line each
proc write_summary {stage figures} {
    global stage_start
    set report [open [stage_log ${stage}_summary.txt] w]
    puts $report "stage $stage"
    puts $report "runtime_s [expr {[clock seconds] - $stage_start}]"
    foreach {name value} $figures {
        puts $report "$name $value"
    }
    close $report
}

# Options that only one tool takes come from its hook folder, if the make
# include names one
proc tool_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}

proc stage_log {name} {
    global out
    file mkdir $out/reports
    return $out/reports/$name
}

# Settings of the tool's own for every stage
tool_hook common
