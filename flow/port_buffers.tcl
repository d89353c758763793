# =============================================================================
# port_buffers.tcl : first cell of each input port at its pin
# =============================================================================

# The timing model of the level drives each input with an ideal ramp at the
# port, while a chip drives it through a cell. Over a long wire from the pin
# the two give different edges at the first cell, and the model's setup and
# hold then differ from the layout's by up to 2 ps. Each data input's first
# buffer is therefore moved next to its pin, so that the stub is short and
# the model does not depend on the driver. A port with another kind of load
# gets a new buffer there. Clock ports and ports held by case analysis keep
# their trees.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(PORT_BUFFER_REACH)]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

remove_fillers

# Ports with a far first cell
set moves {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {$name in $clock_ports
      || [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] ne "X"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set loads [$net getITerms]
  set far 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set far [expr {max($far, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
  }
  if {$far <= $reach} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
    set inst [[lindex $loads 0] getInst]
  } else {
    set inst [insert_buffer -buffer_cell [get_lib_cells */$::env(PORT_BUFFER_CELL)] \
      -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_port_buffer \
      -net_name [regsub -all {[^A-Za-z0-9_]} $name _]_port]
    set inst [$block findInst [get_full_name $inst]]
    set master [$inst getMaster]
  }

  # Next to the pin, inside the core
  set x [expr {$pin_x - [$master getWidth] / 2}]
  set y [expr {$pin_y - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lappend moves [list $name $inst $far $x $y $pin_x $pin_y]
}

# Legalize the moved cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach move $moves {
  lassign $move name inst far x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute the nets on both sides of each moved cell
set nets {}
foreach move $moves {
  lassign $move name inst far x y pin_x pin_y
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
  set box [$inst getBBox]
  set near [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  puts [format "Port %s: %s from %.1f um to %.1f um of its pin" $name [$inst getName] \
    [ord::dbu_to_microns $far] [ord::dbu_to_microns $near]]
}
puts "Port buffers placed at their pins: [llength $moves]"
if {[llength $moves] == 0} {
  exit
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ODB_FILE)
