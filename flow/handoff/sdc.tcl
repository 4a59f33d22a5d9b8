# ============================================================================
# sdc.tcl
# Constraints of one mode, written with every value resolved
# ============================================================================

# The project's SDC reads its port delays from the register nearest the mean
# clock arrival, through the sign-off command's helper. Reading it here on
# the extracted final database and writing it back leaves plain commands
# with that register named as the reference pin, so the written file needs
# no helper. scan_en keeps the functional mode's case value, unlike in the
# stages.
source flow/setup.tcl
set mode $::env(MODE)
set out  $::env(OUT)
set ::clock_tree_built 1

read_db $build/final.odb

# ----------------------------------------------------------------------------
# Parasitics at every corner
# ----------------------------------------------------------------------------
if {[llength $corners] > 1} {
    foreach corner $corners {
        read_spef -corner $corner $build/final.spef
    }
} else {
    read_spef $build/final.spef
}

# ----------------------------------------------------------------------------
# Project constraints
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc flow/sdc/$level.$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[?(WARNING|ERROR)[^\n]*} $messages found]} {
    error "sdc: flow/sdc/$level.$mode.sdc: $found"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    foreach corner $corners {
        puts [format "sdc: %s mean register arrival %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $corner]
    }
    puts "sdc: $clock port delays count from $pin"
}
if {![array size ::clock_arrival::chosen]} {
    error "sdc: no port delay of $level $mode has a reference pin"
}

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out
report_worst_slack -max
report_worst_slack -min

set stream [open $out]
set text [read $stream]
close $stream
if {[regexp -line {^.*(source|at_mean_arrival|mean_clock_arrival|clock_arrival).*$} $text line]} {
    error "sdc: $out still depends on the helper: $line"
}
puts "sdc: wrote $out"
