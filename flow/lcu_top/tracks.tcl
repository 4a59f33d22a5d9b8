# ============================================================================
# tracks.tcl
# M7 tracks kept free for the chip
# ============================================================================

# Every fourth M7 track belongs to the chip, counted from the first track of
# the kit's grid. Once the chip rules have rebuilt the grid, those tracks are
# the gaps in it, so the list is the same before and after the rules.
proc m7_blocked_tracks {} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer M7]
    set pitch  [$layer getPitchX]
    set period [expr {4 * $pitch}]
    set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]

    set first_blocked [lindex $tracks 0]
    foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
        if {$right - $left > $pitch} {
            set first_blocked [expr {$left + $pitch}]
            break
        }
    }

    set blocked {}
    set die [$block getDieArea]
    for {set x [expr {$first_blocked % $period}]} {$x <= [$die xMax]} {incr x $period} {
        if {$x >= [$die xMin]} {
            lappend blocked $x
        }
    }
    return $blocked
}

# The supply via stacks from M6 to M8 stand on every eighth M7 track, two
# tracks past a blocked one, so that neither a blocked track nor its
# neighbours carry one. Signal pins on M7 keep off these tracks too.
proc m7_stack_step {} {
    return [expr {8 * [[[ord::get_db_tech] findLayer M7] getPitchX]}]
}
proc m7_stack_phase {} {
    set pitch [[[ord::get_db_tech] findLayer M7] getPitchX]
    return [expr {[lindex [m7_blocked_tracks] 0] + 2 * $pitch}]
}
proc m7_stack_track {x} {
    return [expr {($x - [m7_stack_phase]) % [m7_stack_step] == 0}]
}
