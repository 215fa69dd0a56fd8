# Scan chains stitched by location and clock net, sourced by place.tcl after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock root and edge of every scan flop. The trace runs back through the
# clock gates and any buffers or inverters that synthesis left on the clock.
array unset root_of_net
proc clock_root {net} {
    global root_of_net
    set key [$net getName]
    if {[info exists root_of_net($key)]} {
        return $root_of_net($key)
    }
    set root {unknown 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [list [$bterm getName] 0]
        }
    }
    if {[lindex $root 0] eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lassign [clock_root [[$inst findITerm A] getNet]] port inverted
                set root [list $port [expr {!$inverted}]]
            } else {
                set root [list "driven by $master" 0]
            }
        }
    }
    set root_of_net($key) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || [regexp $no_scan_pattern [$inst getName]]} {
        continue
    }
    lassign [clock_root [[$inst findITerm CLK] getNet]] port inverted
    set falling [expr {[string match SDFL* $master] ^ $inverted}]
    if {[string match "driven by*" $port] || $port eq "unknown"} {
        error "scan flop [$inst getName] has a clock $port"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y "$port[expr {$falling ? {/fall} : {}}]" [[[$inst findITerm CLK] getNet] getName]]
}

# Sixteen regions of equal flop count by recursive bisection across the
# longer side, so that each chain stays local and lengths differ by one
proc bisect {flops count} {
    if {$count == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set first [expr {$count / 2}]
    set split [expr {round([llength $flops] * double($first) / $count)}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first] \
        [bisect [lrange $sorted $split end] [expr {$count - $first}]]]
}

# Serpentine through a set of flops in horizontal bands, from the top down
# or from the bottom up. There are two bands at least, so that a walk over a
# few clock nets still begins and ends in the top half.
proc serpentine {flops downward} {
    set count [llength $flops]
    if {$count < 2} {
        return $flops
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set bands [expr {max(2, int(round(sqrt($count * double($height) / (3.0 * $width)))))}]
    set band_height [expr {double($height) / $bands + 1}]
    set y0 [lindex $ys 0]
    array unset band_members
    foreach flop $flops {
        lappend band_members([expr {int(([lindex $flop 2] - $y0) / $band_height)}]) $flop
    }
    set order {}
    for {set step 0} {$step < $bands} {incr step} {
        set band [expr {$downward ? $bands - 1 - $step : $step}]
        if {![info exists band_members($band)]} {
            continue
        }
        if {$step % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 $band_members($band)]
        } else {
            lappend order {*}[lsort -integer -index 1 $band_members($band)]
        }
    }
    return $order
}

# A chain runs down the west half of its region and back up the east half,
# so that both ends lie at the top, nearest the scan pins on the north edge
proc chain_order {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]]
}

# Order by clock net. A scan link between two gates' branches, which the
# tree builder clocks up to 40 ps apart, needed hold cells in every mode, so
# the flops of each net follow each other. The nets are walked by the centre
# of their flops, and each net's flops in a serpentine of their own. The
# ungated flops make one group in location order, as the tree builder also
# clusters the root's leaves by location.
proc clock_net_order {flops} {
    array unset groups
    foreach flop $flops {
        lappend groups([lindex $flop 4]) $flop
    }
    set centres {}
    foreach net [lsort [array names groups]] {
        set xs [lmap flop $groups($net) {lindex $flop 1}]
        set ys [lmap flop $groups($net) {lindex $flop 2}]
        lappend centres [list $net [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
    set walk [chain_order $centres]
    set half [expr {[llength $walk] / 2}]
    set order {}
    set step 0
    foreach centre $walk {
        lappend order {*}[serpentine $groups([lindex $centre 0]) [expr {$step < $half}]]
        incr step
    }
    return $order
}

proc output_net {inst name} {
    global block
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]_$name]
        $iterm connect $net
    }
    return $net
}

# Remove the tie logic left on a scan output once the chain drives it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[llength [[$inst getMaster] getMTerms]] > 5} {
            continue
        }
        set inputs {}
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set busy 1
            } else {
                lappend inputs $other
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $inst
            foreach other $inputs {
                remove_dangling $other
            }
        }
    }
}

set regions [bisect $flops $scan_chains]
set lockup_master_object [$db findMaster $lockup_master]
set gate_master_object [$db findMaster $scan_out_gate]
set scan_mode_net [[$block findBTerm $scan_mode_port] getNet]
if {$scan_mode_net eq "NULL"} {
    error "port $scan_mode_port has no net"
}
set map [open [stage_log scan_chains.map] w]
set summary [open [stage_log scan_chains.txt] w]
set lockups 0
set chain 0
foreach region $regions {

    # Domains in turn, the largest first, each in its own serpentine
    array unset members
    foreach flop $region {
        lappend members([lindex $flop 3]) $flop
    }
    set sizes [lmap domain [array names members] {list $domain [llength $members($domain)]}]
    set domains [lmap size [lsort -integer -decreasing -index 1 $sizes] {lindex $size 0}]

    set previous [[$block findBTerm "$scan_port_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${scan_port_in}_$chain]
        [$block findBTerm "$scan_port_in\[$chain\]"] connect $previous
    }
    set last_inst {}
    set first_inst {}
    set position 0
    foreach domain $domains {
        if {$last_inst ne {}} {

            # Lockup latch, open while the launching clock is low, so the
            # next domain captures a value held for half a cycle
            set latch [odb::dbInst_create $block $lockup_master_object scan_lockup_${chain}_$lockups]
            lassign [$last_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
            set previous [output_net $latch Q]
            puts $map "$chain $position [$latch getName] lockup"
            incr lockups
        }
        foreach flop [clock_net_order $members($domain)] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            set last_inst $inst
            if {$first_inst eq {}} {
                set first_inst $inst
            }
            puts $map "$chain $position [$inst getName] $domain"
            incr position
        }
    }

    # The last flop is often a datapath register without reset, which would
    # leave scan_out unknown after reset. An AND with scan_mode holds the pin
    # low outside scan test.
    set gate [odb::dbInst_create $block $gate_master_object scan_out_gate_$chain]
    lassign [$last_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    set previous [output_net $gate Y]

    set out_term [$block findBTerm "$scan_port_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    set chain_ends($chain) [list $first_inst $last_inst]
    puts $summary [format "chain %2d: %5d flops, domains %s" $chain [llength $region] \
        [join [lmap domain $domains {format "%s %d" $domain [llength $members($domain)]}] ", "]]
    incr chain
}
set lengths [lsort -integer [lmap region $regions {llength $region}]]
puts $summary [format "%d flops in %d chains of %d to %d, %d lockup latches" \
    [llength $flops] $chain [lindex $lengths 0] [lindex $lengths end] $lockups]
close $summary
close $map
puts [format "scan: %d flops in %d chains of %d to %d, %d lockup latches" \
    [llength $flops] $chain [lindex $lengths 0] [lindex $lengths end] $lockups]

# Scan pins on the north edge above the ends of their chains. A chain that
# ends under the AXI pins would land on one of them, so each scan pin takes
# the nearest free track of its layer.
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set scan_layer [lindex $pin_layers(north) 0]
lassign [[$block findTrackGrid [[$db getTech] findLayer $scan_layer]] getGridPatternX 0] track_origin track_count track_step
set taken {}
foreach bterm [$block getBTerms] {
    if {[string match "$scan_port_in*" [$bterm getName]] || [string match "$scan_port_out*" [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $scan_layer && [$box yMax] == $die_top} {
                dict set taken [expr {round(([$box xCenter] - $track_origin) / double($track_step))}] 1
            }
        }
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list $scan_port_in $scan_port_out] inst $chain_ends($chain) {
        set track [expr {round(([[$inst getBBox] xCenter] - $track_origin) / double($track_step))}]
        for {set step 1} {[dict exists $taken $track]} {incr step} {
            set track [expr {$track + ($step % 2 ? $step : -$step)}]
        }
        dict set taken $track 1
        set x [expr {($track_origin + $track * $track_step) / double($dbu)}]
        place_pin -pin_name "$port\[$chain\]" -layer $scan_layer -location [list $x [expr {$die_top / double($dbu)}]] \
            -force_to_die_boundary
    }
}
