# Scan flops in place of plain flops

source flow/common.tcl
set_thread_count $threads
read_db $out/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "port $scan_enable has no net"
}

# The scan twins have two more pins (SE, SI), which odb will not swap in
# place, so each flop is rebuilt under its own name with its nets and group.
array set twin $scan_map
array unset swapped
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9x]+)_ASAP7_75t_([A-Z]+)$} $master -> kind vt] || ![info exists twin($kind)]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $no_scan_pattern $name]} {
        lappend kept $name
        continue
    }
    set new_master [$db findMaster $twin($kind)_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $new_master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {[$inst isDoNotTouch]} {
        $scan_inst setDoNotTouch true
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped($master)
}

# The clock gates that synthesis infers come with SE tied low, so in shift
# the registers behind them would never see an edge. Their SE joins scan_en,
# as on the gates that the RTL instantiates.
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gates 0
set gates_relinked 0
set gates_odd {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable_net getName]} {
        continue
    }
    if {$net eq "NULL" || ![tied_low $net]} {
        lappend gates_odd "[$inst getName] SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates_relinked
}
if {[llength $gates_odd]} {
    error "clock gates with SE neither on $scan_enable nor tied low: [lrange $gates_odd 0 4]"
}

set report [open [stage_log scan_swap.txt] w]
puts $report "clock gates $gates, SE moved from tie-low to $scan_enable: $gates_relinked"
set total 0
foreach master [lsort [array names swapped]] {
    puts $report [format "%-24s %6d" $master $swapped($master)]
    incr total $swapped($master)
}
puts $report "swapped $total flops"
puts $report "left out by name: [llength $kept] [lsort $kept]"
set other {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend other "[$inst getName] $master"
    }
}
puts $report "flops left without scan: [llength $other]"
foreach line $other {
    puts $report "  $line"
}
close $report
puts "swapped $total flops, [llength $other] left without scan, $gates_relinked of $gates clock gates moved to $scan_enable"

write_db $out/3_scan.odb
write_def $out/3_scan.def
