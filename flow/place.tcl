# Placement with scan stitching, design repair and placed timing

source flow/common.tcl
set_thread_count $threads
read_timing_libraries
read_db $out/4_pdn.odb
read_sdc $flow_sdc
set_layout_rc
set_dont_use $dont_use

# Before the tree is built each clock gate drives all its registers' clock
# pins alone. Rows of gates side by side then drew one rail down by 3%, so
# each gate keeps a few free sites on either side.
set_placement_padding -masters [get_lib_cells ICG*] -left 4 -right 4

# The west strip holds the classifier's input slice, the tagger and the two
# output slices between the pins and the ingress SRAMs, and global routing
# ran short of horizontal tracks there. Their cells get a site of room on
# either side, so that the strip's logic spreads along the SRAMs' faces.
set west_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(tagger|cls_slice|ae_tx_slice|sw_tx_slice)\.} [$inst getName]]} {
        lappend west_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $west_cells] -left 1 -right 1

# First placement, only to give the scan chains their order. The registers
# start where the layout of N30 placed them (place_seed.txt, written by
# flow/place_seed.tcl): from scratch, two netlists of nearly the same RTL
# spread the hold-queue table and the bank logic over the spine and missed
# setup by 60 to 150 ps after routing, where N30 closed. New registers, the
# inferred clock gates and the rest of the cells are placed among them.
set seeded 0
set handle [open flow/place_seed.txt]
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [llength $line] != 4} {
        continue
    }
    lassign $line name x y orient
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "NONE"} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr seeded
    }
}
close $handle
puts "registers seeded: $seeded"
global_placement -incremental -density $place_density
source flow/scan_stitch.tcl

# Port buffers. Every signal port meets a buffer of its own beside its pin
# before any logic, so that placement, the trees and every repair time the
# ports as they will stand. The pins are final once the scan pins have moved
# to their chains' ends. An input's buffer takes the port's net and drives
# every load; an output keeps the net of its name, which the buffer drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_buffer_inset * $dbu)}]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set clock_ports [clock_ports]
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
            || [$bterm getName] in $clock_ports} {
        continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {($input && ![llength $loads]) || (!$input && $driver eq "NULL")} {
        continue
    }
    set index [llength $port_buffers]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    set box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}] \
        [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setPlacementStatus PLACED
    if {$input} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $driver disconnect
        $driver connect $inner
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lappend port_buffers $buffer
    lappend port_nets $net
}
connect_supplies
puts "port buffers: [llength $port_buffers]"

# The buffers are legalized where they stand and held there through the
# timing-driven placement. Repair may not touch them or the port's own net:
# set free, it took 220 of them out or into rebuilt logic, and hold repair
# put delay cells between pin and buffer.
detailed_placement
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch true
}
foreach net $port_nets {
    $net setDoNotTouch true
}

# Timing-driven placement of the stitched netlist; the port buffers may then
# move a little in legalization
global_placement -timing_driven -incremental -density $place_density
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# Slew, capacitance and fanout; this also builds the scan_en and reset trees
repair_design
detailed_placement

# Setup repair against the placed wires. Without it the placed netlist kept
# the synthesis sizes, which assume wires by fan-out alone, and missed by
# 393 ps; with it, by 180 ps. A higher price on area (set_opt_config
# -area_per_period 20) gained nothing further: the paths left are deep logic
# behind the SRAMs' 240 ps read, which sizing cannot shorten.
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose -report_file_name [stage_log place_check.txt]
check_port_buffers

# Placed timing in each at-speed mode, clocks still ideal. Each mode's SDC
# is read over the one before; they differ only in case analysis, which each
# sets in full.
connect_supplies
estimate_parasitics -placement
set timing [stage_log place_timing.txt]
file delete $timing
foreach mode {func mbist} {
    read_sdc $mode_sdc($mode)
    set report [open $timing a]
    puts $report "== $mode"
    close $report
    report_wns -digits 1 >> $timing
    report_tns -digits 1 >> $timing
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
}

# Static IR drop with the specification's macro power, fed from the top straps.
# Activity propagated through the CRC's XOR trees comes out at several
# toggles a cycle, which no glitch-free net reaches, so every net is given
# a flat 20% toggle rate here. Sign-off measures with the workload instead.
set_power_activity -global -activity 0.2
foreach inst [macro_instances] {
    set power $macro_mw([[$inst getMaster] getName])
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file [stage_log ir_$net.csv]
}

write_db $out/5_place.odb
write_def $out/5_place.def
