# =============================================================================
# views.tcl : partition abstract and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The model counts source latency into its arcs, so it must be 0 here
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# The abstract is the same at every corner and is written with the slow view
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
