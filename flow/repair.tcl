# ============================================================================
# repair.tcl
# Setup and hold repair with the clock tree in place
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
source flow/rules.tcl
set_parasitic_estimates
estimate_parasitics -placement

# The flow leaves scan_en free so that shift paths get hold repair. Its setup
# paths are timed in the shift mode alone, against a 5 ns budget at 100 MHz,
# since it stays at 0 in functional mode, so they are left out here.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Threshold swap on failing paths
# ----------------------------------------------------------------------------
# repair_timing takes minutes an endpoint at this size, so the cells on every
# failing path first go to the fastest flavour at once, up to a share of the
# cells that leaves the specification's SLVT ceiling a margin. Clock tree
# cells keep their flavour.
set slvt_share 0.30
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr cell_count
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt_count
        }
    }
}
set slvt_limit [expr {int($slvt_share * $cell_count)}]

set swapped 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set failing [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
    foreach path_end $failing {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour] || [regexp {^(ICG|TAP)} $name] ||
                [regexp {^clk(buf|load)} [$inst getName]]} {
                continue
            }
            set fast [[ord::get_db] findMaster ${stem}SL]
            if {$fast eq "NULL" || $slvt_count >= $slvt_limit} {
                continue
            }
            $inst swapMaster $fast
            incr slvt_count
            incr swapped
        }
    }
}
puts "repair: [llength $failing] failing endpoints, $swapped cells to SLVT, [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]% SLVT"
estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The iteration count bounds the run time. REPAIR_ITERATIONS=0 leaves setup
# as the swap left it.
set iterations [expr {[info exists ::env(REPAIR_ITERATIONS)] ? $::env(REPAIR_ITERATIONS) : 40}]
if {$iterations > 0} {
    repair_timing -setup -setup_margin 5 -max_iterations $iterations -repair_tns 0 \
        -skip_gate_cloning -max_utilization 75 -verbose
    detailed_placement -max_displacement {120 100}
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The margin leaves room for flat timing across the levels, where hold inside
# a block reads a few picoseconds worse than alone. The top's fabric inputs
# and scan shift paths in the arm take about 12,000 hold buffers, more than
# the default limit of a fifth of the instance count (run 44).
#
# At the top, a first pass keeps setup. Allowed to break it, the repair put
# two buffers on the fabric's ready inputs ahead of their whole fan-out, for
# a few flops that missed hold by 9 to 23 ps, and the ready paths lost about
# 100 ps at SS (run 44).
#
# The fabric's ready and valid nets take no hold buffer (lcu_top/hold_marks.tcl).
if {$level eq "lcu_top"} {
    source flow/lcu_top/hold_marks.tcl
    mark_fabric_stems 1
    repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 30 -verbose
}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_utilization 80 -max_buffer_percent 30 -verbose
if {$level eq "lcu_top"} {
    mark_fabric_stems 0
}
detailed_placement -max_displacement {120 100}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end

write_db $build/repair.odb
