# Hand-off views read back under a one-instance chip wrapper, one corner a run.
# Without VIEWS_CORNER, the corners' rows are joined into the report.

set work $::env(VIEWS_WORK)
set budgets {cls 380 ae_tx 430 ae_rx 430 sw_tx 475 sw_rx 475 tm 620 axi 950}
set shown {slow {setup} typical {setup hold} fast {hold}}

proc sha {path} {
    return [string range [lindex [exec sha256sum $path] 0] 0 11]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Join the corners into one table
if {![info exists ::env(VIEWS_CORNER)]} {
    set report $::env(VIEWS_REPORT)
    set failures {}
    set inputs {}
    array set row {}
    foreach corner $::env(VIEWS_CORNERS) {
        set path $work/$corner.txt
        if {![file exists $path]} {
            lappend failures "$corner: no result, see $work/$corner.log"
            continue
        }
        set handle [open $path]
        foreach line [split [read $handle] \n] {
            switch -- [lindex [split $line] 0] {
                input { lappend inputs [lrange $line 1 end] }
                fail { lappend failures "$corner: [string range $line 5 end]" }
                row {
                    lassign $line - interface direction check slack arc port
                    set row($interface,$direction,$corner,$check) [list $slack $arc $port]
                }
            }
        }
        close $handle
    }

    set columns {interface direction budget}
    foreach corner $::env(VIEWS_CORNERS) {
        foreach check [dict get $shown $corner] {
            lappend columns "$corner $check"
            if {$corner ne "typical"} {
                lappend columns "arc"
            }
        }
    }
    set rows {}
    dict for {interface budget} $budgets {
        foreach direction {in out} {
            set cells [list $interface $direction $budget]
            foreach corner $::env(VIEWS_CORNERS) {
                foreach check [dict get $shown $corner] {
                    set key $interface,$direction,$corner,$check
                    set value [expr {[info exists row($key)] ? $row($key) : {- - -}}]
                    lappend cells [lindex $value 0]
                    if {$corner ne "typical"} {
                        lappend cells [lindex $value 1]
                    }
                }
            }
            lappend rows $cells
        }
    }

    # reStructuredText simple table
    set widths [lmap column $columns {string length $column}]
    foreach cells $rows {
        set widths [lmap width $widths cell $cells {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text "Hand-off views read back\n========================\n\n"
    append text "Worst slack and the model's arc on that path in ps, per interface and direction, in\n"
    append text "the func mode at the corners $::env(VIEWS_CORNERS). Inputs (sha256):\n\n"
    foreach input [lsort -unique $inputs] {
        lassign $input kind digest path
        append text "- $kind ``$digest`` $path\n"
    }
    append text "\n$rule\n"
    append text [string trimright [join [lmap width $widths column $columns {format %-*s $width $column}] "  "]] \n
    append text $rule \n
    foreach cells $rows {
        append text [string trimright [join [lmap width $widths cell $cells {format %-*s $width $cell}] "  "]] \n
    }
    append text $rule \n\n
    foreach failure $failures {
        append text "- FAIL $failure\n"
    }
    append text [expr {[llength $failures] ? "VIEWS CHECK FAIL: [llength $failures] fault(s)" : "VIEWS CHECK PASS"}] \n

    file mkdir [file dirname $report]
    set handle [open $report w]
    puts -nonewline $handle $text
    close $handle
    puts -nonewline $text
    exit [expr {[llength $failures] ? 1 : 0}]
}

# One corner
set corner $::env(VIEWS_CORNER)
set lef $::env(VIEWS_LEF)
set lib $::env(VIEWS_LIB)
set sdc $::env(VIEWS_SDC)
set netlist $::env(VIEWS_NETLIST)
file mkdir $work
set result [open $work/$corner.txt w]
set failed 0

proc fail {message} {
    global result failed
    puts $result "fail $message"
    puts "FAIL $message"
    incr failed
}

proc finish {} {
    global result failed
    close $result
    exit [expr {$failed ? 1 : 0}]
}

foreach {kind path} [list netlist $netlist lef $lef liberty $lib sdc $sdc] {
    if {![file readable $path]} {
        fail "$kind $path not found"
    } else {
        puts $result [list input $kind [sha $path] $path]
    }
}
if {$failed} finish

# Block ports from the final netlist, one entry a bit
set ports {}
set names {}
set declarations {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                dict set ports $name\[$bit\] $direction
            }
        }
        lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
        lappend names $name
    } elseif {[dict size $ports] && [regexp {^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
        break
    }
}
close $handle
if {![dict size $ports]} {
    fail "no ports found in $netlist"
    finish
}

# Wrapper holding one rsq_top, its ports named as the block's
set connections [lmap name $names {string cat . $name ( $name )}]
set wrapper $work/rsq_chip_$corner.v
set handle [open $wrapper w]
puts $handle "module rsq_chip ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  rsq_top u_rsq ([join $connections {, }]);"
puts $handle endmodule
close $handle

# Views
read_lef $::env(TECH_LEF)
foreach cell_lef $::env(CELL_LEFS) {
    read_lef $cell_lef
}
if {[catch {read_lef $lef} message]} {
    fail "LEF $lef did not load: $message"
    finish
}
set master [[ord::get_db] findMaster rsq_top]
if {$master eq "NULL" || $master eq ""} {
    fail "LEF $lef has no macro rsq_top"
    finish
}
if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib did not load: $message"
    finish
}
set lib_cell [get_lib_cells -quiet */rsq_top]
if {[llength $lib_cell] != 1} {
    fail "Liberty $lib has no cell rsq_top"
    finish
}

# Ports against the LEF pins and the Liberty pin groups. A bus declares all
# its bits, so a bit whose pin group is gone still has a port: the groups
# are counted in the text as well.
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}
set handle [open $lib]
set groups {}
foreach {- name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} [read $handle]] {
    dict set groups $name 1
}
close $handle
set port_faults 0
dict for {port direction} $ports {
    if {![dict exists $lef_pins $port]} {
        fail "port $port is missing from the LEF"
        incr port_faults
    } elseif {[dict get $lef_pins $port] ne $direction} {
        fail "port $port is $direction in the netlist and [dict get $lef_pins $port] in the LEF"
        incr port_faults
    }
    if {![dict exists $lib_pins $port] || ![dict exists $groups $port]} {
        fail "port $port is missing from the Liberty"
        incr port_faults
    } elseif {[dict get $lib_pins $port] ne $direction} {
        fail "port $port is $direction in the netlist and [dict get $lib_pins $port] in the Liberty"
        incr port_faults
    }
}
foreach {kind pins} [list LEF $lef_pins Liberty $lib_pins] {
    foreach pin [dict keys $pins] {
        if {![dict exists $ports $pin]} {
            fail "the $kind pin $pin is no port of the netlist"
            incr port_faults
        }
    }
}
puts "[dict size $ports] ports, [dict size $lef_pins] LEF pins, [dict size $lib_pins] Liberty pins, $port_faults faults"
if {$port_faults} finish

# Wrapper linked and timed. The kit's cells of the same corner give the
# SDC its driving cell.
foreach cell_lib $::env([dict get {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST} $corner]) {
    read_liberty $cell_lib
}
if {[catch {read_verilog $wrapper; link_design rsq_chip} message]} {
    fail "the wrapper did not link: $message"
    finish
}
if {[catch {read_sdc $sdc} message]} {
    fail "SDC $sdc did not load: $message"
    finish
}
# Propagated clocks take the model's arcs as they are, measured from the
# clock port. Ideal ones would take its clock tree path off them, and the
# mean arrival that the SDC adds would then count twice.
set_propagated_clock [all_clocks]

# The worst path of each interface, direction and check, with the model's
# arc on it: the setup or hold time at an input, the clock-to-output delay
# at an output.
proc worst_path {direction check ports} {
    set side [dict get {setup max hold min} $check]
    set from [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst {}
    foreach path_end [find_timing_paths $from $ports -path_delay $side -group_path_count 1] {
        set slack [$path_end slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set points [$path_end points]
        if {$direction eq "in"} {
            set arc [$path_end margin]
            set port [get_full_name [[lindex $points 0] pin]]
        } else {
            set launch [lindex [[$path_end source_clk] waveform] 0]
            set arc [expr {[[lindex $points 0] arrival] - [$path_end source_clk_latency] - $launch}]
            set port [get_full_name [[lindex $points end] pin]]
        }
        set worst [list $slack $arc $port]
    }
    return $worst
}

dict for {interface budget} $budgets {
    foreach direction {in out} {
        set kind [dict get {in input out output} $direction]
        set group [get_ports -quiet -filter "direction == $kind" ${interface}_*]
        if {![llength $group]} {
            fail "$interface has no ${kind}s"
            continue
        }
        foreach check [dict get $shown $corner] {
            set worst [worst_path $direction $check $group]
            if {![llength $worst]} {
                fail "$interface $direction: no $check path timed"
                continue
            }
            lassign $worst slack arc port
            puts $result [list row $interface $direction $check [ps $slack] [ps $arc] $port]
            if {$slack < 0} {
                fail "$interface $direction leaves its budget of $budget ps: $check slack [ps $slack] ps at $port"
            }
        }
    }
}
finish
