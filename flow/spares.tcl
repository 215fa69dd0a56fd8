# Spare cells and the metal revision's tie pairs, fixed (FIRM) before placement.
# Sourced by the floorplan stage once the macros and taps stand.

# Cluster contents, west to east along one row
set spare_kinds {
    tielo   TIELOx1_ASAP7_75t_R
    tiehi   TIEHIx1_ASAP7_75t_R
    inv0    INVx2_ASAP7_75t_R
    inv1    INVx2_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    sdff    SDFHx1_ASAP7_75t_R
    dffr    DFFASRHQNx1_ASAP7_75t_R
}

# Where the clusters go (um). The spine carries the release engine and the
# ends of the hold-queue table, the east strip the table itself, the west
# strip and its port band the tagger and the stream slices, so those get the
# grid. The east port band and the mouth of bank 6's channel, where global
# routing already runs at its reserve, get none. A cluster takes two rows,
# since in one row of 7 um its tie nets and pins put the edges of the spine's
# mouths and the east strip one track over (21 edges, against 5 without
# spares); the spine's rows keep 12 um off its edges for the same reason.
set spine_rows {99.0 109.0 119.0}
set spine_columns {}
for {set x 44.0} {$x < 300.0} {set x [expr {$x + 15.0}]} {
    lappend spine_columns $x
}
set strip_rows {}
for {set y 8.0} {$y < 212.0} {set y [expr {$y + 19.5}]} {
    lappend strip_rows $y
}
set spare_keepouts {
    {195.0 84.0 225.0 97.0}
    {309.0 82.0 319.0 92.0}
}
set spare_sites {}
foreach y $spine_rows {
    foreach x $spine_columns {
        lappend spare_sites [list $x $y 4.0]
    }
}
foreach y $strip_rows {
    foreach x {307.5 316.5} {
        lappend spare_sites [list $x $y 4.0]
    }
    # The port band is 3 um wide: a cluster there takes several rows
    lappend spare_sites [list [expr {$core_llx + 0.1}] $y 2.9]
}

# Row occupancy: macros with their halos, and the taps and spares by row
set blocked_boxes {}
array unset row_cells
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend blocked_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    } else {
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc free_span {row x width} {
    global blocked_boxes row_cells
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return 0
    }
    foreach blocked $blocked_boxes {
        lassign $blocked llx lly urx ury
        if {$ury > [$box yMin] && $lly < [$box yMax] && $urx > $x && $llx < $x + $width} {
            return 0
        }
    }
    if {[info exists row_cells([$box yMin])]} {
        foreach span $row_cells([$box yMin]) {
            if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
                return 0
            }
        }
    }
    return 1
}

# Places one instance at the first free site at or east of x in the row at
# y, within limit; gives the x after it, or -1
proc place_in_row {inst x y limit} {
    global dbu
    set width [[$inst getMaster] getWidth]
    global row_cells
    set row [row_at $x $y]
    if {$row eq "NULL"} {
        return -1
    }
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
    while {$x + $width <= $limit} {
        if {[free_span $row $x $width]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend row_cells([[$row getBBox] yMin]) [list $x [expr {$x + $width}]]
            return [expr {$x + $width}]
        }
        set x [expr {$x + $step}]
    }
    return -1
}

# Places a group of instances from (x, y), each row at most width wide,
# going up a row where one is full
proc place_group {insts x y width} {
    global dbu row_height
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    set limit [expr {$x0 + round($width * $dbu)}]
    set cursor $x0
    set rows_used 0
    foreach inst $insts {
        set next [place_in_row $inst $cursor $y0 $limit]
        while {$next < 0} {
            incr rows_used
            if {$rows_used > 8} {
                return 0
            }
            set y0 [expr {$y0 + round($row_height * $dbu)}]
            set cursor $x0
            set next [place_in_row $inst $cursor $y0 $limit]
        }
        set cursor $next
    }
    return 1
}

proc in_keepout {x y} {
    global spare_keepouts
    foreach box $spare_keepouts {
        lassign $box llx lly urx ury
        if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
            return 1
        }
    }
    return 0
}

# Clusters. Every input is tied low but the flop's set and reset, which are
# tied high so that the flop idles like the design's own; outputs stay open.
set db [ord::get_db]
set cluster 0
set spare_area 0.0
set spare_cells 0
foreach site_entry $spare_sites {
    lassign $site_entry x y width
    if {[in_keepout $x $y]} {
        continue
    }
    set name [format spare_%03d $cluster]
    set insts {}
    foreach {kind master_name} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spare cells"
        }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        lappend insts $inst
    }
    if {![place_group $insts $x $y $width]} {
        foreach inst $insts {
            odb::dbInst_destroy $inst
        }
        puts [format "spare cluster at %.1f %.1f: no room, left out" $x $y]
        continue
    }
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [[$block findInst ${name}_tielo] findITerm L] connect $low
    [[$block findInst ${name}_tiehi] findITerm H] connect $high
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch true
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_cells
    }
    foreach net [list $low $high] {
        $net setDoNotTouch true
    }
    incr cluster
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the synthesized cell area" \
    $cluster $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}]]

# Metal revision: each bit's two tie cells side by side, by the register block
set revision_pairs {}
foreach inst [$block getInsts] {
    if {[regexp {u_metal_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(low|high)$} [$inst getName] -> bit side]} {
        dict set revision_pairs $bit $side $inst
    }
}
if {[dict size $revision_pairs] != 4} {
    error "expected 4 metal revision tie pairs, found [dict size $revision_pairs]"
}
set metal_revision_place_x 307.0
set pair_y 207.0
foreach bit [lsort -integer [dict keys $revision_pairs]] {
    set pair [list [dict get $revision_pairs $bit low] [dict get $revision_pairs $bit high]]
    if {![place_group $pair $metal_revision_place_x $pair_y 2.0]} {
        error "no room for metal revision bit $bit"
    }
    foreach inst $pair {
        $inst setDoNotTouch true
    }
    set pair_y [expr {$pair_y + $row_height}]
}
