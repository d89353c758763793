# =============================================================================
# hold_classes.tcl : hold buffers by the start and end of their path
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Buffer input and output pins
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Class of a pin at either end of a chain
proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$master_name eq "sde_partition"} {
    return "partition pin"
  }
  if {[string match fakeram7_256x256 $master_name]} {
    return "map bank pin"
  }
  if {[string match fake* $master_name]} {
    return "other macro pin"
  }
  if {[string match *stage1* [$inst getName]]} {
    return "synchronizer first stage"
  }
  if {[string match DLL* $master_name]} {
    return "lockup latch"
  }
  if {[string match SDF* $master_name]} {
    return [expr {$pin eq "SI" ? "scan flop SI" : "scan flop $pin"}]
  }
  if {[string match DFF* $master_name]} {
    return "plain flop $pin"
  }
  if {[string match ICG* $master_name]} {
    return "clock gate $pin"
  }
  return "logic"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Each buffer is counted once, in the chain that starts at the nearest
# driver that is not a hold buffer. A chain that fans out to several ends
# takes the class of the first end in name order.
set classes [dict create]
set total_count 0
set total_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total_count
  set total_area [expr {$total_area + [inst_area $inst]}]

  # Back to the driver
  set current $inst
  set start "no driver"
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [buffer_pins $current] input output
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set start "input port"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_hold [$driver getInst]]} {
      set current [$driver getInst]
      continue
    }
    set start [end_class $driver]
    break
  }

  # Forward to the ends
  set ends {}
  set front [list $inst]
  while {[llength $front] > 0 && [llength $ends] < 50} {
    set next {}
    foreach buffer $front {
      lassign [buffer_pins $buffer] input output
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend ends "output port"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend ends [end_class $iterm]
        }
      }
    }
    set front $next
  }
  set end [expr {[llength $ends] > 0 ? [lindex [lsort $ends] 0] : "no load"}]

  set key [list $start $end]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0]
  }
  lassign [dict get $classes $key] count area
  dict set classes $key [list [expr {$count + 1}] [expr {$area + [inst_area $inst]}]]
}

if {$total_count == 0} {
  puts "FAIL  hold_classes  no hold buffers in $::env(DEF_FILE)"
  exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-26s %-26s %8s %12s %7s" start end buffers "area (um2)" share]
set rows {}
dict for {key value} $classes {
  lappend rows [concat $key $value]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row start end count area
  puts [format "%-26s %-26s %8d %12.2f %6.1f%%" $start $end $count $area [expr {100.0 * $area / $total_area}]]
}
puts [format "%-26s %-26s %8d %12.2f" total "" $total_count $total_area]
