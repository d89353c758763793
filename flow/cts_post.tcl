# =============================================================================
# cts_post.tcl : macro clocks on the register tree, then repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Leaves of a clock tree
# -----------------------------------------------------------------------------

# A leaf net drives register clock pins. The walk passes only the tree's
# buffers: a leaf behind a clock gate or an inverter would change what the
# macro sees.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    set register_loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        incr register_loads
      }
    }
    if {$register_loads > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# -----------------------------------------------------------------------------
# Macro clock pins beside the nearest leaf
# -----------------------------------------------------------------------------
# An SRAM clock pin loads as much as some 30 flops, so it gets a buffer of its
# own, a copy of the nearest leaf's driver on the same input net. The macro is
# then clocked at the same depth as the leaf's registers, and the leaf keeps
# its slew.
# A macro behind its own clock gate keeps it: the gate, sized like the leaf
# drivers, takes the buffer's place and stands beside the macro's pin.
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name gate_name
  set macro_iterm [[$block findInst $inst_name] findITerm $pin_name]
  set iterm $macro_iterm
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
    set iterm [$gate findITerm CLK]
  }
  set root [$block findNet $net_name]
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    # No tree stands on this clock: the pin goes back on its own net
    $iterm connect $root
    continue
  }

  set pin_x [[$macro_iterm getBBox] xMin]
  set pin_y [[$macro_iterm getBBox] yMin]
  set best_net ""
  set best_distance 0
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $leaf
      set best_distance $distance
    }
  }

  set leaf_driver ""
  foreach leaf_iterm [$best_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    # A leaf driven straight from the port takes the pin on its own net
    $iterm connect $best_net
    incr hung
    continue
  }
  set input_net [[lindex [lmap driver_iterm [$leaf_driver getITerms] {
    if {![$driver_iterm isInputSignal]} continue
    set driver_iterm
  }] 0] getNet]

  if {$gate_name ne ""} {
    $iterm connect $input_net
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    incr hung
    puts [format "Macro clock %s/%s through %s, beside %s" $inst_name $pin_name $gate_name [$best_net getName]]
    continue
  }

  set buffer_name "clkbuf_macro_$hung"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
  set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
  $macro_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $input_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $macro_net
    }
  }
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
  puts [format "Macro clock %s/%s on %s, beside %s" $inst_name $pin_name $buffer_name [$best_net getName]]
}
if {$hung != [llength $::macro_clock_pins]} {
  puts "Macro clock pins back on their own nets: [expr {[llength $::macro_clock_pins] - $hung}]"
}
global_connect
set macro_buffers [get_cells -quiet clkbuf_macro_*]
if {[llength $macro_buffers] > 0} {
  set_dont_touch $macro_buffers
}

# -----------------------------------------------------------------------------
# Constraints behind the tree and repair
# -----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
