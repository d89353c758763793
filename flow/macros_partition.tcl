# =============================================================================
# macros_partition.tcl : row-list and FIFO macro placement
# =============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Macro pins sit on M4 tracks when the origin is on this pitch
set pin_pitch 0.048

proc macros_of {master_name {patterns *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# Row-list stacks
# Each camera's pair stands on its own side edge from the south corner, pins
# toward the centre: MY turns the west pair's pins east.
set west_rams [macros_of fakeram7_64x256 $::env(ROW_MACROS_WEST)]
set east_rams [macros_of fakeram7_64x256 $::env(ROW_MACROS_EAST)]
if {[llength $west_rams] != 2 || [llength $east_rams] != 2} {
  utl::error FLW 801 "Row-list macros: west {$west_rams}, east {$east_rams}; two a side expected."
}

set ram [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set stack_y [expr {$pin_pitch * ceil($core_ly / $pin_pitch)}]
set east_x [expr {$pin_pitch * floor(($core_ux - $ram_width) / $pin_pitch)}]

# Abutted macros leave the router no room at the top pin of the lower one,
# so each pair keeps a gap of a few M4 tracks
set stack_gap $::env(MACRO_STACK_GAP)

set y $stack_y
foreach name $west_rams {
  place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
  set y [expr {$y + $ram_height + $stack_gap}]
}
set y $stack_y
foreach name $east_rams {
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  set y [expr {$y + $ram_height + $stack_gap}]
}

# FIFO macros
# Back to back at the centre of the pin edge, each facing its own camera's side.
# The write clock tells the camera.
set fifo [[ord::get_db] findMaster fakeregfile_32x46]
set fifo_width [ord::dbu_to_microns [$fifo getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo getHeight]]
set centre_x [snap [expr {($core_lx + $core_ux) / 2.0}] 0.054]
set fifo_y [expr {$pin_pitch * floor(($core_uy - $fifo_height) / $pin_pitch)}]

foreach name [macros_of fakeregfile_32x46] {
  set clocks [get_property [get_pins $name/wclk] clocks]
  set clock_names [lmap clock $clocks {get_name $clock}]
  if {"clk_evl" in $clock_names} {
    place_macro -macro_name $name -location [list [expr {$centre_x - $fifo_width}] $fifo_y] \
      -orientation R0 -exact
  } elseif {"clk_evr" in $clock_names} {
    place_macro -macro_name $name -location [list $centre_x $fifo_y] -orientation MY -exact
  } else {
    utl::error FLW 802 "FIFO macro $name has write clock {$clock_names}."
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
