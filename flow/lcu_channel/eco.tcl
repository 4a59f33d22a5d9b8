# ============================================================================
# eco.tcl
# Timing and slew repair on the routed partition
# ============================================================================

source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
source flow/rules.tcl
set_parasitic_estimates
# scan_en setup, timed in the shift mode alone
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
read_extracted_parasitics $build/eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Global route guides
# ----------------------------------------------------------------------------
# The detailed route below starts from the global route's guides, which the
# routed database keeps for every net (run 26: 100,692 of 100,692).
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    error "eco: $unguided signal nets have no global route guides"
}

# ----------------------------------------------------------------------------
# Cell state before the edits
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Gate copies with far sinks
# ----------------------------------------------------------------------------
# The tree stage halves each gate's sinks by count, so a copy can still drive
# registers far apart, such as two sinks 36 um from the other ten. A copy
# whose sinks span more than 24 um and see more than 60 ps of clock slew at
# SS is split in two by location, and the new gate stands among the sinks
# that it takes over. The limit of 60 ps holds at TT, where slews are about a
# quarter lower.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc farthest {from points} {
    set best $from
    foreach point $points {
        if {[distance $from $point] > [distance $from $best]} {
            set best $point
        }
    }
    return $best
}

proc nearest_group {point centers} {
    if {[distance $point [lindex $centers 0]] <= [distance $point [lindex $centers 1]]} {
        return 0
    }
    return 1
}

set max_span [expr {round(24.0 * [$tech getDbUnitsPerMicron])}]
set max_slew 60.0
set gates_split 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    set points {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend sinks $pin
            lappend points [inst_center [$pin getInst]]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span <= $max_span} {
        continue
    }
    set worst_slew 0.0
    foreach pin $sinks {
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "eco: no timing pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        foreach property {slew_max_rise slew_max_fall} {
            set worst_slew [expr {max($worst_slew, [get_property $sta_pin $property])}]
        }
    }
    if {$worst_slew <= $max_slew} {
        continue
    }

    # Two groups by location, seeded with the sinks at both ends of the span
    set seed_a [farthest [lindex $points 0] $points]
    set seed_b [farthest $seed_a $points]
    set centers [list $seed_a $seed_b]
    for {set round 0} {$round < 4} {incr round} {
        set sums {{0 0 0} {0 0 0}}
        foreach point $points {
            set group [nearest_group $point $centers]
            lassign [lindex $sums $group] sx sy count
            lset sums $group [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$count + 1}]]
        }
        set centers {}
        foreach sum $sums {
            lassign $sum sx sy count
            lappend centers [list [expr {$sx / max($count, 1)}] [expr {$sy / max($count, 1)}]]
        }
    }

    # The gate keeps the group nearer to it
    set keep [nearest_group [inst_center $gate] $centers]
    set moved {}
    foreach pin $sinks point $points {
        if {[nearest_group $point $centers] != $keep} {
            lappend moved $pin
        }
    }
    if {[llength $moved] == 0 || [llength $moved] == [llength $sinks]} {
        continue
    }

    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach pin $moved {
        $pin disconnect
        $pin connect $copy_net
    }
    lassign [lindex $centers [expr {1 - $keep}]] cx cy
    $copy setLocation [expr {$cx - [[$gate getMaster] getWidth] / 2}] $cy
    $copy setPlacementStatus PLACED
    incr gates_split
    puts [format "eco: %s split, %d of %d sinks to %s (span %.1f um, slew %.1f ps)" [$gate getName] [llength $moved] \
        [llength $sinks] [$copy getName] [expr {double($span) / [$tech getDbUnitsPerMicron]}] $worst_slew]
}
puts "eco: $gates_split gate copies split"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
# Nets that an edit changes lose their extracted values and are estimated
# from placement, so the margins stay as in the earlier stages.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 8 -max_iterations 20 -repair_tns 100 -skip_gate_cloning -max_utilization 75
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_utilization 80

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Cells that the edits left alone are locked, so only new and resized cells
# move and the routes of the rest stand.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# The detailed router does not route only the nets whose wires are removed: it
# assigns tracks for every net from its guides and, with the wires of the
# untouched nets kept, its first pass left 17,872 nets with pins not reached
# and 4,433 routed nets broken, then stopped with a segmentation fault (runs
# 25 and 26, the second with the guides of the global route stage restored). Every signal
# wire is therefore removed, and the ECO's route is a whole detailed route on
# the guides, which keep the global route of the unchanged nets.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: wires of $removed signal nets removed for the detailed route"

write_db $build/eco.odb
