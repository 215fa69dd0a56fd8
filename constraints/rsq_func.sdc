# Functional mode

source constraints/rsq_clocks.sdc

# Test pins are held by the chip outside test, so no path through them is timed in traffic.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set test_budget 380
source constraints/rsq_block.sdc
source constraints/rsq_resets.sdc
