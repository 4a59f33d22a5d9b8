# ============================================================================
# setup.tcl
# OpenROAD session setup for every stage
# ============================================================================

source flow/kit.tcl
set level $::env(LEVEL)
set build $::env(BUILD)

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# A partition routes to M6 and the top to M7. Clock nets that drive buffers
# or gates keep to the two highest routing layers.
if {$level eq "lcu_top"} {
    set signal_layers M2-M7
    set clock_layers  M6-M7
    set blocks        {lcu_channel}
} else {
    set signal_layers M2-M6
    set clock_layers  M5-M6
    set blocks        {}
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/$level.func.sdc"}]

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# Stages time at SS unless CORNERS names more. A hardened block gives one view
# for each corner. Some kit cells carry timing groups on output pins,
# which the reader warns of by the hundred.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set views [concat [kit_liberty $corner] [sram_liberty]]
    foreach block $blocks {
        lappend views build/$block/${block}_$corner.lib
    }
    foreach view $views {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------
proc load_netlist {netlist} {
    global tech_lef level blocks dont_use
    read_lef $tech_lef
    foreach lef [kit_lef] {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef build/$block/$block.lef
    }
    read_verilog $netlist
    link_design $level
    set_dont_use $dont_use
}

# The constraint reader's messages are kept, so that a stage can refuse an SDC
# that names something the design lacks. The flow leaves scan_en free, so the
# enable gets a buffer tree and shift paths get repaired. Sign-off holds it
# at 0 in the functional mode and times it in the shift mode.
proc load_stage {stage} {
    global build sdc dont_use sdc_messages
    read_db $build/$stage.odb
    set_dont_use $dont_use
    utl::teeStringBegin
    read_sdc $sdc
    set sdc_messages [utl::teeStringEnd]
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# The kit's clock wire average is for M1 to M4, but clock trunks here run on
# the top routing layers.
proc set_parasitic_estimates {} {
    global platform clock_layers
    source $platform/setRC.tcl
    set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
}
