# Stand-alone constraints of one mode at one corner, for the chip

source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $out/handoff
set_thread_count $threads
file mkdir $handoff

# The libraries of this corner alone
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

set ::clock_tree_built 1
read_sdc $mode_sdc($mode)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# Mean arrival of each clock at its rising-edge registers, by the same procs
# that the mode's constraints use
set arrival {}
set rows {}
foreach clock {core_clk ctl_clk} {
    set latencies [::clock_arrival::sinks $clock]
    if {[dict size $latencies]} {
        set times [dict values [lindex $latencies 1]]
        set mean [::clock_arrival::mean [lindex $latencies 1]]
        dict set arrival $clock [format %.1f $mean]
        lappend rows [format "%s,%s,%s,%.1f,%d,%.1f,%.1f" $mode $corner $clock $mean [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
        dict set arrival $clock 0.0
        lappend rows [format "%s,%s,%s,0.0,0,," $mode $corner $clock]
    }
}

# Source of the figures
set commit [exec git rev-parse --short=12 HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit -modified
}
set database "[file tail $out/final.odb] sha256 [string range [lindex [exec sha256sum $out/final.odb] 0] 0 15]"

# The mode's files are replayed in a child interpreter in which every
# constraint command prints itself. Object queries print as their own text,
# so patterns reach the chip's tools as written, and a delay taken from the
# mean arrival prints as a number.
set replay [interp create -safe]
set lines {}

proc quote_word {word} {
    if {[regexp {^\[.*\]$} $word]} {
        return $word
    }
    return [list $word]
}

proc print_command {name args} {
    lappend ::lines [join [concat $name [lmap word $args {quote_word $word}]]]
}

proc query {name args} {
    return "\[[join [concat $name [lmap word $args {quote_word $word}]]]\]"
}

proc port_delay {name args} {
    set clock ""
    set referenced 0
    set words {}
    set value ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock {
                set clock [lindex $args [incr i]]
                lappend words -clock $clock
            }
            -reference_pin {
                incr i
                set referenced 1
            }
            default {
                if {$value eq "" && [string is double -strict $word]} {
                    set value $word
                    lappend words @value
                } else {
                    lappend words $word
                }
            }
        }
    }
    if {$referenced} {
        set shift [dict get $::arrival $clock]
        set value [expr {$name eq "set_input_delay" ? $value + $shift : $value - $shift}]
    }
    # -0.0 would read as a change where the arrival rounds to nothing
    set value [format %.1f [expr {$value + 0.0}]]
    if {$value eq "-0.0"} {
        set value 0.0
    }
    print_command $name {*}[lmap word $words {expr {$word eq "@value" ? $value : $word}}]
}

proc mean_reference {clock} {
    if {[dict get $::arrival $clock] == 0.0} {
        return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin mean]
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_case_analysis set_timing_derate set_driving_cell set_load set_max_delay set_min_delay set_false_path
        set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_capacitance
        set_max_fanout set_input_transition} {
    $replay alias $command print_command $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
        all_registers} {
    $replay alias $command query $command
}
foreach command {set_input_delay set_output_delay} {
    $replay alias $command port_delay $command
}
$replay alias at_mean_arrival mean_reference

# Replay a file a whole command at a time. Comments and blank lines are
# kept, the project's own files are inlined where they are sourced, and the
# arrival procs are left out, since the numbers already hold what they give.
proc replay_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set chunk {}
    foreach line [split [string trimright $text \n] \n] {
        if {$chunk eq ""} {
            if {[regexp {^\s*(#.*)?$} $line]} {
                lappend ::lines [string trimright $line]
                continue
            }
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> inner]} {
                if {[string match constraints/* $inner]} {
                    replay_file $inner
                    lappend ::lines {}
                } elseif {$inner ne "/opt/signoff/sdc.tcl"} {
                    error "$path sources $inner, which the hand-off can't inline"
                }
                continue
            }
        }
        append chunk $line \n
        if {[info complete $chunk]} {
            $::replay eval $chunk
            set chunk {}
        }
    }
    if {$chunk ne ""} {
        error "$path ends inside a command"
    }
}

replay_file $mode_sdc($mode)

# Runs of blank lines that the left-out lines leave behind
set text {}
set blank 0
foreach line $lines {
    if {$line eq ""} {
        if {!$blank && $text ne ""} {
            append text \n
        }
        set blank 1
    } else {
        append text $line \n
        set blank 0
    }
}

set handle [open $handoff/${design}_${mode}_$corner.sdc w]
puts $handle "# $design, $mode mode, $corner corner"
puts $handle "# Port delays count from the mean clock arrival at the registers:"
puts $handle "# core_clk [dict get $arrival core_clk] ps, ctl_clk [dict get $arrival ctl_clk] ps"
puts $handle "# Commit $commit, database $database"
puts $handle ""
puts -nonewline $handle $text
close $handle

# Rows for the arrival table, which make gathers
file mkdir $out/views
set handle [open $out/views/clock_arrival_${mode}_$corner.csv w]
puts $handle [join $rows \n]
close $handle
