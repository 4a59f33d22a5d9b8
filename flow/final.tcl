# ============================================================================
# final.tcl
# Fill, supplies, hand-off files and extracted timing
# ============================================================================

source flow/setup.tcl
source flow/extract.tcl
set ::clock_tree_built 1
# The partition's routed database comes from its ECO stage.
load_stage [expr {$level eq "lcu_channel" ? "eco_route" : "route"}]
set_propagated_clock [all_clocks]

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
