# =============================================================================
# routed_shift_hold.tcl : shift-mode hold repair on the routed layout
# =============================================================================

# The routed repair times the functional mode alone, and its changes can undo
# the shift-mode padding given behind the clock tree. This pass repairs hold in
# shift on extracted parasitics and routes what it changes. Fillers leave for
# the repair and come back after it. The router's report is written again
# for the reroute of its last violations.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# Extracted first, so that the port budgets' reference register is chosen on
# the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
repair_routed_timing -skip_design -hold_margin $::env(SHIFT_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(DRC_REPORT)]
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ODB_FILE)
