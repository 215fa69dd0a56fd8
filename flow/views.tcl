# Hand-off views for the chip: one Liberty model a corner and the LEF abstract.
# Each corner runs in a session of its own: with several corners loaded, a
# model takes the slow corner's clock-to-output at the fast corner too, which
# would hide hold misses at the chip level.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $threads
set views $out/views
file mkdir $views

# The libraries of one corner. The SRAMs have one typical view, which serves
# every corner.
set corner_map {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_map $corner]} {
    error "unknown corner '$corner'"
}
foreach lib $cell_libs {
    read_liberty [string map [list _SS_ [dict get $corner_map $corner]] $lib]
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_db $out/final.odb

# The functional constraints without their driving cells: a model would count
# the clock port's driver into every arc, and the chip's own drivers come on
# top of it. Sourced files are inlined, so that the copy stands alone.
proc inline_sdc {path} {
    set text {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [inline_sdc $inner]
        } elseif {![regexp {^\s*set_driving_cell\b} $line]} {
            append text $line \n
        }
    }
    close $handle
    return $text
}
set model_sdc $views/rsq_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [inline_sdc $mode_sdc(func)]
close $handle
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name rsq_top_$corner -cell_name rsq_top $views/rsq_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rsq_top.lef
}
