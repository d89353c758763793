# =============================================================================
# routed_eco.tcl : last repair of the finished route, with margins
# =============================================================================

# Sign-off's extraction reads a few long nets slower than the flow's, so the
# last setup and slew misses are repaired here against margins: ECO_SETUP_MARGIN
# on setup, and ECO_DESIGN_ARGS as options of repair_design. Fillers leave for
# the repair and come back after it, and the router's report is written again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# The port budgets' reference register is chosen again on the routed wires,
# as sign-off chooses it, so the SDC is read after an extraction. The one
# written after the clock tree names the register nearest the mean arrival
# of the tree as it was estimated then.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args $::env(ECO_DESIGN_ARGS) -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(DRC_REPORT)]
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ODB_FILE)
