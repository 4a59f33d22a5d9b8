# ============================================================================
# floorplan.tcl
# Top outline, partitions, regions and pins
# ============================================================================

source flow/setup.tcl
source flow/lcu_top/tracks.tcl
load_netlist $build/synth.v
read_sdc $sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# Synthesis buffers go, so that placement buffers by distance.
remove_buffers

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
set partition [$db findMaster lcu_channel]
if {$partition eq "NULL"} {
    error "floorplan: no lcu_channel abstract"
}
set part_width  [um [$partition getWidth]]
set part_height [um [$partition getHeight]]

set partitions {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition} {
        lappend partitions [$inst getName]
    }
}
if {[lsort $partitions] ne {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5}} {
    error "floorplan: expected u_chan0 to u_chan5, found [lsort $partitions]"
}

# ----------------------------------------------------------------------------
# Spine wire count
# ----------------------------------------------------------------------------
# At its west end the spine carries both fabric ports' buses, the
# configuration bus shared by all partitions, and each partition's event and
# scan pins, east-west on M2, M4 and M6. The first global route of the top
# found the spine's own cells adding 72% to the length of these wires, and
# overflowed at 78 um, so the through wires were given 35% of the tracks. The
# outline has been frozen since (specification 8.8), and the share that the
# frozen spine gives them is reported below.
set spine_wires 0
foreach port [$block getBTerms] {
    if {[string match fab* [$port getName]]} {
        incr spine_wires
    }
}
foreach pin [$partition getMTerms] {
    set name [$pin getName]
    if {[string match cfg_* $name]} {
        incr spine_wires
    } elseif {[regexp {^(stat_|scan_in|scan_out)} $name]} {
        incr spine_wires [llength $partitions]
    }
}

set tracks_per_um 0.0
foreach layer {M2 M4 M6} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $layer] getPitchY]]}]
}
set spine_use 0.35
set spine_min [expr {$spine_wires / ($tracks_per_um * $spine_use)}]
set spine_rows_frozen 467

# The scheduler links cross row 0 on M7 alone, with no layer to turn on, so
# the global router, which turns them near their south pins, overflowed there
# (run 26: 313 gcells after 45 congestion iterations, nearly all over row 0
# within 60 um of the south edge). A strip of rows along the south edge, taken
# from the spine's height so that the outline stays, gives those turns the
# horizontal layers and gives the links' port buffers rows beside their pins.
# Its 32 rows are one M8 strap pitch, so row 1 and the straps keep their places.
set south_rows 32

# ----------------------------------------------------------------------------
# Partition supply pattern
# ----------------------------------------------------------------------------
# The top's M8 straps join the partitions' M6 supply pins straight from above,
# and M8 and M6 run parallel. Row 0 is mirrored, so its pins land elsewhere
# than those of row 1; the spine height is chosen so that each strap still
# covers a pin of its net in both rows.
proc supply_centers {master net} {
    set centers {}
    foreach pin [$master getMTerms] {
        if {[$pin getName] ne $net} {
            continue
        }
        foreach mpin [$pin getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    return [lsort -integer $centers]
}

set power_centers  [supply_centers $partition VDD]
set ground_centers [supply_centers $partition VSS]
if {[llength $power_centers] < 2 || [llength $ground_centers] < 1} {
    error "floorplan: lcu_channel has no repeating M6 supply pins"
}
set supply_pitch [expr {[lindex $power_centers 1] - [lindex $power_centers 0]}]
set power_offset [lindex $power_centers 0]
set ground_step  [expr {([lindex $ground_centers 0] - $power_offset) % $supply_pitch}]

proc wrapped {distance pitch} {
    set distance [expr {$distance % $pitch}]
    if {2 * $distance > $pitch} {
        set distance [expr {$distance - $pitch}]
    }
    return $distance
}

# ----------------------------------------------------------------------------
# Rows of partitions
# ----------------------------------------------------------------------------
set row_height [[[$db findMaster $tie_low] getSite] getHeight]

# Each candidate height takes one row off the frozen spine. The misalignment
# of a net is the distance between its pin in row 0 and its pin in row 1,
# modulo the pin pitch; the smallest worst case of the two nets wins, and of
# equal ones the tallest spine.
set best {}
for {set step 0} {$step * $row_height < $supply_pitch} {incr step} {
    set spine [expr {($spine_rows_frozen - $south_rows - $step) * $row_height}]
    set power_shift  [wrapped [expr {-$spine - 2 * $power_offset}] $supply_pitch]
    set ground_shift [wrapped [expr {$power_shift - 2 * $ground_step}] $supply_pitch]
    set misfit [expr {max(abs($power_shift), abs($ground_shift))}]
    if {$best eq {} || $misfit < [lindex $best 1]} {
        set best [list $spine $misfit]
    }
}
lassign $best spine_dbu misfit_dbu
set spine_height [um $spine_dbu]

# ----------------------------------------------------------------------------
# AHB block
# ----------------------------------------------------------------------------
# The AHB block is every register on hclk and the logic between them and the
# AHB ports. It fills the arm above row 1 at half density, and that part of
# the arm is at least as tall as the AHB pins on every second M4 track.
proc link_cells {sinks sources} {
    set cells {}
    if {[llength $sinks]} {
        lappend cells {*}[get_fanin -to $sinks -flat -only_cells]
    }
    if {[llength $sources]} {
        lappend cells {*}[get_fanout -from $sources -flat -only_cells]
    }
    set names {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -unique $names]
}

set ahb_cells {}
foreach cell [all_registers -cells -clock hclk] {
    lappend ahb_cells [[sta::sta_to_db_inst $cell] getName]
}
lappend ahb_cells {*}[link_cells [get_ports -filter "direction == output" ahb_*] [get_ports -filter "direction == input" ahb_*]]
set ahb_cells [lsort -unique $ahb_cells]
set ahb_area 0.0
foreach cell $ahb_cells {
    set master [[$block findInst $cell] getMaster]
    set ahb_area [expr {$ahb_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The west arm holds both fabric ports and, above row 1, the AHB block. The
# notch lies above row 1, east of the arm. The arm's width is set by wires
# rather than cells: 2,278 port wires turn there from a pin band of about
# 220 um into the mouth of the spine (run 21).
set channel   10.0
set arm_width 30.0

set ahb_pins   [expr {[llength [get_ports ahb_*]] + 2}]
set ahb_pitch  [expr {2 * [um [[$tech findLayer M4] getPitchY]]}]
set ahb_height [expr {max($ahb_area / 0.5 / $arm_width, $ahb_pins * $ahb_pitch + 2.0)}]
set ahb_height [expr {ceil([dbu $ahb_height] / double($row_height)) * [um $row_height]}]

set row0_y    [um [expr {$south_rows * $row_height}]]
set row1_y    [expr {$row0_y + $part_height + $spine_height}]
set notch_y   [expr {$row1_y + $part_height}]
set die_top   [expr {$notch_y + $ahb_height}]
set column_x  {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_x [expr {$arm_width + $column * ($part_width + $channel)}]
}

# place_macro moves each partition onto the pin tracks by up to one M5 pitch,
# and the rows end on the site grid, so the east edge is rounded up past both.
set site_width [um [[[$db findMaster $tie_low] getSite] getWidth]]
set m5_pitch   [um [[$tech findLayer M5] getPitchX]]
set die_right  [expr {ceil(([lindex $column_x 2] + $part_width + $m5_pitch) / $site_width) * $site_width}]

set outline [list 0 0 $die_right 0 $die_right $notch_y $arm_width $notch_y $arm_width $die_top 0 $die_top]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl

# pdngen drops the vias of a rail that lies on the die edge, so the rows
# along the south edge, the notch and the north edge are taken out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [dbu $notch_y] || [$box yMax] == [dbu $die_top]} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Row 1 (u_chan0 to u_chan2) stands upright and row 0 (u_chan3 to u_chan5) is
# mirrored, so all pin edges face the spine.
foreach name $partitions {
    set index  [string index $name end]
    set column [expr {$index % 3}]
    if {$index < 3} {
        place_macro -macro_name $name -orientation R0 -location [list [lindex $column_x $column] $row1_y]
    } else {
        place_macro -macro_name $name -orientation MX -location [list [lindex $column_x $column] $row0_y]
    }
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [dbu $notch_y]} {
        error "floorplan: $name lies outside the outline"
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop one halo short of each partition, which keeps the pin edges free
# for the spine's wires.
set halo 2.16
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high/H]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The partitions' link buffers (write line, read requests, read data lines
# and completions) have no region. Held in one region at the west end of the
# spine, they pulled the repeaters of their long nets over the partitions, and
# the placed top had 3.5 times the wire length and 63,000 repair buffers; placed
# freely, they follow their nets (run 20). Only the port logic, which faces the
# pins, and the AHB block keep regions.
set spine_y [expr {$row0_y + $part_height}]
set spine_mid_y [expr {$spine_y + $spine_height / 2}]

proc make_region {name cells x1 y1 x2 y2} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach cell $cells {
        set inst [$::block findInst $cell]
        $group addInst $inst
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    puts [format "floorplan: region %-10s %5d cells %7.0f um2 in %6.1f x %5.1f um, %4.1f%%" $name [llength $cells] \
        $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
    return $group
}

# The port logic stands at the spine's west end, east of its own pins: port
# 0 serves row 1 and takes the upper half, port 1 the lower. Each region is
# as wide as 30% density asks. In the arm beside the pins, the port logic
# and its hold buffers took the arm's horizontal tracks in front of the
# spine, which every wire into the spine has to cross, and the global route
# overflowed along the arm's east edge (run 44: 785 gcells at its 15th
# iteration).
#
# The configuration's clock-domain side (u_cfg_cdc's shadow, marker and read
# registers and their logic) has a region in the arm beside row 1, below the
# AHB block, so that the crossing from the AHB holding register stays short
# and the column copies of the configuration take the distance to the
# partitions. Placed freely, the shadow registers followed the copies along
# the spine, up to 250 um from the holding register, and the crossing missed
# its 0.938 ns bound by 275 ps (run 39, repair stage).
set cdc_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_cfg_cdc.* $name] && [lsearch -exact $ahb_cells $name] < 0} {
        lappend cdc_cells $name
    }
}
if {![llength $cdc_cells]} {
    error "floorplan: no clock-domain cell of u_cfg_cdc"
}
make_region cdc $cdc_cells 0 [expr {$row1_y}] [expr {$arm_width - $halo}] $notch_y
set claimed [dict create]
foreach cell $cdc_cells {
    dict set claimed $cell cdc
}

set port_density 0.30
set port_height  [expr {$spine_height / 2 - $halo}]
foreach port {0 1} {
    set cells {}
    set area 0.0
    foreach cell [link_cells [get_ports -filter "direction == output" fab${port}_*] [get_ports -filter "direction == input" fab${port}_*]] {
        if {![dict exists $claimed $cell]} {
            lappend cells $cell
            dict set claimed $cell port$port
            set master [[$block findInst $cell] getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set port_width [expr {ceil($area / ($port_density * $port_height))}]
    if {$port == 0} {
        make_region port0 $cells $arm_width $spine_mid_y [expr {$arm_width + $port_width}] [expr {$row1_y - $halo}]
    } else {
        make_region port1 $cells $arm_width [expr {$spine_y + $halo}] [expr {$arm_width + $port_width}] $spine_mid_y
    }
}

set cells {}
foreach cell $ahb_cells {
    if {![dict exists $claimed $cell]} {
        lappend cells $cell
    }
}
make_region ahb $cells 0 [expr {$notch_y + $halo}] [expr {$arm_width - $halo}] $die_top

# ----------------------------------------------------------------------------
# West edge pins
# ----------------------------------------------------------------------------
# The fabric ports' pins stand on M4 and M6 within the spine's height, so
# that both ports fit within the spine's mouth and their wires into the spine
# need not climb the arm. On every second M4 track they spanned 220 um, and
# the wires from the pins beyond the mouth overflowed the arm's east edge
# (run 41). On every M4 track, the wires met the M4 pads of the supply stacks
# from M2 to M5, which stand on every rail under each M5 strap, and the
# detailed router left 2,446 violations along the edge and 7,367 from there
# to 70 um into the spine after two passes (run 56). An M4 pin therefore
# stands only on a track at least one pitch from every rail, so its wire runs
# straight past the pads, and the rest of the pins go to M6 tracks clear of
# the top's M6 straps. The other west pins stand on the clear M4 tracks as
# well, one a track. The clock pins are on M6, halfway between two supply straps of the top's M6
# grid, which follows the pins of row 1. From the middle of the spine, port 0
# runs north and port 1 south, each with its handshake, header and address
# bits first and then the two data buses bit by bit. Scan takes the south end
# and the AHB port the north.
proc ports_like {patterns} {
    set names {}
    foreach port [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc interleaved {first second} {
    set names {}
    foreach a $first b $second {
        lappend names {*}$a {*}$b
    }
    return $names
}

set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set pin_depth 0.2
set m4_size   [list $pin_depth [um [[$tech findLayer M4] getWidth]]]
set m6_size   [list $pin_depth [um [[$tech findLayer M6] getWidth]]]

# M4 tracks at least one pitch from every rail. The M2 to M5 supply stacks
# put an M4 pad on every rail under each M5 strap, so a pin wire on any other
# track would meet one a strap (run 56).
set rails {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rails [$box yMin] [$box yMax]
}
set rails [lsort -integer -unique $rails]
set m4_pitch [[$tech findLayer M4] getPitchY]
set m4_clear {}
set rail_index 0
foreach track [lsort -integer $m4_tracks] {
    while {$rail_index < [llength $rails] - 1 && [lindex $rails [expr {$rail_index + 1}]] <= $track} {
        incr rail_index
    }
    set below [lindex $rails $rail_index]
    set above [lindex $rails [expr {min($rail_index + 1, [llength $rails] - 1)}]]
    if {abs($track - $below) >= $m4_pitch && abs($above - $track) >= $m4_pitch} {
        lappend m4_clear $track
    }
}

# Places the names on every step-th clear M4 track from y outward (direction
# 1 is north), and returns the next free track position.
proc place_west {names y direction {step 1}} {
    set tracks $::m4_clear
    if {$direction < 0} {
        set tracks [lreverse $tracks]
    }
    set index 0
    while {[expr {$direction * ([lindex $tracks $index] - [dbu $y])}] < 0} {
        incr index
    }
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list [expr {$::pin_depth / 2}] [um [lindex $tracks $index]]] \
            -pin_size $::m4_size -force_to_die_boundary
        incr index $step
    }
    return [um [lindex $tracks $index]]
}

# M6 track halfway between two straps of the row-1 pattern, nearest to y.
set row1_power    [expr {[dbu $row1_y] + $power_offset}]
set m6_tracks     [[$block findTrackGrid [$tech findLayer M6]] getGridY]
proc m6_clear_track {y} {
    set gap_center [expr {$::row1_power + ($::ground_step + $::supply_pitch) / 2}]
    set k [expr {round(double([dbu $y] - $gap_center) / $::supply_pitch)}]
    set target [expr {$gap_center + $k * $::supply_pitch}]
    set best [lindex $::m6_tracks 0]
    foreach track $::m6_tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [um $best]
}

place_pin -pin_name clk -layer M6 -location [list [expr {$pin_depth / 2}] [m6_clear_track $spine_mid_y]] \
    -pin_size $m6_size -force_to_die_boundary

set north [place_west {rst_n scan_en} [expr {$spine_mid_y + 0.5}] 1]

# Fabric pin tracks
set m4       [$tech findLayer M4]
set m6       [$tech findLayer M6]
set m6_strap_width 0
foreach pin [$partition getMTerms] {
    if {[$pin getName] eq "VDD"} {
        set m6_strap_width [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] getDY]
        break
    }
}
set m6_clearance [expr {$m6_strap_width / 2 + [$m6 getSpacing $m6_strap_width [dbu 10.0]] + [$m6 getWidth] / 2}]
set clk_track    [dbu [m6_clear_track $spine_mid_y]]
set clk_keepout  [expr {3 * [$m6 getPitchY]}]
set row1_ground  [expr {$row1_power + $ground_step}]

proc clear_of {y centers clearance} {
    foreach center $centers {
        if {abs($y - $center) < $clearance} {
            return 0
        }
    }
    return 1
}

proc fabric_slots {y1 y2} {
    set slots {}
    foreach track $::m4_clear {
        if {$track >= [dbu $y1] && $track <= [dbu $y2]} {
            lappend slots [list $track M4]
        }
    }
    foreach track [lsort -integer $::m6_tracks] {
        if {$track < [dbu $y1] || $track > [dbu $y2] || abs($track - $::clk_track) < $::clk_keepout} {
            continue
        }
        set straps {}
        foreach origin [list $::row1_power $::row1_ground] {
            set k [expr {round(double($track - $origin) / $::supply_pitch)}]
            lappend straps [expr {$origin + $k * $::supply_pitch}]
        }
        if {[clear_of $track $straps $::m6_clearance]} {
            lappend slots [list $track M6]
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Places the names over the slots, evenly, in the order of the slots.
proc place_fabric {names slots} {
    set count [llength $names]
    if {[llength $slots] < $count} {
        error "floorplan: [llength $slots] fabric pin tracks for $count pins"
    }
    set layers [dict create M4 0 M6 0]
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {((2 * $index + 1) * [llength $slots]) / (2 * $count)}]] track layer
        set size [expr {$layer eq "M4" ? $::m4_size : $::m6_size}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$::pin_depth / 2}] [um $track]] \
            -pin_size $size -force_to_die_boundary
        dict incr layers $layer
        incr index
    }
    return $layers
}

set edge_margin 0.1
foreach port {0 1} {
    set control [ports_like [list fab${port}_req_valid fab${port}_req_ready fab${port}_req_chan* \
        fab${port}_req_id* fab${port}_req_addr* fab${port}_rd_* fab${port}_rsp_valid fab${port}_rsp_ready \
        fab${port}_rsp_id* fab${port}_rsp_partner fab${port}_rsp_error fab${port}_cpl_*]]
    set data [interleaved [ports_like fab${port}_req_data*] [ports_like fab${port}_rsp_data*]]
    if {$port == 0} {
        set slots [fabric_slots $north [expr {$row1_y - $edge_margin}]]
    } else {
        set slots [lreverse [fabric_slots [expr {$spine_y + $edge_margin}] [expr {$spine_mid_y - 0.5}]]]
    }
    set layers [place_fabric [concat $control $data] $slots]
    puts [format "floorplan: fabric port %d, %d pins on M4 and %d on M6, over %d clear tracks" $port \
        [dict get $layers M4] [dict get $layers M6] [llength $slots]]
}

# The scan pins start at the south corner, so that the partitions' chains can
# run east along the south strip and reach their partitions over row 0 on M7,
# as the scheduler links do, instead of climbing the arm into the spine's
# mouth. Placed next to port 1, the 240 chain wires crossed the mouth, and the
# global route's congestion iterations sent 115 nets of the mouth more than
# 50 um outside their pins' box (run 31).
place_west [interleaved [ports_like scan_in*] [ports_like scan_out*]] 0.5 1

set ahb_ports [ports_like {ahb_*}]
set ahb_start [expr {$die_top - ([llength $ahb_ports] + 2) * $ahb_pitch}]
place_pin -pin_name hclk -layer M6 -location [list [expr {$pin_depth / 2}] [m6_clear_track [expr {$ahb_start - $ahb_pitch}]]] \
    -pin_size $m6_size -force_to_die_boundary
place_west $ahb_ports $ahb_start 1

# ----------------------------------------------------------------------------
# South edge pins
# ----------------------------------------------------------------------------
# Each scheduler link leaves on M7 below its own column, row 0's link straight
# down from its partition and row 1's across the spine and over row 0, where
# M7 is the top's only layer. The pins of a column keep the order of the
# partition pins they belong to and are spread evenly over the usable M7
# tracks above the column's partitions (less an edge margin): tracks that the
# chip has not kept and that carry no supply via stack.
set m7         [$tech findLayer M7]
set m7_size    [list [um [$m7 getWidth]] $pin_depth]
set m7_blocked [dict create]
foreach track [m7_blocked_tracks] {
    dict set m7_blocked $track 1
}
set m7_free {}
foreach track [lsort -integer [[$block findTrackGrid $m7] getGridX]] {
    if {![dict exists $m7_blocked $track] && ![m7_stack_track $track]} {
        lappend m7_free $track
    }
}
set link_margin [dbu 10.0]

for {set column 0} {$column < 3} {incr column} {
    set wanted {}
    foreach link [list $column [expr {$column + 3}]] {
        set inst [$block findInst u_chan$link]
        foreach name [ports_like sch${link}_*] {
            set pin [$inst findITerm [regsub "^sch${link}_" $name sch_]]
            if {$pin eq "NULL"} {
                error "floorplan: $name has no partition pin"
            }
            set box [$pin getBBox]
            lappend wanted [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set wanted [lsort -integer -index 1 $wanted]

    set outline [[$block findInst u_chan$column] getBBox]
    set usable {}
    foreach track $m7_free {
        if {$track >= [$outline xMin] + $link_margin && $track <= [$outline xMax] - $link_margin} {
            lappend usable $track
        }
    }
    set count [llength $wanted]
    if {[llength $usable] < $count} {
        error "floorplan: column $column has [llength $usable] usable M7 tracks for $count links"
    }
    set index 0
    foreach entry $wanted {
        set track [lindex $usable [expr {((2 * $index + 1) * [llength $usable]) / (2 * $count)}]]
        place_pin -pin_name [lindex $entry 0] -layer M7 -location [list [um $track] [expr {$pin_depth / 2}]] \
            -pin_size $m7_size -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: column %d, %d links on %d usable M7 tracks" $column $count [llength $usable]]
}

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports without a pin, such as [lindex $unplaced 0]"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set die_area [expr {$die_right * $notch_y + $arm_width * $ahb_height}]
puts [format "floorplan: partition %.2f x %.2f um, spine %d wires, %.1f um at 35%% of M2, M4 and M6, %.2f um set (%.0f%% of its tracks, supply misfit %.3f um)" \
    $part_width $part_height $spine_wires $spine_min $spine_height \
    [expr {100.0 * $spine_wires / ($tracks_per_um * $spine_height)}] [um $misfit_dbu]]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, area %.0f um2, AHB block %.0f um2" \
    $die_right $die_top [expr {$die_right - $arm_width}] $ahb_height $die_area $ahb_area]
puts [format "floorplan: cell area %.0f um2, row area %.0f um2, utilization %.1f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $build/floorplan.odb
