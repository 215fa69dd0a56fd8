# Settings shared by the layout stages

set design rsq_top
set out [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/rsq"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$out/1_synth/rsq_top.v"}]
set flow_sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$out/1_synth/rsq.sdc"}]
set mode_sdc(func) constraints/rsq_func.sdc
set mode_sdc(mbist) constraints/rsq_mbist.sdc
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

# Placement
set place_density 0.75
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

# The reset synchronizers stay out of the chains
set no_scan_pattern {^u_[a-z_]*reset\.}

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

proc stage_log {name} {
    global out
    file mkdir $out/reports
    return $out/reports/$name
}
