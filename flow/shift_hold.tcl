# =============================================================================
# shift_hold.tcl : hold repair in scan shift behind the clock tree
# =============================================================================

# In shift one test clock drives every tree, so a path between two trees,
# such as a Gray pointer into the first stage of its synchronizer, gets a
# hold check that the functional mode leaves out. The flow times the
# functional mode alone, so these ends are padded here, once, with the shift
# constraints as sign-off reads them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(ODB_FILE)
