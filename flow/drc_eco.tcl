# =============================================================================
# drc_eco.tcl : reroute the nets of the router's last violations
# =============================================================================

# The detailed router can leave a few violations that its own rounds do not
# clear. The nets that the report names lose their wires and are routed
# again on the routed database, with every other wire kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set nets {}
set report [open $::env(DRC_REPORT)]
foreach line [split [read $report] "\n"] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line] " "] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets} {
      lappend nets $name
    }
  }
}
close $report
puts "Router report names [llength $nets] nets: $nets"
if {[llength $nets] == 0} {
  exit
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach name $nets {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 871 "Net $name of the router's report is not in the design."
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
write_db $::env(ODB_FILE)
