# =============================================================================
# place_repair.tcl : setup repair on the global placement
# =============================================================================

# The flow repairs only slew, load and fanout after global placement. The few
# paths that timing-driven placement leaves short, such as a weak full adder on
# a long net in the accumulator, are repaired here before legalization. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose

# Input port buffers
# The repair can rebuild the logic behind an input port and drop the buffer
# that the flow put there. A port that lost it gets one again, kept from
# later repairs, so that no outside driver sees the design's own loads.
# Clocks and ports held by case analysis are left alone.
# A level asks for this with RESTORE_PORT_BUFFERS.
if {[info exists ::env(RESTORE_PORT_BUFFERS)] && $::env(RESTORE_PORT_BUFFERS)} {
  set block [ord::get_db_block]
  set port_buffer_cell [get_lib_cells */BUFx3_ASAP7_75t_SL]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    set port [get_ports [$bterm getName]]
    if {[$bterm getName] in $clock_ports || [llength $loads] == 0
        || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      continue
    }
    set masters [lmap load $loads {[[$load getInst] getMaster] getName}]
    if {[lsearch -glob $masters BUF*] < 0} {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port]
      set_dont_touch $buffer
      puts "Port [$bterm getName]: buffer [get_full_name $buffer] restored"
    }
  }
}
