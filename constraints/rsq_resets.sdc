# Reset pins in the at-speed modes

# core_rst_n and ctl_rst_n are asynchronous and reach only the two-flop synchronizers, whose outputs are timed as ordinary registers, so the pins get a one-period bound and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
