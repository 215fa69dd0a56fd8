# Hand-off views of the last stage

source flow/common.tcl
set_thread_count $threads
read_db $out/10_eco.odb

write_db $out/final.odb
write_def $out/final.def

# The netlist leaves out supply pins and cells without function (taps, fill)
write_verilog -remove_cells $physical_masters $out/final.v

# One set of extraction rules serves both corners, so one SPEF does
file copy -force $out/10_eco.spef $out/final.spef
# A copy keeps the source's date, which is older than the database; date it
# now, or make finds the hand-off views out of date at every call
file mtime $out/final.spef [clock seconds]
