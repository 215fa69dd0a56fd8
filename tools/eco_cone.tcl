# Maps the ECO's cones onto the spare masters alone, run by gatesyn

set out $::env(ECO_CONE_OUT)
set_thread_count $::env(THREADS)

foreach lib $::env(ECO_CONE_LIBS) {
    read_liberty $lib
}
set spares $::env(ECO_SPARE_MASTERS)
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $spares} {
        lappend barred $cell
    }
}
set_dont_use $barred

read_rtl -top $::env(ECO_CONE_TOP) $::env(ECO_CONE_RTL)
synthesize -goal area
write_netlist -noattr $out
report_cell_usage -flat
