# Filler cells in every free site of the routed design

source flow/common.tcl
set_thread_count $threads
read_db $out/8_route.odb

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name [stage_log 9_fill_check.txt]

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
write_db $out/9_fill.odb
write_def $out/9_fill.def
write_summary 9_fill [concat [design_figures] [list fillers $fillers]]
