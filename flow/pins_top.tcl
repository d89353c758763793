# =============================================================================
# pins_top.tcl : top pins by interface and edge
# =============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set partition [[ord::get_db] findMaster sde_partition]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set ram [[ord::get_db] findMaster fakeram7_256x256]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]

proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {$matched eq {}} {
      utl::error FLW 831 "No port matches $pattern."
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins in order along one edge from a start, returning the next position
proc place_row {edge start pitch names} {
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x $position] }
      north { set location [list $position $die_y] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Event links
# West edge, centred on the spine where the decoders hand events east
set lower_y [expr {0.54 * floor(($die_y - 2 * $partition_height - $::env(SPINE)) / 2.0 / 0.54)}]
set spine_y [expr {$lower_y + $partition_height + $::env(SPINE) / 2.0}]
set left_link [ordered_ports {clk_evl rst_evl_n evl_valid evl_data*}]
set right_link [ordered_ports {clk_evr rst_evr_n evr_valid evr_data*}]
set link_pitch 0.96
set link_span [expr {$link_pitch * ([llength $left_link] + [llength $right_link]) + 4.0}]
set next [place_row west [expr {$spine_y - $link_span / 2.0}] $link_pitch $left_link]
place_row west [expr {$next + 4.0}] $link_pitch $right_link

# Map stream
# East edge, above the short bank columns beside the read-out
set map_ports [ordered_ports {map_valid map_ready map_last map_data*}]
# The 131 pins sit 12 M4 tracks apart, centred above the short columns
set short_top [expr {$::env(CORE_MARGIN) + 2 * $ram_height + $::env(MACRO_STACK_GAP)}]
set map_pitch 0.576
set map_start [expr {($short_top + $die_y - $map_pitch * [llength $map_ports]) / 2.0}]
if {$map_start < $short_top || $map_start + $map_pitch * [llength $map_ports] > $die_y - 2.0} {
  utl::error FLW 833 "Map stream pins do not fit between $short_top and $die_y um."
}
place_row east $map_start $map_pitch $map_ports

# AHB-Lite
# North edge, over the short bank columns where the bus logic sits
set bus_ports [ordered_ports {clk_fab rst_fab_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* \
  ahb_haddr* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata*}]
set bus_pitch 0.768
set short_x [expr {$die_x - $::env(CORE_MARGIN) - 2 * $ram_width - $::env(BANK_CHANNEL)}]
set bus_start [expr {($short_x + $die_x - $bus_pitch * [llength $bus_ports]) / 2.0}]
place_row north $bus_start $bus_pitch $bus_ports

# Core clock and test
# South edge, the core clock and reset right beside the PLL keep-out
set test_ports [ordered_ports {clk_core rst_core_n scan_clk test_mode scan_en scan_in* scan_out*}]
place_row south [expr {$::env(PLL_KEEPOUT) + 1.0}] 0.384 $test_ports

set placed [expr {[llength $left_link] + [llength $right_link] + [llength $map_ports] \
  + [llength $bus_ports] + [llength $test_ports]}]
set total [llength [get_ports *]]
if {$placed != $total} {
  utl::error FLW 832 "Pin groups hold $placed of $total ports."
}
