# Variation, port electrics and interface budgets, shared by every mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros ship only a typical view, so their own delays get 10% either way in place of a slow and a fast corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {tm_valid tm_sop tm_eop tm_empty* tm_data* tm_tag*}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

proc stream_budget {prefix direction budget} {
    global core
    set beat [get_ports [list ${prefix}_valid ${prefix}_sop ${prefix}_eop ${prefix}_empty* ${prefix}_data* ${prefix}_tag*]]
    set ready [get_ports ${prefix}_ready]
    if {$direction eq "in"} {
        set inputs $beat
        set outputs $ready
    } else {
        set inputs $ready
        set outputs $beat
    }
    set_input_delay {*}$core -max $budget $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max $budget $outputs
    set_output_delay {*}$core -min 0 $outputs
}

# West edge streams
stream_budget cls in 380
stream_budget ae_tx out 430
stream_budget sw_tx out 475

# East edge streams
stream_budget ae_rx in 430
stream_budget sw_rx in 475
stream_budget tm out 620

# AXI4-Lite on ctl_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$ctl -max 950 $axi_inputs
set_input_delay {*}$ctl -min 0 $axi_inputs
set_output_delay {*}$ctl -max 950 $axi_outputs
set_output_delay {*}$ctl -min 0 $axi_outputs

# Scan pins
set_input_delay {*}$core -max $test_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
