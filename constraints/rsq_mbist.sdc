# At-speed memory test

source constraints/rsq_clocks.sdc

# mbist_mode is static for the whole test and scan stays off. The collars' select comes from its synchronizer, so both sides of the collars are timed, as in func mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

set test_budget 380
source constraints/rsq_block.sdc
source constraints/rsq_resets.sdc
