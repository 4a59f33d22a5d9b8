# ============================================================================
# eco_route.tcl
# Detailed route of the partition's ECO
# ============================================================================

# The route runs in a session of its own, without the timing data of the ECO
# stage, which with the router's workers came to 27 GB.
source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
source flow/rules.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The ECO stage removed every signal wire, so the router routes the whole
# partition again on the guides of the ECO's global route (about 70 minutes
# on twelve threads, as the first route).
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 32 -verbose 1
puts "eco_route: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db $build/eco_route.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# scan_en setup, timed in the shift mode alone
set_false_path -setup -from [get_ports scan_en]
read_extracted_parasitics $build/eco_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
