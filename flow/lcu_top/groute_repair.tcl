# ============================================================================
# groute_repair.tcl
# Top repair on its global routes
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_stage groute_raw
set_propagated_clock [all_clocks]
source flow/rules.tcl
set_parasitic_estimates

# The nets that the repairs touch are routed again with the settings of
# groute.tcl.
source flow/lcu_top/router.tcl

estimate_parasitics -global_routing
# scan_en setup, timed in the shift mode alone
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routes load some drivers that placement sized for shorter wires (run 33:
# an INVx1 at 513 ps of slew into a response register), so slew and setup are
# repaired on them. Hold is repaired at SS and FF when CORNERS names both,
# first in a pass that keeps setup, as at the repair stage.
#
# Every failing endpoint is repaired, not only the worst. The 435 response
# registers behind one fabric ready share its buffer tree, and with the worst
# alone the stage ended at -66.3 ps, against -21.1 ps with all of them (run 78).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_iterations 40 -repair_tns 100 -skip_gate_cloning \
    -max_utilization 75
source flow/lcu_top/hold_marks.tcl
mark_fabric_stems 1
repair_timing -hold -hold_margin 5 -max_utilization 80
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_utilization 80
mark_fabric_stems 0
global_route -start_incremental
detailed_placement -max_displacement {120 100}
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end

restore_kept_tracks
write_db $build/groute.odb
