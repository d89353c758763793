# =============================================================================
# macros_top.tcl : partitions, map banks and the PLL keep-out
# =============================================================================

set block [ord::get_db_block]
set database [ord::get_db]
lassign [list [$block getDieArea] [$block getCoreArea]] die core
set core_ly [ord::dbu_to_microns [$core yMin]]
set partition [$database findMaster sde_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set ram [$database findMaster fakeram7_256x256]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Partitions
# A 2 x 2 array: the lower row R0 with pins north, the upper row mirrored with
# pins south, so that every partition pin faces the spine. Columns start on a
# multiple of the M5 pitch and the site width, so partition pins sit on tracks.
set partitions [instances_of sde_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 821 "Four partitions expected, found {$partitions}."
}
set west_x [expr {0.432 * ceil($::env(WEST_STRIP) / 0.432)}]
set east_x [expr {$west_x + $partition_width + $::env(COLUMN_CHANNEL)}]
set die_height [ord::dbu_to_microns [$die yMax]]
set lower_y [expr {0.54 * floor(($die_height - 2 * $partition_height - $::env(SPINE)) / 2.0 / 0.54)}]
set upper_y [expr {$lower_y + $partition_height + $::env(SPINE)}]
foreach name $partitions x [list $west_x $east_x $west_x $east_x] \
    y [list $lower_y $lower_y $upper_y $upper_y] orient {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Map banks
# Four columns of three, two, three and two banks from the south edge. Each
# pair of columns faces across its bank channel, which holds the logic of five
# banks. The short columns leave room above them: the read-out and bus logic
# at the east edge, and a way for wires between the two channels.
set banks [instances_of fakeram7_256x256]
if {[llength $banks] != 10} {
  utl::error FLW 822 "Ten map banks expected, found [llength $banks]."
}
set column_x [expr {$east_x + $partition_width + $::env(MAP_GAP)}]
set columns {}
foreach {count orient gap} [list 3 MY $::env(BANK_CHANNEL) 2 R0 0 3 MY $::env(BANK_CHANNEL) 2 R0 0] {
  lappend columns [list $column_x $count $orient]
  set column_x [expr {$column_x + $ram_width + $gap}]
}
set bank_y [expr {0.048 * ceil($core_ly / 0.048)}]
# Stacked banks keep a gap of a few M4 tracks, so that the router can reach
# the top pins of the lower bank
set stack_gap $::env(MACRO_STACK_GAP)
set index 0
foreach column $columns {
  lassign $column x count orient
  for {set row 0} {$row < $count} {incr row} {
    set y [expr {$bank_y + $row * ($ram_height + $stack_gap)}]
    place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orient -exact
    incr index
  }
}

# Stack gaps
# A gap between stacked banks runs through both middle columns as a tunnel on
# M1 to M4, and the router took it between the bank channels: its mouths
# beside the pin edges of banks 4 and 6 were global routing's fullest place
# and held every detailed-routing violation. Below M5 the gaps are closed
# except for STACK_GAP_ACCESS um beside a pin edge, where they serve the
# lower bank's top pins.
set access $::env(STACK_GAP_ACCESS)
foreach column $columns {
  lassign $column x count orient
  set x0 [expr {$orient eq "R0" ? $x + $access : $x}]
  set x1 [expr {$orient eq "R0" ? $x + $ram_width : $x + $ram_width - $access}]
  for {set row 1} {$row < $count} {incr row} {
    set y1 [expr {$bank_y + $row * ($ram_height + $stack_gap)}]
    set y0 [expr {$y1 - $stack_gap}]
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PLL keep-out
# No cells and no metal below M6 in the south-west corner. Rows are cut back
# to its east edge, so no tap or rail is drawn inside.
set keepout $::env(PLL_KEEPOUT)
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [ord::microns_to_dbu $keepout] [ord::microns_to_dbu $keepout]
}

set keepout_dbu [ord::microns_to_dbu $keepout]
set row_gap [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu + $row_gap || [$box xMin] >= $keepout_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {$site_width * int(ceil(double($keepout_dbu + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]) / $site_width))}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
}
