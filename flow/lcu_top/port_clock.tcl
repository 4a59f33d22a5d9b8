# ============================================================================
# port_clock.tcl
# Fabric input registers clocked after the mean
# ============================================================================

# Fabric inputs count their 425 ps from the mean arrival of the top's
# registers, but a setup check captures at the early arrival, 5% below it,
# and on the global routes the fabric input registers spread from 19 ps
# before the mean to 15 ps after it (run 64). Delay buffers therefore go
# ahead of each leaf driver of those registers until their median lies the
# target after the mean, which keeps them inside the port register window of
# 5% of the period. The first buffer measures the step of one.

proc port_clock_registers {} {
    global blocks srams
    set inputs [get_ports fab* -filter "direction==input"]
    set cells {}
    foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells] {
        dict set cells [get_full_name $cell] 1
    }
    set pins {}
    foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set cell [get_cells -of_objects $clock_pin]
        if {[dict exists $cells [get_full_name $cell]] &&
            [get_property $cell ref_name] ni [concat $blocks $srams]} {
            lappend pins $clock_pin
        }
    }
    if {![llength $pins]} {
        error "port_clock: no fabric input registers"
    }
    return $pins
}

# Late arrivals, which are the slow corner's when a session loads several
proc port_clock_offset {pin mean} {
    return [expr {[get_property $pin arrival_max_rise] - $mean}]
}

proc port_clock_mean {} {
    global blocks srams
    set sum 0.0
    set count 0
    foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set master [get_property [get_cells -of_objects $clock_pin] ref_name]
        if {$master ni [concat $blocks $srams] && ![string match ICG* $master]} {
            set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc port_clock_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc port_clock_driver {clock_pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

proc port_clock_insert {inst master name} {
    set block [ord::get_db_block]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc port_clock_spread {pins mean} {
    set offsets [lmap pin $pins { port_clock_offset $pin $mean }]
    return [format "%.1f to %.1f ps, median %.1f ps" [tcl::mathfunc::min {*}$offsets] \
                [tcl::mathfunc::max {*}$offsets] [port_clock_median $offsets]]
}

# The global routes must follow every edit, or the estimator refuses them.
proc port_clock_begin {parasitics} {
    if {$parasitics eq "-global_routing"} {
        global_route -start_incremental
    }
}

proc port_clock_end {parasitics} {
    if {$parasitics eq "-global_routing"} {
        detailed_placement -max_displacement {120 100}
        global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $parasitics
}

proc balance_port_clocks {target master limit parasitics} {
    set pins [port_clock_registers]
    set mean [port_clock_mean]
    set before [port_clock_spread $pins $mean]

    # Leaf drivers and the lag of their registers
    set groups {}
    foreach pin $pins {
        dict lappend groups [[port_clock_driver $pin] getName] $pin
    }
    set lags {}
    dict for {driver group} $groups {
        set offsets [lmap pin $group { port_clock_offset $pin $mean }]
        dict set lags $driver [expr {$target - [port_clock_median $offsets]}]
    }

    # One buffer on the earliest group measures the step
    set first ""
    dict for {driver lag} $lags {
        if {$first eq "" || $lag > [dict get $lags $first]} {
            set first $driver
        }
    }
    set added 0
    set step 0.0
    if {[dict get $lags $first] > 5} {
        set group [dict get $groups $first]
        set start [port_clock_median [lmap pin $group { port_clock_offset $pin $mean }]]
        port_clock_begin $parasitics
        port_clock_insert [port_clock_driver [lindex $group 0]] $master clk_port_late_0
        incr added
        port_clock_end $parasitics
        set step [expr {[port_clock_median [lmap pin $group { port_clock_offset $pin $mean }]] - $start}]
        if {$step <= 1} {
            error "port_clock: a delay buffer moved $first by $step ps"
        }
        dict set lags $first [expr {[dict get $lags $first] - $step}]

        set inserts {}
        dict for {driver lag} $lags {
            set count [expr {min($limit, int(round($lag / $step)))}]
            if {$count > 0} {
                lappend inserts [port_clock_driver [lindex [dict get $groups $driver] 0]] $count
            }
        }
        port_clock_begin $parasitics
        foreach {inst count} $inserts {
            for {set index 0} {$index < $count} {incr index} {
                port_clock_insert $inst $master clk_port_late_$added
                incr added
            }
        }
        port_clock_end $parasitics
    }
    set mean_after [port_clock_mean]
    puts [format "port_clock: %d fabric input registers on %d leaf drivers, %d delay buffers of %.1f ps" \
              [llength $pins] [dict size $groups] $added $step]
    puts [format "port_clock: against the mean %.1f ps before, %s" $mean $before]
    puts [format "port_clock: against the mean %.1f ps after, %s" $mean_after \
              [port_clock_spread $pins $mean_after]]
}
