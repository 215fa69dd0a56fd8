# Metal-only ECO on the release's final layout: spare cells take the new
# logic, tie pairs change sides, and only the nets so touched are routed again

source flow/common.tcl
set_thread_count $threads
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_layout_rc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set notes {}
set touched {}

# Every cell as it stands, to show that none is added, moved or resized
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}
set before [cell_states]

# Spares by master. A spare is free while none of its outputs is connected.
set spare_masters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend spare_masters [[$inst getMaster] getName] $inst
    }
}
if {![dict size $spare_masters]} {
    error "the layout holds no free spare cell"
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest free spare of a master to a point, which is then taken
proc take_spare {master x y} {
    global spare_masters
    if {![dict exists $spare_masters $master] || ![llength [dict get $spare_masters $master]]} {
        error "no free spare $master is left"
    }
    set best {}
    set best_distance {}
    foreach inst [dict get $spare_masters $master] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spare_masters $master [lsearch -all -inline -not -exact [dict get $spare_masters $master] $best]
    return $best
}

# Moves one pin to a net; both nets are routed again. The spares, their tie
# nets and the clock nets are held, so each is let go for the move and held
# again.
proc reconnect {iterm net} {
    global touched
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set objects [concat [expr {$old eq "NULL" ? {} : [list $old]}] [list $net $inst]]
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch false
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    foreach object $objects state $held {
        $object setDoNotTouch $state
    }
    dict set touched [$net getName] $net
}

# The tie net of a spare's own cluster
proc cluster_tie {inst value} {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    return [named_net ${cluster}_[expr {$value ? "high" : "low"}]]
}

global_route -start_incremental

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Nets that the ECO adds, named in order
set new_nets {}
proc eco_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_net_[dict size $new_nets]]
    }
    return [dict get $new_nets $name]
}

# Tie pairs. Every load of one cell of a pair moves to the other.
foreach move $eco_moves {
    lassign $move source target
    set from [[output_pin [instance $source]] getNet]
    set to [[output_pin [instance $target]] getNet]
    if {$to eq "NULL"} {
        set to [eco_net tie:$target]
        reconnect [output_pin [instance $target]] $to
    }
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            reconnect $iterm $to
            incr moved
        }
    }
    lappend notes "tie pair: $moved loads from $source to $target"
}

# The point the new logic gathers round: its registers and the drivers of
# the nets that it reads
set points {}
foreach register [lmap entry $eco_changed {lindex $entry 0}] {
    lappend points [centre [instance $register]]
}
foreach gate $eco_gates {
    foreach {pin source} [lindex $gate 2] {
        if {[regexp {^(new|local|const):} $source]} {
            continue
        }
        foreach iterm [[named_net $source] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [centre [$iterm getInst]]
            }
        }
    }
}
set anchor_x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
set anchor_y [expr {round([mean [lmap point $points {lindex $point 1}]])}]

# New registers go onto spare flops: a plain flop onto the scan flop, whose
# scan pins stay tied low, and one with set and reset onto that spare
set flops {}
foreach register $eco_registers {
    lassign $register name master data neighbours
    if {[regexp {^DFFHQN} $master]} {
        set spare_master SDFHx1_ASAP7_75t_R
    } elseif {[regexp {^DFFASRHQN} $master]} {
        set spare_master DFFASRHQNx1_ASAP7_75t_R
    } else {
        error "no spare flop stands for $master"
    }
    set flop [take_spare $spare_master $anchor_x $anchor_y]
    dict set flops $name $flop
    reconnect [$flop findITerm QN] [eco_net new:$name/QN]

    # The clock comes from the leaf net nearest the flop of those that clock
    # its neighbours in the trial
    lassign [centre $flop] fx fy
    set clock NULL
    set clock_distance {}
    foreach neighbour $neighbours {
        set net [[[instance $neighbour] findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] cx cy
                set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
                if {$clock eq "NULL" || $distance < $clock_distance} {
                    set clock $net
                    set clock_distance $distance
                }
            }
        }
    }
    if {$clock eq "NULL"} {
        error "no clock net found for $name"
    }
    reconnect [$flop findITerm CLK] $clock
    lappend notes "flop: $name on [$flop getName] ($spare_master), clock [$clock getName]"
}

# Gates onto spares of their masters, nearest the anchor first
foreach gate $eco_gates {
    lassign $gate local master pins outputs
    set spare [take_spare $master $anchor_x $anchor_y]
    foreach {pin source} $pins {
        if {[regexp {^const:([01])$} $source -> value]} {
            set net [cluster_tie $spare $value]
        } elseif {[regexp {^(new|local):} $source]} {
            set net [eco_net $source]
        } else {
            set net [named_net $source]
        }
        reconnect [$spare findITerm $pin] $net
    }
    lappend notes "gate: $local on [$spare getName] ($master)"
}

# Register inputs
foreach register $eco_registers {
    lassign $register name master data
    set source [expr {[regexp {^(new|local):} $data] ? [eco_net $data] : [named_net $data]}]
    reconnect [[dict get $flops $name] findITerm D] $source
}
foreach entry $eco_changed {
    lassign $entry name data
    set source [expr {[regexp {^(new|local):} $data] ? [eco_net $data] : [named_net $data]}]
    reconnect [[instance $name] findITerm D] $source
}

# Only the touched nets lose their wires. A net left with one pin (a spare's
# tie net after its last load went) needs none.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc [stage_log metal_eco_drc.rpt]
file delete $drc
detailed_route -output_drc $drc -droute_end_iter $droute_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 1

set violations 0
if {[file exists $drc]} {
    set handle [open $drc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type:} $line]} {
            incr violations
        }
    }
    close $handle
}
set antennas [check_antennas -report_file [stage_log metal_eco_antennas.rpt]]

# Nothing in the base layers may change
set after [cell_states]
set added 0
set changed 0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $state} {
        incr changed
    }
}
set removed [expr {[dict size $before] - [dict size $after] + $added}]
set used [expr {[llength $eco_gates] + [llength $eco_registers]}]
lappend notes "cells added $added, removed $removed, moved or resized $changed; spares used $used; nets routed again [dict size $touched]"
if {$added || $removed || $changed} {
    error "the ECO changed the base layers: [lindex $notes end]"
}

connect_supplies
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_masters $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

set report [open [stage_log metal_eco.txt] w]
puts $report [join $notes \n]
close $report
write_summary metal_eco [list cells_added $added cells_removed $removed cells_changed $changed spares_used $used \
    nets_rerouted [dict size $touched] drc $violations antennas $antennas]
