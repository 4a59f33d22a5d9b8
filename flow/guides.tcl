# ============================================================================
# guides.tcl
# Global route guides of the global route stage, for an ECO
# ============================================================================

# The detailed router leaves no guides in the routed database, and an ECO's
# incremental global route then keeps guides for the changed nets only, so
# that the router takes every other routed net for broken. The guides of the
# global route stage, whose nets the detailed route kept, are written to a
# file that the ECO stage reads back.
source flow/setup.tcl
read_db $build/groute.odb
set block [ord::get_db_block]
set missing 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
        incr missing
    }
}
if {$missing > 0} {
    error "guides: $missing signal nets of the global route stage have no guides"
}
write_guides $build/groute.guide
puts "guides: [file size $build/groute.guide] bytes written"
