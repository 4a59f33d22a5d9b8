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
# Nets near the slew limit on the extracted routes
# ----------------------------------------------------------------------------
# The slew repair below judges nets from placement estimates, which miss the
# detours of the route, so every signal net whose sinks see more than 85% of
# the library's 320 ps limit on the extracted routes is mended in this stage,
# whatever its setup slack. A net of nine sinks or more whose driver has
# 100 ps of setup slack is split by location. A group buffer adds delay, and
# on the routes more than the estimates show, so every other such net gets a
# stronger driver instead, and repeaters where that is not enough.
proc driver_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set sta_driver [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$sta_driver eq "NULL" || $sta_driver eq ""} {
        error "eco: no timing pin for [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    return [get_property $sta_driver slack_max]
}

# Worst slew at a net's signal sinks, or -1 for a net that reaches a clock pin
proc sink_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            return -1
        }
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "eco: no timing pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $sta_pin $property])}]
        }
    }
    return $worst
}

set slew_split_limit [expr {0.85 * 320.0}]
set slew_split_nets {}
set slew_drive_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set worst [sink_slew $net]
    if {$worst <= $slew_split_limit} {
        continue
    }
    set sinks 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr sinks
        }
    }
    set slack [driver_slack $net]
    if {$slack eq ""} {
        lappend slew_drive_nets [$net getName]
        puts [format "eco: %s at %.1f ps on the extracted routes, %d sinks, driven by a port, buffer" \
            [$net getName] $worst $sinks]
    } elseif {$sinks >= 9 && $slack >= 100.0} {
        lappend slew_split_nets [$net getName]
        puts [format "eco: %s at %.1f ps on the extracted routes, %d sinks, setup slack %.1f ps, split" \
            [$net getName] $worst $sinks $slack]
    } else {
        lappend slew_drive_nets [$net getName]
        puts [format "eco: %s at %.1f ps on the extracted routes, %d sinks, setup slack %.1f ps, stronger driver" \
            [$net getName] $worst $sinks $slack]
    }
}

# Nets that the extraction holds, so that only those are dropped from it below
set extracted_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set extracted_nets [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# Global route guides
# ----------------------------------------------------------------------------
# The detailed route below starts from the global route's guides, which the
# routed database must hold for every net.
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

set edited_nets [dict create]
set gate_input_nets [dict create]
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
            if {[[$pin getMTerm] getSigType] ne "CLOCK"} {
                dict set gate_input_nets [[$pin getNet] getName] 1
            }
        }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach pin [$copy getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            dict set edited_nets [[$pin getNet] getName] 1
        }
    }
    dict set edited_nets [$net getName] 1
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
# Nets near the slew limit, split by location
# ----------------------------------------------------------------------------
# The sinks of each such net, with the gate copies that joined it above, are
# halved at the median of the longer side of their box until a group has at
# most 16 sinks within 24 um. Each group gets a buffer at its centre, driven
# from the net, which then drives only the buffers. The enable nets that a
# gate copy joined are split in the same way when their driver has at least
# 100 ps of setup slack, since a copy stands among sinks far from its gate
# and its enable pins are not yet on the extracted routes.
foreach name [dict keys $gate_input_nets] {
    if {[lsearch -exact $slew_split_nets $name] >= 0} {
        continue
    }
    set slack [driver_slack [$block findNet $name]]
    if {$slack ne "" && $slack >= 100.0} {
        lappend slew_split_nets $name
        puts "eco: $name joined by a gate copy, setup slack $slack ps"
    }
}
proc sink_groups {pins points max_count max_span} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= $max_count && $width + $height <= $max_span} {
        return [list [list $pins $points]]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $order] / 2}]
    set groups {}
    foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
        set part_pins [lmap i $part {lindex $pins $i}]
        set part_points [lmap i $part {lindex $points $i}]
        lappend groups {*}[sink_groups $part_pins $part_points $max_count $max_span]
    }
    return $groups
}

# After a split the driver drives only the group buffers, which can stand
# far apart, so a weak driver would see more wire than before. When
# the driver and its group buffers span more than 24 um, a buffer driver is
# moved to BUFx6f of its flavour, and any other driver gets a BUFx6f beside
# it that drives the group buffers. Both are legalized below as new or
# changed cells. The procedure returns the net that drives the group buffers.
set sized_drivers 0
set root_buffers 0
proc size_split_driver {net} {
    global block max_span edited_nets sized_drivers root_buffers
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set driver_inst [$driver getInst]
    set points [list [inst_center $driver_inst]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend points [inst_center [$pin getInst]]
        }
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span <= $max_span} {
        return $net
    }
    set master [[$driver_inst getMaster] getName]
    set um [expr {double($span) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        if {$drive >= 6} {
            return $net
        }
        set stronger [[ord::get_db] findMaster BUFx6f$flavour]
        if {$stronger eq "NULL"} {
            error "eco: no master BUFx6f$flavour"
        }
        $driver_inst swapMaster $stronger
        incr sized_drivers
        puts [format "eco: %s driver %s from %s to %s (span %.1f um)" [$net getName] [$driver_inst getName] $master [$stronger getName] $um]
        return $net
    }
    set flavour _ASAP7_75t_R
    regexp {_ASAP7_75t_[A-Z]+$} $master flavour
    set root [[ord::get_db] findMaster BUFx6f$flavour]
    if {$root eq "NULL"} {
        error "eco: no master BUFx6f$flavour"
    }
    incr root_buffers
    set buffer [odb::dbInst_create $block $root eco_root_buf_$root_buffers]
    set root_net [odb::dbNet_create $block eco_root_net_$root_buffers]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $root_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
    dict set edited_nets [$root_net getName] 1
    lassign [inst_center $driver_inst] cx cy
    $buffer setLocation [expr {$cx - [$root getWidth] / 2}] $cy
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s root buffer %s beside %s (span %.1f um)" [$net getName] [$buffer getName] [$driver_inst getName] $um]
    return $root_net
}

# A stronger driver is not enough where the group buffers stand far from it,
# since the wire's own resistance then sets the slew (a BUFx6f driving three
# group buffers 55 um away over 32 fF reaches the limit at SS). Group
# buffers more than 20 um from the driver of their net are therefore grouped
# again by location, and each such group gets a repeater 20 um from the
# driver towards the group's centre (or at the centre, where that is nearer),
# which then drives the group, again until no load of a net stands more than
# 20 um from its driver or the group's centre.
set reach [expr {round(20.0 * [$tech getDbUnitsPerMicron])}]
set repeaters 0
proc repeat_far_loads {net origin master} {
    global block max_span reach repeaters edited_nets
    set far {}
    set far_points {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set point [inst_center [$pin getInst]]
            if {[distance $origin $point] > $reach} {
                lappend far $pin
                lappend far_points $point
            }
        }
    }
    if {[llength $far] == 0} {
        return
    }
    foreach group [sink_groups $far $far_points 16 $max_span] {
        lassign $group pins group_points
        set sx 0
        set sy 0
        foreach point $group_points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        set count [llength $group_points]
        set center [list [expr {$sx / $count}] [expr {$sy / $count}]]
        set length [distance $origin $center]
        lassign $origin ox oy
        lassign $center cx cy
        if {$length > $reach} {
            set point [list [expr {$ox + ($cx - $ox) * $reach / $length}] [expr {$oy + ($cy - $oy) * $reach / $length}]]
        } else {
            set point $center
        }
        incr repeaters
        set buffer [odb::dbInst_create $block $master eco_repeat_buf_$repeaters]
        set repeat_net [odb::dbNet_create $block eco_repeat_net_$repeaters]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $repeat_net
        foreach pin $pins {
            $pin disconnect
            $pin connect $repeat_net
        }
        dict set edited_nets [$repeat_net getName] 1
        $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [lindex $point 1]
        $buffer setPlacementStatus PLACED
        puts [format "eco: %s repeater %s for %d far loads, %.1f um from its driver" [$net getName] [$buffer getName] \
            $count [expr {double([distance $origin $point]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
        if {$length > $reach} {
            repeat_far_loads $repeat_net $point $master
        }
    }
}

set split_buffers 0
foreach name $slew_split_nets {
    set net [$block findNet $name]
    # Group buffers take the driver's threshold flavour
    set flavour _ASAP7_75t_R
    set sinks {}
    set points {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            regexp {_ASAP7_75t_[A-Z]+$} [[[$pin getInst] getMaster] getName] flavour
        } elseif {[$pin isInputSignal]} {
            lappend sinks $pin
            lappend points [inst_center [$pin getInst]]
        }
    }
    set groups [sink_groups $sinks $points 16 $max_span]
    if {[llength $groups] < 2} {
        continue
    }
    set master [[ord::get_db] findMaster BUFx4f$flavour]
    if {$master eq "NULL"} {
        error "eco: no master BUFx4f$flavour"
    }
    foreach group $groups {
        lassign $group pins group_points
        incr split_buffers
        set buffer [odb::dbInst_create $block $master eco_slew_buf_$split_buffers]
        set group_net [odb::dbNet_create $block eco_slew_net_$split_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        dict set edited_nets [$group_net getName] 1
        foreach pin $pins {
            $pin disconnect
            $pin connect $group_net
        }
        set sx 0
        set sy 0
        foreach point $group_points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        set count [llength $group_points]
        $buffer setLocation [expr {$sx / $count - [$master getWidth] / 2}] [expr {$sy / $count}]
        $buffer setPlacementStatus PLACED
    }
    dict set edited_nets $name 1
    puts [format "eco: %s split into %d groups of its %d sinks" $name [llength $groups] [llength $sinks]]
    set driving_net [size_split_driver $net]
    repeat_far_loads $driving_net [inst_center [[$driving_net getFirstOutput] getInst]] $master
}
puts "eco: [llength $slew_split_nets] nets to split, $split_buffers buffers, $sized_drivers drivers sized, $root_buffers root buffers, $repeaters repeaters"

# ----------------------------------------------------------------------------
# Stronger drivers
# ----------------------------------------------------------------------------
# Drive of a master (xp33 is 0.33, x1p5 is 1.5), or 0 for a name without one
proc drive_of {master} {
    if {![regexp {x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_[A-Z]+$} $master -> drive]} {
        return 0
    }
    if {[string index $drive 0] eq "p"} {
        set drive 0$drive
    }
    return [string map {p .} $drive]
}

proc is_register {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The master of the same function, pins and flavour with the smallest drive
# of at least x4, else the strongest above the present one, leaving out the
# flow's dont-use cells
proc is_dont_use {name} {
    global dont_use
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stronger_master {master} {
    if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem - flavour]} {
        return "NULL"
    }
    set drive [drive_of [$master getName]]
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set best "NULL"
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)f?(_ASAP7_75t_[A-Z]+)$} [$candidate getName] -> candidate_stem - candidate_flavour] ||
                $candidate_stem ne $stem || $candidate_flavour ne $flavour} {
                continue
            }
            set candidate_drive [drive_of [$candidate getName]]
            if {$candidate_drive <= $drive || [is_dont_use [$candidate getName]] || [lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} {
                continue
            }
            if {$best eq "NULL"} {
                set best $candidate
                continue
            }
            set best_drive [drive_of [$best getName]]
            if {($best_drive < 4.0 && $candidate_drive > $best_drive) ||
                ($candidate_drive >= 4.0 && $candidate_drive < $best_drive)} {
                set best $candidate
            }
        }
    }
    return $best
}

# A gate moves to a stronger master. A register, a cell with no stronger
# master and a port get a BUFx4f beside them that takes over their loads, since
# a larger register would also load the clock tree. The procedure returns the
# net that drives the loads.
set strengthened 0
set driver_buffers 0
proc strengthen_driver {net} {
    global block edited_nets strengthened driver_buffers
    set driver [$net getFirstOutput]
    set flavour _ASAP7_75t_R
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        regexp {_ASAP7_75t_[A-Z]+$} [$master getName] flavour
        set stronger [stronger_master $master]
        if {$stronger ne "NULL" && ![is_register $master]} {
            if {![$inst swapMaster $stronger]} {
                error "eco: [$inst getName] not moved to [$stronger getName]"
            }
            incr strengthened
            puts "eco: [$net getName] driver [$inst getName] from [$master getName] to [$stronger getName]"
            return $net
        }
        set location [inst_center $inst]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set buffer_master [[ord::get_db] findMaster BUFx4f$flavour]
    if {$buffer_master eq "NULL"} {
        error "eco: no master BUFx4f$flavour"
    }
    incr driver_buffers
    set buffer [odb::dbInst_create $block $buffer_master eco_drive_buf_$driver_buffers]
    set drive_net [odb::dbNet_create $block eco_drive_net_$driver_buffers]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $drive_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $drive_net
    dict set edited_nets [$net getName] 1
    dict set edited_nets [$drive_net getName] 1
    $buffer setLocation [expr {[lindex $location 0] - [$buffer_master getWidth] / 2}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts "eco: [$net getName] buffer [$buffer getName] takes over [llength $loads] loads"
    return $drive_net
}

# A net still over 85% with its stronger driver, on its extracted wires, and a
# new buffer's net, which has no wire yet, get repeaters towards their far
# loads.
foreach name $slew_drive_nets {
    set net [$block findNet $name]
    set driving_net [strengthen_driver $net]
    if {$driving_net eq $net && [sink_slew $net] <= $slew_split_limit} {
        continue
    }
    set driver_inst [[$driving_net getFirstOutput] getInst]
    set flavour _ASAP7_75t_R
    regexp {_ASAP7_75t_[A-Z]+$} [[$driver_inst getMaster] getName] flavour
    set before_repeaters $repeaters
    repeat_far_loads $driving_net [inst_center $driver_inst] [[ord::get_db] findMaster BUFx4f$flavour]
    if {$repeaters > $before_repeaters} {
        dict set edited_nets [$driving_net getName] 1
    }
}
puts "eco: [llength $slew_drive_nets] nets for a stronger driver, $strengthened drivers moved, $driver_buffers driver buffers, $repeaters repeaters in all"

# ----------------------------------------------------------------------------
# Estimates of the edited nets
# ----------------------------------------------------------------------------
# Every net is estimated from placement, and the extraction is read again
# without the nets that the edits above changed. So the edited nets and the
# nets that the repairs below change are estimated from placement, and every
# other net keeps its extracted values. Without an estimate the repairs time
# a changed net with no wire at all (EST-0027). An estimate set before the
# edits makes the repairs stop on the edits' pending nets (EST-0104), and an
# estimate of single nets stops on a segmentation fault.
set list_file [open $build/eco_edited_nets.txt w]
set listed 0
foreach name [dict keys $edited_nets] {
    if {[dict exists $extracted_nets $name]} {
        puts $list_file $name
        incr listed
    }
}
close $list_file
puts "eco: [dict size $edited_nets] edited nets, $listed of them extracted"
exec python3 flow/spef_drop_nets.py $build/eco_before.spef $build/eco_kept.spef $build/eco_edited_nets.txt >@ stdout
estimate_parasitics -placement
if {[llength $corners] > 1} {
    foreach corner $corners {
        read_spef -corner $corner $build/eco_kept.spef
    }
} else {
    read_spef $build/eco_kept.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------
# Nets that an edit changes lose their extracted values and are estimated
# from placement. The setup margin of 15 ps covers what the route adds to an
# edited net beyond its estimate, which reaches 15 ps on the clock gate
# enables. Buffer removal is skipped: it joins two nets, and the incremental
# global route then stops when one of them has no route yet (GRT-0703).
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15 -max_iterations 20 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -max_utilization 75

# ----------------------------------------------------------------------------
# Weak drivers of far loads on the changed nets
# ----------------------------------------------------------------------------
# The nets that the edits and repairs changed are judged from estimates, which
# the route can exceed by a third on a long net. A gate on such a net whose
# farthest load stands more than 30 um per unit of drive away (30 um for an
# x1, 10 um for an xp33) moves to a stronger master.
set um [$tech getDbUnitsPerMicron]
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set weak_drivers 0
dict for {name net} $changed_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [sink_slew $net] < 0} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set drive [drive_of [$master getName]]
    if {$drive == 0 || $drive >= 4.0 || [is_register $master]} {
        continue
    }
    set origin [inst_center $inst]
    set far 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set far [expr {max($far, [distance $origin [inst_center [$pin getInst]]])}]
        }
    }
    if {$far <= 30.0 * $drive * $um} {
        continue
    }
    set stronger [stronger_master $master]
    if {$stronger eq "NULL"} {
        continue
    }
    if {![$inst swapMaster $stronger]} {
        error "eco: [$inst getName] not moved to [$stronger getName]"
    }
    incr weak_drivers
    puts [format "eco: %s driver %s from %s to %s (load %.1f um away)" $name [$inst getName] [$master getName] \
        [$stronger getName] [expr {double($far) / $um}]]
}
puts "eco: [dict size $changed_nets] changed nets, $weak_drivers weak drivers moved to a stronger master"
report_worst_slack -max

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
# assigns tracks for every net from its guides, and with the wires of the
# untouched nets kept it leaves thousands of pins unreached and routed nets
# broken, then stops with a segmentation fault. Every signal wire is
# therefore removed, and the ECO's route is a whole detailed route on the
# guides, which keep the global route of the unchanged nets.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: wires of $removed signal nets removed for the detailed route"

write_db $build/eco.odb
