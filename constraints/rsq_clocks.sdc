# At-speed clocks (func and mbist)

create_clock -name core_clk -period 952 [get_ports core_clk]

# ctl_clk is divided by two outside the block from the same source, so its rising edges fall on every second core_clk edge and paths between the two are timed as ordinary synchronous paths.
create_clock -name ctl_clk -period 1904 -waveform {0 952} [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
