# ============================================================================
# router.tcl
# Top global router settings and kept M7 tracks
# ============================================================================

# The top's rows are sparse, so pin access takes less of M2 and M3 than in
# the partition.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10

# Each fabric pin wire runs straight on its own track to the port registers
# at the spine's west end (floorplan 4 and 5.1). With all 2,278 on M4 they
# needed 93% of its tracks there, which the 10% margin took from the router
# (half of them now stand on M6, run 58): it moved the rest
# to other layers and pushed the nets at the spine's corners onto the first
# gcells over the partitions, where the top has no horizontal track (run 50:
# 4 gcells left after 35 congestion iterations, each one wire). M4 therefore
# keeps its whole capacity from the west edge to 40 um into the spine, which
# covers the port regions, and the 10% margin everywhere else that the top
# routes on M4. The margin is set by region, and no region may touch a gcell
# over a partition: the router wraps the reduced capacity of a gcell without
# M4 to a huge one (run 52: M4 at 118,598,480 derated against 3,117,532
# original, so every wire could cross the partitions on M4).
set_global_routing_layer_adjustment M4 0.0
set die [$block getDieArea]
set dbu_um [$block getDbUnitsPerMicron]
set clear [expr {$dbu_um}]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set arm_east [lindex [lindex $partition_boxes 0] 0]
set rows [lsort -integer -unique [lmap box $partition_boxes {lindex $box 1}]]
if {[llength $rows] != 2 || [llength $partition_boxes] != 6} {
    error "router: expected two rows of three partitions, found [llength $partition_boxes] in [llength $rows] rows"
}
set row0 [lsearch -all -inline -index 1 $partition_boxes [lindex $rows 0]]
set row1 [lsearch -all -inline -index 1 $partition_boxes [lindex $rows 1]]
set spine_south [lindex [lindex $row0 0] 3]
set spine_north [lindex [lindex $row1 0] 1]
set mouth_east [expr {$arm_east + 40 * $dbu_um}]
set margin_boxes [list \
    [list [$die xMin] [$die yMin] [expr {$arm_east - $clear}] $spine_south] \
    [list [$die xMin] $spine_north [expr {$arm_east - $clear}] [$die yMax]] \
    [list $arm_east [$die yMin] [$die xMax] [expr {[lindex $rows 0] - $clear}]] \
    [list $mouth_east [expr {$spine_south + $clear}] [$die xMax] [expr {$spine_north - $clear}]]]
foreach row [list $row0 $row1] {
    lassign [lindex $row 0] - y1 - y2
    set x [lindex [lindex $row 0] 2]
    foreach box [concat [lrange $row 1 end] [list [list [$die xMax] $y1 [$die xMax] $y2]]] {
        if {[lindex $box 0] - $x > 2 * $clear} {
            lappend margin_boxes [list [expr {$x + $clear}] $y1 [expr {[lindex $box 0] - $clear}] $y2]
        }
        set x [lindex $box 2]
    }
}
foreach box $margin_boxes {
    set microns [lmap value $box {expr {double($value) / $dbu_um}}]
    set_global_routing_region_adjustment $microns -layer M4 -adjustment 0.10
}
puts [format "router: M4 at full capacity from x = 0 to %.2f um between y = %.2f and %.2f um, 10%% margin in %d boxes" \
          [expr {double($mouth_east) / $dbu_um}] [expr {double($spine_south) / $dbu_um}] \
          [expr {double($spine_north) / $dbu_um}] [llength $margin_boxes]]

# Over row 0 every link runs straight down the gcell column of its pin, with
# no layer to jog on, and the router rounds a derated capacity down, so a 10%
# margin on M7 would take one track of three there. M7 keeps its capacity.
set_global_routing_layer_adjustment M7 0.0

# The global router copies a block's obstruction on the layer below its top
# routing layer onto the top layer itself, which would close M7 over the
# partitions. M8 is handed to the router with no capacity instead, so that M7
# keeps its real tracks and no route is placed on M8. The detailed route stops
# at M7 again, because route.tcl sources the rules.
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M8 1.0

# The chip's kept M7 tracks are already missing from the M7 grid, from which
# the router takes its capacity, and the router widens each of their
# blockages to the tracks beside it, so it would take a third of M7 again.
# The blockages are lifted for the global route and put back afterwards for
# the detailed route.
set kept_tracks {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && ![$obstruction isSystemReserved]} {
        lappend kept_tracks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {![llength $kept_tracks]} {
    error "router: no kept M7 track blockage in the database"
}
puts "router: [llength $kept_tracks] kept M7 track blockages lifted"

proc restore_kept_tracks {} {
    set m7 [[ord::get_db_tech] findLayer M7]
    foreach box $::kept_tracks {
        odb::dbObstruction_create $::block $m7 {*}$box
    }
}
