# =============================================================================
# hold_drift.tcl : hold slack of every near endpoint, one source
# =============================================================================

# Three sources of the same endpoints at one corner:
#   flow     the routed database with the flow's own extraction, libraries
#            and constraints, as the last repair saw it, read in the scene
#            DRIFT_SCENE of the flow's corners
#   signoff  the same database with sign-off's SPEF and its written SDC
#   flat     both levels' sign-off netlists and SPEFs, partition copies by path
set source $::env(DRIFT_SOURCE)
source $::env(SCRIPTS_DIR)/util.tcl

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
switch $source {
  flow {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(ODB_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_file [file rootname $::env(DRIFT_OUT)].spef
    write_spef $spef_file
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $::env(DRIFT_SDC)
    set_propagated_clock [all_clocks]
    set_cmd_units -time ns
  }
  signoff {
    read_db $::env(ODB_FILE)
    foreach lib $::env(DRIFT_LIBS) {
      read_liberty $lib
    }
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    read_spef $::env(DRIFT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(DRIFT_SDC)
  }
  flat {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    foreach lib $::env(DRIFT_LIBS) {
      read_liberty $lib
    }
    foreach netlist $::env(TIMING_NETLISTS) {
      read_verilog $netlist
    }
    link_design -hier $::env(DESIGN_NAME)
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    read_spef $::env(TIMING_SPEF)
    foreach copy $::env(PARTITION_COPIES) {
      read_spef -path $copy $::env(PARTITION_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(DRIFT_SDC)
  }
  default {
    error "unknown DRIFT_SOURCE $source"
  }
}

# -----------------------------------------------------------------------------
# Endpoints within reach of the hold repair
# -----------------------------------------------------------------------------
# Only endpoints below DRIFT_WINDOW ns of hold slack are listed, which holds
# every endpoint that a repair margin can reach.
set scene_options {}
if {$source eq "flow"} {
  set scene_options [list -scenes $::env(DRIFT_SCENE)]
}
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
  -endpoint_path_count 1 -slack_max $::env(DRIFT_WINDOW) {*}$scene_options]
if {[llength $ends] == 0} {
  error "no hold endpoint below $::env(DRIFT_WINDOW) ns"
}

set output [open $::env(DRIFT_OUT) w]
puts $output "# endpoint\thold_slack_ns\tsource=$source"
set worst 1e9
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  puts $output [format "%s\t%.6f" $pin $slack]
  set worst [expr {min($worst, $slack)}]
}
close $output
puts "Endpoints written: [llength $ends] to $::env(DRIFT_OUT)"
puts [format "Worst hold slack: %.4f ns" $worst]
