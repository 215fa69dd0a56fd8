# Scan shift and capture at 200 MHz

create_clock -name core_clk -period 5000 [get_ports core_clk]

# Both clock pins run at 5 ns from the tester with aligned edges.
create_clock -name ctl_clk -period 5000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode is tied high for the whole test and the memory test is off. scan_en is left free so that capture is timed as well as shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports mbist_mode]

set test_budget 2000
source constraints/rsq_block.sdc

# Reset pins
set_input_delay {*}$core -max $test_budget [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max $test_budget [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]
