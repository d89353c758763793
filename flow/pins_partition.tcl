# =============================================================================
# pins_partition.tcl : partition pins on the north edge
# =============================================================================

# Pin groups in data-flow order, west to east. The core clock's group is
# centred on the edge, over the FIFO pair, so the partition tree starts at
# its middle.
set pin_groups {
  {clk_evl rst_evl_n evl_valid evl_store_only evl_row* evl_event*}
  {clk_core rst_core_n}
  {clk_evr rst_evr_n evr_valid evr_store_only evr_row* evr_event*}
  {test_mode scan_en scan_in* scan_out*}
  {cfg_run cfg_set cfg_time_shift0* cfg_min_score0* cfg_ratio0* cfg_time_shift1* cfg_min_score1* cfg_ratio1*}
  {acc_req acc_strips* acc_gnt}
  {match_valid match_row* match_col* match_disparity*}
  {stat_busy stat_evl_full stat_evl_reset stat_evr_full stat_evr_reset}
}
set centre_group 1
set pitch $::env(PIN_PITCH)
set group_gap 1.92

proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {$matched eq {}} {
      utl::error FLW 811 "No port matches $pattern."
    }
    lappend names {*}$matched
  }
  return $names
}

# Offsets along the edge, then shift the centre group onto the middle
set ordered {}
set offsets {}
set offset 0.0
set index 0
foreach group $pin_groups {
  set names [group_ports $group]
  if {$index == $centre_group} {
    set centre_offset [expr {$offset + $pitch * ([llength $names] - 1) / 2.0}]
  }
  foreach name $names {
    lappend ordered $name
    lappend offsets $offset
    set offset [expr {$offset + $pitch}]
  }
  set offset [expr {$offset - $pitch + $group_gap}]
  incr index
}

set placed [llength $ordered]
set total [llength [get_ports *]]
if {$placed != $total} {
  utl::error FLW 812 "Pin groups hold $placed of $total ports."
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set start [expr {$die_x / 2.0 - $centre_offset}]
if {$start < 1.0 || $start + $offset > $die_x - 1.0} {
  utl::error FLW 813 "Pins do not fit on the north edge."
}

foreach name $ordered offset $offsets {
  place_pin -pin_name $name -layer M5 -location [list [expr {$start + $offset}] $die_y] \
    -force_to_die_boundary
}
