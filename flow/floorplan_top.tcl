# =============================================================================
# floorplan_top.tcl : top die from the partition outline
# =============================================================================

set database [ord::get_db]
set partition [$database findMaster sde_partition]
set ram [$database findMaster fakeram7_256x256]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set ram_width [ord::dbu_to_microns [$ram getWidth]]

# Widths west to east: strip, two partition columns, map region of four bank
# columns facing in pairs
set map_region [expr {$::env(MAP_GAP) + 4 * $ram_width + 2 * $::env(BANK_CHANNEL)}]
# The partitions start on the site and M5 grid, as macros_top.tcl places them
set west_x [expr {0.432 * ceil($::env(WEST_STRIP) / 0.432)}]
set die_width [expr {$west_x + 2 * $partition_width + $::env(COLUMN_CHANNEL) \
  + $map_region + $::env(CORE_MARGIN)}]
set die_height [expr {2 * $::env(EDGE_MARGIN) + 2 * $partition_height + $::env(SPINE)}]

# The tall bank columns set the height if the partitions are shorter
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set die_height [expr {max($die_height, 3 * $ram_height + 2 * $::env(CORE_MARGIN) + 1.0)}]

# Whole sites and rows
set die_width [expr {0.432 * ceil($die_width / 0.432)}]
set die_height [expr {0.54 * ceil($die_height / 0.54)}]

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Die: partition %.3f x %.3f um, map region %.1f um, die %.3f x %.3f um" \
  $partition_width $partition_height $map_region $die_width $die_height]
