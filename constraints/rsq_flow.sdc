# Synthesis and layout: func and mbist paths together, with shift paths at speed

source constraints/rsq_clocks.sdc

# Scan mode is the only pin held here. mbist_mode and scan_en are timed as inputs, so the collar test side and the scan paths are built and repaired at full speed along with the functional paths.
set_case_analysis 0 [get_ports scan_mode]

set test_budget 380
source constraints/rsq_block.sdc
source constraints/rsq_resets.sdc

# mbist_mode is static while either side is in use, so it arrives with the clock edge and its whole period goes to the collar multiplexers behind it.
set_input_delay {*}$core -max 0 [get_ports mbist_mode]
set_input_delay {*}$core -min 0 [get_ports mbist_mode]
