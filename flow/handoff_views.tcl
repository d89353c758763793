# =============================================================================
# handoff_views.tcl : parasitics and one mode's interface constraints
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The extraction rules hold one RC corner, so one SPEF serves every corner.
# A level whose views already carry an extraction of the same layout reads it.
if {[info exists ::env(VIEW_SPEF_IN)]} {
  set spef_file $::env(VIEW_SPEF_IN)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(VIEW_SPEF)
  write_spef $spef_file
}
read_spef $spef_file

# Constraints of one mode
# Port budgets count from the mean clock arrival of the routed trees, so the
# clock trees are marked as built before the constraints are read
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC_OUT)
