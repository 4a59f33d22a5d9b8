# ============================================================================
# groute.tcl
# Global routing and repair on global routes
# ============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_stage repair
set_propagated_clock [all_clocks]
source flow/rules.tcl
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they keep more room than the
# upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.20
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# scan_en setup, timed in the shift mode alone
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The routes lengthen some nets that placement estimated short. A slew and
# capacitance pass, a bounded setup pass and a hold pass on the routed
# parasitics come before the detailed route, and the nets they touch are
# routed again. With CORNERS set to SS and FF, hold is repaired at both.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_iterations 40 -repair_tns 0 -skip_gate_cloning \
    -max_utilization 75
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_utilization 80
global_route -start_incremental
detailed_placement -max_displacement {120 100}
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/groute.odb

