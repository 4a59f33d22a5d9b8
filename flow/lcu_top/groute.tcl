# ============================================================================
# groute.tcl
# Top global routing
# ============================================================================

# The repair on these routes runs in a second session (groute_repair.tcl).
# In this one, each repeater that repair_design inserted sent the router
# through its congestion history again, and the pass had not finished one
# net in 17 minutes (run 32); from the written routes it takes two (run 33).

source flow/setup.tcl
set ::clock_tree_built 1
load_stage repair
set_propagated_clock [all_clocks]
source flow/rules.tcl
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Over the partitions M7 is the top's only layer, and the scheduler links
# cross row 0 on it. The router runs its own iterations, and an overflow that
# they leave is reported and stops the detailed route.
file delete -force $build/congestion.rpt $build/congestion_repair.rpt
source flow/lcu_top/router.tcl

global_route -congestion_iterations 50 -allow_congestion -congestion_report_iter_step 5 \
    -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
# scan_en setup, timed in the shift mode alone
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Fabric input registers after the mean
# ----------------------------------------------------------------------------
# The delay buffers change the clock nets, so they are routed here and the
# repair session times them afresh. In this session the estimator refused
# the edited routes (EST-0104).
source flow/lcu_top/port_clock.tcl
balance_port_clocks 20 [[ord::get_db] findMaster BUFx4_ASAP7_75t_$main_flavour] 3 -global_routing

restore_kept_tracks
write_db $build/groute_raw.odb
