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
        } elseif {![regexp {^\s*set_driving_cell\y} $line]} {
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

# Abstract. The chip routes over the block on M8 and M9 and joins the
# supply straps there, so the obstructions keep to M1 to M7 and the implant
# layers are left out.
if {$corner eq "slow"} {
    set lef $views/rsq_top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set text [read $handle]
    close $handle

    set kept {}
    set pin ""
    set layer ""
    set in_obstruction 0
    set pin_shapes {}
    foreach line [split $text \n] {
        if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
        } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
        } elseif {[regexp {^  END (\S+)$} $line]} {
            set pin ""
        } elseif {[regexp {^  OBS$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^  END$} $line]} {
            set in_obstruction 0
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            dict lappend pin_shapes $pin [list $layer $x1 $y1 $x2 $y2]
        }
        if {$in_obstruction && $layer ni {M1 M2 M3 M4 M5 M6 M7} && ![regexp {^  OBS$} $line]} {
            continue
        }
        lappend kept $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept \n]
    close $handle

    # Pins by edge and layer
    foreach supply {VDD VSS} {
        set layers [lsort -unique [lmap shape [dict get $pin_shapes $supply] {lindex $shape 0}]]
        if {$layers ne $supply_pin_layers} {
            error "$supply has pins on [join $layers] in the abstract, not on [join $supply_pin_layers]"
        }
    }
    set counts {}
    set misplaced {}
    dict for {pin shapes} $pin_shapes {
        if {$pin in {VDD VSS}} {
            continue
        }
        lassign [lindex $shapes 0] layer x1 y1 x2 y2
        set edge [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y2 == $height ? "north" : $y1 == 0 ? "south" : "inside"}]
        if {$edge eq "south" || $edge eq "inside" || $layer ni $pin_layers($edge)} {
            lappend misplaced "$pin ($edge, $layer)"
        }
        dict incr counts "$edge $layer"
    }
    if {[llength $misplaced]} {
        error "[llength $misplaced] pins off their edge or layer in the abstract: [lrange $misplaced 0 9]"
    }
    set report [open [stage_log views_lef_pins.txt] w]
    foreach key [lsort [dict keys $counts]] {
        puts $report "$key [dict get $counts $key]"
    }
    foreach supply {VDD VSS} {
        foreach layer $supply_pin_layers {
            puts $report "$supply $layer [llength [lsearch -all -index 0 [dict get $pin_shapes $supply] $layer]]"
        }
    }
    close $report
}
