# Synthesis and layout: func and mbist paths together, with the scan flops' shift paths at speed

source constraints/rsq_clocks.sdc

# Scan mode is the only pin held here. scan_en is timed as an input, so the scan paths are built and repaired along with the functional paths, with no outside budget for the scan pins.
set_case_analysis 0 [get_ports scan_mode]

# Scan pins carry no budget outside here. Shift and capture run at 200 MHz,
# where the shift mode times them, and at 952 ps with a 380 ps budget
# scan_en's paths into the clock gates' test enables, clocked 200 ps ahead
# of the registers, stood 150 ps short and the repair took the whole clock
# for out of reach.
set test_budget 0
source constraints/rsq_block.sdc
source constraints/rsq_resets.sdc

# mbist_mode only enters its synchronizer, which may take it at any edge.
set_input_delay {*}$core -max 0 [get_ports mbist_mode]
set_input_delay {*}$core -min 0 [get_ports mbist_mode]
