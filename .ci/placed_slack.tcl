# Setup slack of the placed layout in one mode

foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
puts "placed setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
