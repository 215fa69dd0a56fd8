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

set report [open [stage_log scan_swap.txt] w]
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
puts "swapped $total flops, [llength $other] left without scan"

write_db $out/3_scan.odb
write_def $out/3_scan.def
