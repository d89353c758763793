# =============================================================================
# floorplan_partition.tcl : partition outline from the netlist area
# =============================================================================

# Cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the target utilization and aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]

# Die on the grid on which the top places its copies: the height to the
# nearest step, then the width that keeps the core area
lassign $::env(OUTLINE_GRID) grid_x grid_y
set margin $::env(CORE_MARGIN)
set die_height [expr {$grid_y * round(($core_height + 2 * $margin) / $grid_y)}]

# A row-list stack and a FIFO's height of rows above it must fit, which sets
# the least height for a small netlist
set ram [[ord::get_db] findMaster fakeram7_64x256]
set fifo [[ord::get_db] findMaster fakeregfile_32x46]
set least_height [expr {2 * [ord::dbu_to_microns [$ram getHeight]] \
  + [ord::dbu_to_microns [$fifo getHeight]] + $::env(MACRO_ROWS_HALO_Y) + 2 * $margin}]
set die_height [expr {max($die_height, $grid_y * ceil($least_height / $grid_y))}]
set core_width [expr {$core_area / ($die_height - 2 * $margin)}]
set die_width [expr {$grid_x * ceil(($core_width + 2 * $margin) / $grid_x)}]

# A frozen outline stands, because the chip's floorplan and the top's die
# were made with it. The derived one is only reported.
if {[info exists ::env(OUTLINE_FROZEN)] && $::env(OUTLINE_FROZEN) ne ""} {
  puts [format "Derived outline %.3f x %.3f um, frozen %s um" $die_width $die_height $::env(OUTLINE_FROZEN)]
  lassign $::env(OUTLINE_FROZEN) die_width die_height
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
