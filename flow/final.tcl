# ============================================================================
# final.tcl
# Fill, supplies, hand-off files and extracted timing
# ============================================================================

source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
# The partition's routed database comes from its ECO stage.
set routed [expr {$level eq "lcu_channel" ? "eco_route" : "route"}]
load_stage $routed
set_propagated_clock [all_clocks]
# The flow leaves scan_en free so that shift paths get hold repair. Its setup
# paths are timed in the shift mode alone, against a 5 ns budget at 100 MHz,
# since it stays at 0 in functional mode, so this stage's report leaves them
# out, as the repair and route stages do.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Flavour swap on slew misses
# ----------------------------------------------------------------------------
# A pin near or over the slew limit after the route has its driver moved to
# the fastest flavour of the same cell, which keeps the footprint and the
# pins, so that no wire changes. The pins are found on the parasitics that
# the routed stage extracted from this same database: extraction here, before
# the database and DEF are written, would drop the router's patches from
# them. The search limit is 310 ps, 10 ps under the library's 320 ps, since
# the flow's extraction and sign-off's differ by a few ps. The top's route
# stage writes no parasitics, so the top has no swap yet.
if {$level eq "lcu_channel"} {
    set spef $build/$routed.spef
    if {![file exists $spef]} {
        error "final: no parasitics in $spef"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set_max_transition 310 [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_report [utl::teeStringEnd]
    set_max_transition 320 [current_design]
    set drivers [dict create]
    set misses 0
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        incr misses
        set pin [get_pins $pin_name]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    if {$misses == 0 && [string match "*VIOLATED*" $slew_report]} {
        error "final: slew report lines not parsed"
    }
    set swapped 0
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
            incr swapped
            puts "final: $name from $master to ${stem}SL"
        }
    }
    puts "final: $misses pins over 310 ps, [dict size $drivers] drivers, $swapped moved to the fastest flavour"

    # Setup misses after the route are mended the same way, since the ECO
    # stage judges its edits from estimates: the cells of each path under 5 ps
    # of setup slack, between its launch and its capture, move to the fastest
    # flavour, again until no such path has a cell left to move. A cell with
    # less than 10 ps of hold slack through its output stays, because the
    # faster flavour also shortens the hold paths through it.
    set setup_swaps 0
    set hold_kept 0
    for {set round 0} {$round < 10} {incr round} {
        set moved 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5] {
            set slack [get_property $path slack]
            foreach point [lrange [get_property $path points] 1 end-1] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set hold_slack [get_property $pin slack_min]
                if {$hold_slack < 10.0} {
                    incr hold_kept
                    puts [format "final: %s kept, hold slack %.2f ps" [get_full_name $pin] $hold_slack]
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [[$inst getMaster] getName]
                if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
                    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
                    incr moved
                    puts [format "final: %s from %s to %sSL on a path at %.2f ps" [$inst getName] $master $stem $slack]
                }
            }
        }
        incr setup_swaps $moved
        if {$moved == 0} {
            break
        }
    }
    puts "final: $setup_swaps cells on paths under 5 ps of setup slack moved to the fastest flavour, $hold_kept kept for hold"
    report_worst_slack -max
    report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net named like an instance makes its internal parasitic nodes read as
# pins of that instance, so such nets (the clock taps) get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "final: net $name renamed ${name}_net"
    }
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted_parasitics $build/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
