# ============================================================================
# place.tcl
# Top placement, repair and legalisation
# ============================================================================

source flow/setup.tcl
load_stage pdn
source flow/rules.tcl
set_parasitic_estimates

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port but the clocks meets one buffer, as in the partition, so that the
# chip's wires see one known load.
buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# With an L-shaped die the global placer counts the whole notch into the
# blockage of every region and stops on a region over 100% full (GPL-0301),
# and a placement blockage there counts the same way. It therefore runs on the
# die's bounding box, and the few shared cells that it spreads into the notch
# are then moved straight down to the middle of the spine, where they belong.
set outline [$block getDieAreaPolygon]
set bounds  [$block getDieArea]
set corners [$outline getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
    set corner [$corners get $i]
    if {[$corner getX] > [$bounds xMin] && [$corner getX] < [$bounds xMax] &&
        [$corner getY] > [$bounds yMin] && [$corner getY] < [$bounds yMax]} {
        set inner $corner
    }
}
$block setDieArea [odb::new_Rect [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]

# The top's cells fill a fifth of its rows. At a target density of 0.5 the
# first column's link logic stood at 52 to 64% within 18 um of its partition
# pins, where the router left most of the spine's violations (run 69), so the
# target is 0.35. The routability mode is left out, because its estimate
# counts the partitions, where the top has only M7, and inflated cells by a
# third to no effect.
global_placement -density 0.35 -timing_driven

$block setDieArea $outline

set spine_bottom [$bounds yMin]
set spine_top    [$bounds yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {2 * [$box yMax] < [$bounds yMin] + [$bounds yMax]} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$inner getX] && $y + [[$inst getMaster] getHeight] > [$inner getY]} {
        $inst setLocation $x $spine_middle
        incr moved
    }
}
puts "place: $moved cells moved from the notch to the spine"

# ----------------------------------------------------------------------------
# Fabric port buffers in columns
# ----------------------------------------------------------------------------
# Global placement put every fabric port buffer within 2 um of its pin, and
# the repair stage's hold buffers joined them, 4,693 buffers in the first
# 4 um of the arm. Every pin wire dropped from M4 or M6 to M1 there, and
# after two router passes 7,000 of 19,153 violations lay in that strip (run
# 68). The buffers are therefore set in six columns 4 um apart across the
# arm, taken in turn from pin to pin along the edge, so that the drops of
# neighbouring tracks stand apart and each column holds every sixth pin.
set column_pitch [expr {4 * [$block getDbUnitsPerMicron]}]
set column_first [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
set fabric_buffers {}
foreach port [$block getBTerms] {
    if {![string match fab* [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set buffers {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
        error "place: [$port getName] does not meet exactly one port buffer"
    }
    set box [$port getBBox]
    lappend fabric_buffers [list [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $buffers 0]]
}
set column 0
foreach entry [lsort -integer -index 0 $fabric_buffers] {
    lassign $entry y inst
    $inst setLocation [expr {$column_first + $column * $column_pitch}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    set column [expr {($column + 1) % 6}]
}
puts "place: [llength $fabric_buffers] fabric port buffers set in six columns"

# The channels east of each partition take no cells. Repeaters legalised
# there pulled the spine's paths out across the rows. The blockages come
# after global placement, whose density model does not converge with them,
# and cells left over a partition or a channel are moved to the nearer edge
# of the spine first, since the legaliser searches slowly over the blocks.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keep_out $partition_boxes
set channels {}
foreach box $partition_boxes {
    lassign $box x1 y1 x2 y2
    set east [[$block getDieArea] xMax]
    foreach other $partition_boxes {
        if {[lindex $other 1] == $y1 && [lindex $other 0] >= $x2} {
            set east [expr {min($east, [lindex $other 0])}]
        }
    }
    if {$east > $x2} {
        odb::dbBlockage_create $block $x2 $y1 $east $y2
        lappend keep_out [list $x2 $y1 $east $y2]
        lappend channels [list $x2 $y1 $east $y2]
    }
}

# The first request pins of u_chan3 stand 4 um from its west edge, and the
# wires of u_fab1's first links meet the arm's last cells there. After ten
# router passes 494 of 523 violations lay within x = 28 to 34 um and y = 180
# to 187 um (run 69), so the rows over that corner take no cells.
set dbu_per_um [$block getDbUnitsPerMicron]
set corner_box {}
foreach box $partition_boxes {
    lassign $box x1 y1 x2 y2
    if {2 * $y2 < [$bounds yMin] + [$bounds yMax] && ($corner_box eq "" || $x1 < [lindex $corner_box 0])} {
        set corner_box [list [expr {$x1 - 2 * $dbu_per_um}] $y2 [expr {$x1 + 8 * $dbu_per_um}] [expr {$y2 + 8 * $dbu_per_um}]]
    }
}
odb::dbBlockage_create $block {*}$corner_box
puts "place: request corner of the first row 0 partition blocked, [join [lmap value $corner_box {expr {$value / double($dbu_per_um)}}] { }] um"

# The channel rows lose their end caps and taps with the rows.
proc inside_channel {box} {
    foreach channel $::channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}
set removed 0
foreach row [$block getRows] {
    if {[inside_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
set removed_cells 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [inside_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed_cells
    }
}
puts "place: $removed channel rows and $removed_cells end caps and taps removed"

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
proc move_to_spine {} {
    global block keep_out spine_bottom spine_top row_height
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        foreach box $keep_out {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
                if {$y < $spine_bottom} {
                    $inst setLocation $x [expr {$spine_bottom + 2 * $row_height}]
                } else {
                    $inst setLocation $x [expr {$spine_top - $height - 2 * $row_height}]
                }
                incr moved
                break
            }
        }
    }
    return $moved
}
puts "place: [move_to_spine] cells moved from the partitions and channels to the spine"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Spine and arm nets run up to 350 um, so long wires are buffered before the
# cells are legalised.
estimate_parasitics -placement
repair_design
puts "place: [move_to_spine] repair buffers moved from the partitions and channels to the spine"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# The legaliser crashes on regions when cells are padded, and does not finish
# without padding, so the regions are dropped once global placement has put
# their cells inside. Cells that legalisation moves out are counted.
set regions {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
        odb::dbGroup_destroy $group
    }
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    odb::dbRegion_destroy $region
}

detailed_placement -max_displacement {120 100}
optimize_mirroring
check_placement -verbose

foreach entry $regions {
    lassign $entry name x1 y1 x2 y2 members
    set outside 0
    foreach inst $members {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
            incr outside
        }
    }
    puts [format "place: region %-6s %5d cells, %4d outside after legalisation" $name [llength $members] $outside]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end

write_db $build/place.odb
