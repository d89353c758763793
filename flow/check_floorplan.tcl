# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# -----------------------------------------------------------------------------
# Report sections
# -----------------------------------------------------------------------------
set sections {}
set figures [dict create]
set report [open $::env(REPORT_FILE)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^== (\S+)} $line -> section]} {
    lappend sections $section
  } elseif {[llength $line] == 2} {
    dict set figures [lindex $line 0] [lindex $line 1]
  }
}
close $report
foreach section {timing area utilization placement scan} {
  check report_$section [expr {$section in $sections}] "section in [file tail $::env(REPORT_FILE)]"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Targets from the specification's limits
set limits [open $::env(PROJECT_DIR)/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

check max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "flow $::env(MAX_ROUTING_LAYER), limit $top_layer"

set highest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check signal_pin_layers [expr {$highest_pin <= [layer_index $top_layer]}] \
  "highest pin layer M$highest_pin, limit $top_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set supply_layers [lsort -dictionary $supply_layers]
check supply_top_layer [expr {[lindex $supply_layers end] eq $top_supply_layer}] \
  "grid on {$supply_layers}, limit $top_supply_layer"

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set plain {}
set scan 0
set open_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_enable
    }
  } elseif {[regexp {^DFF(H|L)Q} $master]} {
    set register [lindex [split [string map {\\ {}} [$inst getName]] .] end]
    regsub {(\[[0-9]+\])*\$.*$} $register {} register
    if {$register ni $::env(SCAN_KEEP_REGISTERS)} {
      lappend plain [$inst getName]
    }
  }
}
check scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 2]"
check scan_pins_connected [expr {$open_enable == 0}] "$open_enable scan flops with SE or SI open"

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------
# SRAM pins lie on the west edge in R0, so only mirrors about the x axis keep
# them on M4 along a vertical edge.
set pins_west {R0 MX}
set pins_east {MY R180}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    set orient [$inst getOrient]
    check orient_[$inst getName] [expr {$orient in [concat $pins_west $pins_east]}] $orient
    if {[string match fakeram* [$master getName]]} {
      lappend rams $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Level targets
# -----------------------------------------------------------------------------
if {$level eq "sde_partition"} {

  # Outline: the one frozen with the top's die, which a small change of the
  # cell area would move by a whole step
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  lassign $::env(OUTLINE_FROZEN) frozen_width frozen_height
  check outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]

  # Utilization: the outline is set for the target, and repair adds to it
  set target $::env(CORE_UTILIZATION)
  set utilization [dict get $figures utilization_pct]
  check utilization [expr {$utilization >= $target - 2 && $utilization <= $target + 8}] \
    "$utilization% placed, outline target $target%"

  # Row-list macros face the centre
  set centre [expr {($die_x0 + $die_x1) / 2.0}]
  foreach inst $rams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set west [expr {($x0 + $x1) / 2.0 < $centre}]
    set facing [expr {$west ? [$inst getOrient] in $pins_east : [$inst getOrient] in $pins_west}]
    check facing_[$inst getName] $facing "[$inst getOrient] on the [expr {$west ? "west" : "east"}] side"
  }

  # Keep-out: no cell within the rows' halo of a macro
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set halo_y $::env(MACRO_ROWS_HALO_Y)
  set intruders 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlaps $keepout [box_um [$inst getBBox]]]} {
        incr intruders
      }
    }
  }
  check macro_keepout [expr {$intruders == 0}] "$intruders cells inside the macro halos"

  # Pins on the north edge, in data-flow order
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    dict set pin_x [$bterm getName] $x0
    if {abs($y1 - $die_y1) > 0.001} {
      lappend off_edge [$bterm getName]
    }
  }
  check pins_north [expr {[llength $off_edge] == 0}] "[llength $off_edge] pins off the north edge"
  set order {evl_valid clk_core evr_valid scan_en cfg_run acc_req match_valid stat_busy}
  set xs [lmap name $order {dict get $pin_x $name}]
  check pin_order [expr {$xs eq [lsort -real $xs]}] "west to east: $order"

} else {

  # Die: the outline frozen with the RTL (specification, section 11), about
  # twice as wide as tall
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  lassign $::env(DIE_FROZEN) frozen_width frozen_height
  check die_outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  lassign $::env(DIE_ASPECT) aspect_min aspect_max
  set aspect [expr {$width / $height}]
  check die_aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "%.3f, allowed %.1f to %.1f" $aspect $aspect_min $aspect_max]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sde_partition"} {
      lappend boxes [box_um [$inst getBBox]]
      set lower [expr {([lindex [box_um [$inst getBBox]] 1] + [lindex [box_um [$inst getBBox]] 3]) / 2.0 < ($die_y0 + $die_y1) / 2.0}]
      set wanted [expr {$lower ? "R0" : "MX"}]
      check orient_[$inst getName] [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient], pins toward the spine"
    }
  }
  set xs [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
  set ys [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
  set first [lindex $boxes 0]
  set partition_width [expr {[lindex $first 2] - [lindex $first 0]}]
  set partition_height [expr {[lindex $first 3] - [lindex $first 1]}]
  set column_channel [expr {[lindex $xs 1] - [lindex $xs 0] - $partition_width}]
  set spine [expr {[lindex $ys 1] - [lindex $ys 0] - $partition_height}]
  check partitions [expr {[llength $boxes] == 4 && [llength $xs] == 2 && [llength $ys] == 2}] \
    "[llength $boxes] partitions in a [llength $xs] x [llength $ys] array"
  check column_channel [expr {$column_channel > 0 && $column_channel <= 12.0}] [format "%.3f um" $column_channel]
  check spine [expr {$spine > 0 && $spine <= 12.0}] [format "%.3f um" $spine]

  # Map banks face each other in pairs across their channels, BANK_CHANNEL wide
  foreach inst $rams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set east [expr {[$inst getOrient] in $pins_east}]
    set partner 0
    foreach other $rams {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      set gap [expr {$east ? $ox0 - $x1 : $x0 - $ox1}]
      set other_east [expr {[$other getOrient] in $pins_east}]
      if {$other_east != $east && $gap > 0 && $gap <= $::env(BANK_CHANNEL) + 0.001} {
        set partner 1
      }
    }
    check facing_[$inst getName] $partner "[$inst getOrient], a bank across its channel"
  }

  # PLL keep-out at the south-west corner
  set keepout [list $die_x0 $die_y0 [expr {$die_x0 + $::env(PLL_KEEPOUT)}] [expr {$die_y0 + $::env(PLL_KEEPOUT)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  check keepout_placement $covered "placement blockage over {$keepout}"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  check keepout_routing [expr {[llength $missing] == 0}] "routing blockage missing on {$missing}"
  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps $keepout [box_um [$inst getBBox]]]} {
      incr inside
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] <= 5 && [overlaps $keepout [box_um $wire]]} {
          incr inside
        }
      }
    }
  }
  check keepout_empty [expr {$inside == 0}] "$inside cells or grid wires below M6 in the keep-out"

  # Pin sides
  set sides {
    west  {evl_* evr_* clk_evl clk_evr rst_evl_n rst_evr_n}
    east  {map_*}
    north {ahb_* clk_fab rst_fab_n}
    south {clk_core rst_core_n scan_* test_mode}
  }
  dict for {side patterns} $sides {
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[lsearch -glob $patterns [regsub {\[.*} $name {}]] < 0 && [lsearch -glob $patterns $name] < 0} {
        continue
      }
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      switch $side {
        west  { set on [expr {abs($x0 - $die_x0) < 0.001}] }
        east  { set on [expr {abs($x1 - $die_x1) < 0.001}] }
        north { set on [expr {abs($y1 - $die_y1) < 0.001}] }
        south { set on [expr {abs($y0 - $die_y0) < 0.001}] }
      }
      if {!$on} {
        lappend wrong $name
      }
    }
    check pins_$side [expr {[llength $wrong] == 0}] "[llength $wrong] off the edge [lrange $wrong 0 2]"
  }
  lassign [box_um [[$block findBTerm clk_core] getBBox]] x0
  check clk_core_beside_keepout [expr {$x0 >= $::env(PLL_KEEPOUT) && $x0 <= $::env(PLL_KEEPOUT) + 20}] \
    [format "clk_core at x %.2f um" $x0]
}

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
