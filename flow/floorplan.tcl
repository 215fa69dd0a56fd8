# Floorplan: outline, macros, pins and taps

source flow/common.tcl
set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was derived from the synthesized area at the specification's
# starting utilization and aspect, and is frozen with the RTL (c5412fa):
# 14,256.8 um2 of cells and 30,898.6 um2 of macros at 62% and 1.6:1 gave
# 6,322 sites by 790 rows, a core of 341.388 x 213.300 um. From the freeze on
# it no longer follows the netlist; the area that it would give is still
# reported, so that a drift shows.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_width [expr {sqrt($core_target * $aspect_ratio)}]
set derived_sites [expr {int(round($derived_width / $site_width))}]
set derived_rows [expr {int(round($core_target / $derived_width / $row_height))}]
set sites 6322
set rows 790
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# 40 sites by 8 rows of margin keep the core on the placement grid
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Macros by master and hierarchy
set ingress {}
set expected {}
array unset bank_data
array unset bank_link
set named {}
foreach inst [macro_instances] {
    lappend named [list [$inst getName] $inst]
}
foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair name inst
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend ingress $inst
    } elseif {[regexp {hold_buffer[^0-9]*bank[^0-9]*([0-9]+)} $name -> bank]} {
        if {$master eq "fakeram7_256x32"} {
            lappend bank_link($bank) $inst
        } else {
            lappend bank_data($bank) $inst
        }
    } elseif {$master eq "fakeram_256x64"} {
        lappend expected $inst
    } else {
        error "macro $name ($master) belongs to no known group"
    }
}
if {[llength $ingress] != 2 || [llength $expected] != 4} {
    error "expected 2 ingress-state and 4 next-expected macros, found [llength $ingress] and [llength $expected]"
}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![info exists bank_data($bank)] || [llength $bank_data($bank)] != 4 || [llength $bank_link($bank)] != 1} {
        error "hold-buffer bank $bank does not have 4 data macros and 1 link macro"
    }
}

proc snap {value grid origin} {
    return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc place_macro {inst x y orient} {
    global dbu macro_halo
    set h [expr {round($macro_halo * $dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $h $h $h $h
}

# Widths of the macro columns, west to east
set wide 16.720
set narrow 8.360
set tall 42.000
set pair_width [expr {2 * $wide + $channel_width}]
set link_width [expr {2 * $narrow + $channel_width}]
set middle_width [expr {4 * $pair_width + $link_width}]
set strips [expr {$core_width - 2 * $wide - $middle_width}]

# Tiers stand on the M4 track pitch. Every SRAM pin is an M4 square whose
# centre sits 12 nm above a multiple of it, as the M4 tracks do, so the
# router reaches the pins only with the macro's y on that grid.
# An inner tier stands two M4 pitches off its outer tier. Abutted, the lowest
# pin of each inner macro (rd_out[0], 48 nm above its edge) lay 48 nm from the
# wide M4 obstruction of the macro below, which needs 72 nm from a wire, and
# detailed routing left 22 to 32 spacing faults and shorts along those lines.
set tier_gap [expr {2 * $macro_y_grid}]
set y_south_outer [expr {ceil($core_lly / $macro_y_grid - 1e-6) * $macro_y_grid}]
set y_south_inner [expr {$y_south_outer + $tall + $tier_gap}]
set y_north_outer [expr {floor(($core_ury - $tall) / $macro_y_grid + 1e-6) * $macro_y_grid}]
set y_north_inner [expr {$y_north_outer - $tall - $tier_gap}]
set spine [expr {$y_north_inner - $y_south_inner - $tall}]
if {$spine < $min_spine_height || $strips < 2 * $min_strip_width} {
    error [format "core %.1f x %.1f um leaves a spine of %.1f um and strips of %.1f um, too small for the macro arrangement" \
        $core_width $core_height $spine $strips]
}
set west_strip [expr {max($min_strip_width, $strips * $west_share)}]
set x_ingress [snap [expr {$core_llx + $west_strip}] $site_width $core_llx]
set x_middle [expr {$x_ingress + $wide}]
set x_expected [expr {$x_middle + $middle_width}]

set x_east_strip [expr {$x_expected + $wide + $macro_halo}]

# Ingress state at the west, pins facing the tagger strip
place_macro [lindex $ingress 0] $x_ingress $y_north_inner R0
place_macro [lindex $ingress 1] $x_ingress $y_south_outer R0

# Next-expected at the east, pins facing the key pipeline strip
place_macro [lindex $expected 0] $x_expected $y_north_outer MY
place_macro [lindex $expected 1] $x_expected $y_north_inner MY
place_macro [lindex $expected 2] $x_expected $y_south_inner MY
place_macro [lindex $expected 3] $x_expected $y_south_outer MY

# Hold-buffer banks 0-3 north and 4-7 south, each a column of two facing
# pairs around its pin channel. The link macros of the four banks of a half
# form a column of their own between banks 1 and 2.
set channels {}
set x $x_middle
foreach column {0 1 link 2 3} {
    if {$column eq "link"} {
        set width $narrow
    } else {
        set width $wide
    }
    set x_right [expr {$x + $width + $channel_width}]
    lappend channels [list $column [expr {$x + $width}] $x_right]
    foreach half {0 4} y_outer [list $y_north_outer $y_south_outer] y_inner [list $y_north_inner $y_south_inner] {
        if {$column eq "link"} {
            set tier_outer [list [lindex $bank_link([expr {$half}]) 0] [lindex $bank_link([expr {$half + 1}]) 0]]
            set tier_inner [list [lindex $bank_link([expr {$half + 2}]) 0] [lindex $bank_link([expr {$half + 3}]) 0]]
        } else {
            set bank [expr {$half + $column}]
            set tier_outer [lrange $bank_data($bank) 0 1]
            set tier_inner [lrange $bank_data($bank) 2 3]
        }
        place_macro [lindex $tier_outer 0] $x $y_outer MY
        place_macro [lindex $tier_outer 1] $x_right $y_outer R0
        place_macro [lindex $tier_inner 0] $x $y_inner MY
        place_macro [lindex $tier_inner 1] $x_right $y_inner R0
    }
    set x [expr {$x_right + $width}]
}

# Stream port registers go in a narrow fence along their edge, as the plan
# has every stream registered at the edge. The tm outputs have 302 ps of the
# cycle left after their budget, and the placer otherwise leaves their
# registers with the merge, a hundred microns and more from the pins. A
# register belongs here when only buffers or inverters stand between it and
# a stream port.
#
# The west band is cut between the streams' pin ranges, so that each
# stream's registers face their own pins. In one fence for the whole edge,
# the output slices' registers drifted towards the tagger midway up the
# strip, and their wires back to the pins crowded it.
set stream_shares(west) {ae_tx {0.67 0.98} cls {0.35 0.65} sw_tx {0.02 0.33}}
set stream_shares(east) {ae_rx {0.67 0.98} tm {0.35 0.65} sw_rx {0.02 0.33}}
set split_port_bands {west}
proc port_registers {bterm} {
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    set registers {}
    set nets [list [$bterm getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$outward != [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm CLK] ne "NULL" && ![$master isBlock]} {
                lappend registers $inst
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend nets [[$inst findITerm [expr {$outward ? "A" : "Y"}]] getNet]
            }
        }
    }
    return $registers
}

set edge_length [expr {$core_ury + $margin_y}]
foreach edge {west east} {
    set members {}
    set area 0.0
    array unset stream_members
    foreach bterm [$block getBTerms] {
        if {![regexp $stream_port_pattern($edge) [$bterm getName]]} {
            continue
        }
        set stream all
        if {$edge in $split_port_bands} {
            foreach {name share} $stream_shares($edge) {
                if {[string match ${name}_* [$bterm getName]]} {
                    set stream $name
                }
            }
        }
        lappend stream_members($stream)
        foreach inst [port_registers $bterm] {
            if {[lsearch -exact $members $inst] < 0} {
                lappend members $inst
                lappend stream_members($stream) $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
    }
    set band($edge) [expr {ceil(max($min_port_band, $area / $port_band_density / $core_height) / $site_width) * $site_width}]
    if {$edge eq "west"} {
        set x_band [list $core_llx [expr {$core_llx + $band(west)}]]
    } else {
        set x_band [list [expr {$core_urx - $band(east)}] $core_urx]
    }

    # One fence for the edge, or one for each stream, cut from the next
    # midway between their pin ranges
    set spans {}
    if {$edge in $split_port_bands} {
        set ranges {}
        foreach {stream share} $stream_shares($edge) {
            lappend ranges [list $stream {*}$share]
        }
        set ranges [lsort -real -index 1 $ranges]
        set lly $core_lly
        foreach range $ranges next [lrange $ranges 1 end] {
            set ury $core_ury
            if {$next ne ""} {
                set cut [expr {([lindex $range 2] + [lindex $next 1]) / 2 * $edge_length}]
                set ury [expr {$core_lly + round(($cut - $core_lly) / $row_height) * $row_height}]
            }
            lappend spans [list ports_${edge}_[lindex $range 0] [lindex $range 0] $lly $ury]
            set lly $ury
        }
    } else {
        lappend spans [list ports_$edge all $core_lly $core_ury]
    }
    foreach span $spans {
        lassign $span name stream lly ury
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round([lindex $x_band 0] * $dbu)}] [expr {round($lly * $dbu)}] \
            [expr {round([lindex $x_band 1] * $dbu)}] [expr {round($ury * $dbu)}]
        set group_object [odb::dbGroup_create $region $name]
        foreach inst $stream_members($stream) {
            $group_object addInst $inst
        }
        puts [format "%s: %d registers, y = %.2f to %.2f um" $name [llength $stream_members($stream)] $lly $ury]
    }
    puts [format "ports_%s: %d registers, %.1f um2, band of %.2f um" $edge [llength $members] $area $band($edge)]
}

# Memory test controllers sit in a small fence beside the pins of their
# group: a bank's at the tier boundary of its channel, the ingress and
# next-expected ones in their strips level with the spine. The placer treats
# a region as a fence for every other cell, so the box is kept to four times
# the controller's area to leave the channels to the collars and hold buffers.
set y_middle [expr {($core_lly + $core_ury) / 2}]
set group_span(ingress) [list [expr {$core_llx + $band(west)}] [expr {$x_ingress - $macro_halo}] $y_middle]
set group_span(expected) [list $x_east_strip [expr {$core_urx - $band(east)}] $y_middle]
foreach channel $channels {
    lassign $channel column x_left x_right
    if {$column ne "link"} {
        set group_span(bank$column) [list [expr {$x_left + $macro_halo}] [expr {$x_right - $macro_halo}] $y_north_outer]
        set group_span(bank[expr {$column + 4}]) [list [expr {$x_left + $macro_halo}] [expr {$x_right - $macro_halo}] $y_south_inner]
    }
}
array unset group_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || ![regexp $bist_controller_pattern $name]} {
        continue
    }
    if {[regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        lappend group_cells(bank$bank) $inst
    } elseif {[string match *ingress* $name]} {
        lappend group_cells(ingress) $inst
    } elseif {[string match *expected* $name]} {
        lappend group_cells(expected) $inst
    }
}
foreach group [lsort [array names group_span]] {
    if {![info exists group_cells($group)]} {
        error "no memory test controller cells found for $group"
    }
    set area 0.0
    foreach inst $group_cells($group) {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $group_span($group) llx urx y_center
    set height [expr {max(5 * $row_height, 4 * $area / ($urx - $llx))}]
    set lly [expr {$y_center - $height / 2}]
    set ury [expr {$y_center + $height / 2}]
    set region [odb::dbRegion_create $block bist_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    set group_object [odb::dbGroup_create $region bist_$group]
    foreach inst $group_cells($group) {
        $group_object addInst $inst
    }
    puts [format "bist_%s: %d cells, %.1f um2, in %.1f %.1f %.1f %.1f" $group [llength $group_cells($group)] $area $llx $lly $urx $ury]
}

# Taps; the halo keeps rows off the macro edges and out of the pin escapes
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/spares.tcl

# Pins by edge and interface
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc edge_share {edge start end ports} {
    global die_width die_height
    set length [expr {$edge eq "left" || $edge eq "right" ? $die_height : $die_width}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "%s:%.2f-%.2f" $edge [expr {$start * $length}] [expr {$end * $length}]]
}
foreach edge {west east} side {left right} {
    foreach {stream share} $stream_shares($edge) {
        edge_share $side {*}$share [ports ${stream}_*]
    }
}
set west_top [expr {$x_ingress / $die_width}]
set east_top [expr {$x_east_strip / $die_width}]
edge_share top 0.01 $west_top [ports {core_clk core_rst_n mbist_mode scan_mode scan_en}]
edge_share top $west_top $east_top [ports {scan_in* scan_out*}]
edge_share top $east_top 0.99 [ports {axi_* ctl_clk ctl_rst_n}]
place_pins -hor_layers $pin_layers(west) -ver_layers $pin_layers(north) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Report
set report [open [stage_log floorplan.txt] w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "frozen outline %d sites x %d rows; the netlist's area would give %d x %d" \
    $sites $rows $derived_sites $derived_rows]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.4f" $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west strip %.2f um, east strip %.2f um, spine %.2f um, channel %.2f um" \
    [expr {$x_ingress - $core_llx}] [expr {$core_urx - $x_expected - $wide}] $spine $channel_width]
foreach inst [macro_instances] {
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
