# ============================================================================
# pdn.tcl
# Top power grid, partition joins and feed points
# ============================================================================

source flow/setup.tcl
source flow/lcu_top/tracks.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition supply pins
# ----------------------------------------------------------------------------
# M6 pin centres of one partition per row, as placed. Row 1 sets the pattern
# of the top's own M6 straps. The M8 straps stand midway between the rows.
proc pin_centers {inst net} {
    set centers {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ne $net} {
            continue
        }
        foreach geometry [$pin getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "M6"} {
                lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -integer $centers]
}

set upright  [$block findInst u_chan0]
set mirrored [$block findInst u_chan3]
set row1_power  [pin_centers $upright VDD]
set row1_ground [pin_centers $upright VSS]
set row0_power  [pin_centers $mirrored VDD]
set row0_ground [pin_centers $mirrored VSS]
set pitch       [expr {[lindex $row1_power 1] - [lindex $row1_power 0]}]

set m6_width    0
foreach pin [$upright getITerms] {
    if {[[$pin getMTerm] getName] eq "VDD"} {
        set m6_width [[lindex [$pin getGeometries] 0 1] dy]
        break
    }
}

proc midpoint {a b pitch} {
    set shift [expr {($b - $a) % $pitch}]
    if {2 * $shift > $pitch} {
        set shift [expr {$shift - $pitch}]
    }
    return [expr {($a + $shift / 2) % $pitch}]
}

set power_phase  [midpoint [lindex $row1_power 0] [lindex $row0_power 0] $pitch]
set ground_phase [midpoint [lindex $row1_ground 0] [lindex $row0_ground 0] $pitch]

# pdngen places a pair as its first strap, then the other net one spacing
# above, so the net lying lower within the pin pitch comes first.
set m6_power  [expr {[lindex $row1_power 0] % $pitch}]
set m6_ground [expr {[lindex $row1_ground 0] % $pitch}]
if {($m6_ground - $m6_power) % $pitch < $pitch / 2} {
    set m6_first  POWER
    set m6_offset $m6_power
    set m6_gap    [expr {($m6_ground - $m6_power) % $pitch - $m6_width}]
} else {
    set m6_first  GROUND
    set m6_offset $m6_ground
    set m6_gap    [expr {($m6_power - $m6_ground) % $pitch - $m6_width}]
}

# Each pin gets an M8 strap of its net, so the two nets' pins must lie at
# least one strap width and its spacing apart. The net lying lower within the
# pin pitch comes first, so that the pins next to the die edges are covered.
# The strap over row 1's last pin must keep the layer's 1 um spacing from the
# notch, which limits the straps to 1.5 um.
set m8_width   1.5
set m8         [$tech findLayer M8]
set m8_spacing [$m8 getSpacing [expr {round($m8_width * $units)}] $pitch]
if {$power_phase < $ground_phase} {
    set m8_first  POWER
    set m8_offset $power_phase
} else {
    set m8_first  GROUND
    set m8_offset $ground_phase
}
set m8_shift [expr {abs($ground_phase - $power_phase)}]
set m8_room  [expr {min($m8_shift, $pitch - $m8_shift) - round($m8_width * $units)}]
if {$m8_room < $m8_spacing} {
    error "pdn: partition VDD and VSS pins [um $m8_shift] um apart leave no room for an M8 strap over each"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The lower grid follows the partition's own: M1 and M2 rails, M5 and M6
# straps, with M6 on the pin pattern of row 1. M8 has one strap over every
# pin, each over a pin of its net in both rows, and M9 carries the feed
# points. The M8 to M9 arrays need a wider cut pitch than pdngen's
# own to meet the kit's cut spacing. M9 is 3.4 um wide, because the feed
# points fix its pitch and half of the top's drop lay in it at 1.6 um.
set m9_width  3.4
set m9_pitch  10.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch [um $pitch] -offset 0.3 -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width [um $m6_width] -pitch [um $pitch] -starts_with $m6_first \
    -offset [um $m6_offset] -spacing [um $m6_gap]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch [um $pitch] -starts_with $m8_first \
    -offset [um $m8_offset] -spacing [expr {[um $m8_shift] - $m8_width}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -starts_with POWER \
    -offset [expr {$m9_pitch / 4}] -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The grid keeps out of a band round each partition one row narrower than
# the rows' setback. At the full setback the M5 straps stopped on the spine's
# outermost rails, where no via fits, and those rails were fed only from the
# west arm and the channels, up to 170 um away.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set grid_halo  [expr {2.16 - $row_height}]
define_pdn_grid -macro -name partition -cells lcu_channel -voltage_domains CORE \
    -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Via stacks from M6 to M8
# ----------------------------------------------------------------------------
# pdngen builds one via over the whole overlap of two parallel straps, whose
# M7 plate would cross every M7 track. Single-cut stacks are placed instead
# on every eighth M7 track, out of phase with the chip's tracks, VDD and VSS
# on alternate stack tracks. The stacks of one net on one track are joined by
# a single M7 strap: short pads one pitch apart left line ends beside both
# neighbouring tracks, and the detailed router broke end-of-line keep-out and
# shorted the links over row 0 on them (run 56: 2,237 violations over row 0
# after two passes, 801 of them M7 keep-outs at supply pads).
set m7          [$tech findLayer M7]
set m7_pitch    [$m7 getPitchX]
set m7_blocked  [m7_blocked_tracks]
set stack_step  [expr {2 * [m7_stack_step]}]
set via_m6      [$tech findVia VIA67]
set via_m8      [$tech findVia VIA78]
set pad_half    [expr {int(ceil([$m7 getArea] * $units * $units / [$m7 getWidth] / 2.0))}]
set pad_half    [expr {$pad_half + $pad_half % 2}]
set half_width  [expr {[$m7 getWidth] / 2}]
set strap_gap   [expr {3 * $pitch / 2}]

proc shapes_on {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set stacks    0
set straps    0
set unreached 0
set reached   [dict create]
foreach name {VDD VSS} stack_phase [list [m7_stack_phase] [expr {[m7_stack_phase] + [m7_stack_step]}]] {
    set net   [$block findNet $name]
    set lower [shapes_on $net M6]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ne $name} {
                continue
            }
            foreach geometry [$pin getGeometries] {
                lassign $geometry layer box
                if {[$layer getName] eq "M6"} {
                    lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Stack sites by track
    set sites [dict create]
    foreach upper [shapes_on $net M8] {
        lassign $upper ux1 uy1 ux2 uy2
        foreach shape $lower {
            lassign $shape lx1 ly1 lx2 ly2
            set y1 [expr {max($ly1, $uy1)}]
            set y2 [expr {min($ly2, $uy2)}]
            set x1 [expr {max($lx1, $ux1) + $m7_pitch}]
            set x2 [expr {min($lx2, $ux2) - $m7_pitch}]
            if {$y2 - $y1 < $m6_width || $x2 <= $x1} {
                continue
            }
            set y [expr {($y1 + $y2) / 2}]
            set x [expr {$stack_phase + int(ceil(double($x1 - $stack_phase) / $stack_step)) * $stack_step}]
            for {} {$x <= $x2} {incr x $stack_step} {
                dict lappend sites $x $y
                dict set reached $shape 1
            }
        }
    }

    # Vias, and one M7 strap over each run of sites
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {x ys} $sites {
        set ys [lsort -integer -unique $ys]
        set first [lindex $ys 0]
        set last  $first
        foreach y [concat $ys [list {}]] {
            if {$y ne {}} {
                odb::dbSBox_create $wire $via_m6 $x $y STRIPE
                odb::dbSBox_create $wire $via_m8 $x $y STRIPE
                incr stacks
            }
            if {$y eq {} || $y - $last > $strap_gap} {
                odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [expr {$first - $pad_half}] \
                    [expr {$x + $half_width}] [expr {$last + $pad_half}] STRIPE
                incr straps
                set first $y
            }
            set last $y
        }
    }
    foreach shape $lower {
        if {![dict exists $reached $shape]} {
            incr unreached
            lassign $shape x1 y1 x2
            puts "pdn: $name M6 shape at y [um $y1] um, x [um $x1] to [um $x2] um, has no stack"
        }
    }
}
puts "pdn: $stacks via stacks from M6 to M8 on $straps M7 straps"
if {$unreached} {
    error "pdn: $unreached M6 straps and partition pins have no via stack to M8"
}

# A stack on the track of an M7 signal pin would cut that pin's only way
# over the partitions.
set pin_tracks [dict create]
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                dict set pin_tracks [expr {([$box xMin] + [$box xMax]) / 2}] [$port getName]
            }
        }
    }
}
set on_pins 0
foreach x [dict keys $pin_tracks] {
    if {[m7_stack_track $x]} {
        incr on_pins
        puts "pdn: pin [dict get $pin_tracks $x] lies on the stack track at [um $x] um"
    }
}
if {$on_pins} {
    error "pdn: $on_pins M7 signal pins lie on supply stack tracks"
}

# ----------------------------------------------------------------------------
# Every fourth M7 track kept free
# ----------------------------------------------------------------------------
# Each blocked track is a routing blockage of one wire width over the whole
# height of the outline at that point. The blockages come after the grid
# because pdngen drops any via whose area meets one.
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend die_points [list [$point getX] [$point getY]]
}
proc outline_top {x} {
    set top 0
    foreach a $::die_points b [concat [lrange $::die_points 1 end] [lrange $::die_points 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ay == $by && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
            set top [expr {max($top, $ay)}]
        }
    }
    return $top
}

foreach x $m7_blocked {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [outline_top $x]
}

set crossing 0
set period [expr {4 * $m7_pitch}]
foreach name {VDD VSS} {
    foreach box [shapes_on [$block findNet $name] M7] {
        lassign $box x1 y1 x2 y2
        set first [lindex $m7_blocked 0]
        set x [expr {$first + int(ceil(double($x1 - $half_width - $first) / $period)) * $period}]
        if {$x - $half_width < $x2} {
            incr crossing
        }
    }
}
if {$crossing} {
    error "pdn: $crossing supply shapes on M7 meet a blocked track"
}
puts "pdn: [llength $m7_blocked] M7 tracks blocked"

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The chip's grid is stood in for by points on the M9 straps 50 um apart for
# each net, the ground lattice offset by half a step both ways, each point on
# the strap of its net nearest to the lattice.
set feed_step 50.0
set feed_file [open $build/power_sources.toml w]
puts $feed_file "# Generated by flow/lcu_top/pdn.tcl from the top's M9 straps; do not edit."
puts $feed_file "\[power.sources\]"
set die_box [$block getDieArea]
set origin {}
foreach {name x_start y_start} [list VDD 0.0 [expr {$feed_step / 4}] VSS [expr {$feed_step / 2}] [expr {3 * $feed_step / 4}]] {
    set columns {}
    foreach box [shapes_on [$block findNet $name] M9] {
        lappend columns [um [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
    }
    set columns [lsort -real -unique $columns]
    if {$origin eq {}} {
        set origin [lindex $columns 0]
    }
    set points {}
    for {set target [expr {$origin + $x_start}]} {$target < [um [$die_box xMax]]} {set target [expr {$target + $feed_step}]} {
        set x [lindex $columns 0]
        foreach column $columns {
            if {abs($column - $target) < abs($x - $target)} {
                set x $column
            }
        }
        set top [um [outline_top [expr {round($x * $units)}]]]
        for {set y $y_start} {$y < $top} {set y [expr {$y + $feed_step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $feed_file "$name = \[\n  [join $points ",\n  "],\n\]"
    puts "pdn: [llength $points] feed points on $name"
}
close $feed_file

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
