# =============================================================================
# place_repair.tcl : setup repair on the global placement
# =============================================================================

# The flow repairs only slew, load and fanout after global placement. The few
# paths that timing-driven placement leaves short, such as a weak full adder on
# a long net in the accumulator, are repaired here before legalization. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
