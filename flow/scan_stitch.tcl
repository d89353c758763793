# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in_ports $::env(SCAN_IN_PORTS)
set out_ports $::env(SCAN_OUT_PORTS)
set chain_count [llength $in_ports]
if {$chain_count == 0 || [llength $out_ports] != $chain_count} {
  utl::error FLW 840 "SCAN_IN_PORTS and SCAN_OUT_PORTS must name the same number of ports."
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Clock ports behind a net. The trace passes buffers, inverters, muxes and the
# clock input of a clock gate, and stops on the ports of SCAN_CLOCK_PORTS, so
# that the test clock and test_mode at a clock mux are not counted.
proc clock_roots {net} {
  if {[info exists ::scan_clock_roots($net)]} {
    return $::scan_clock_roots($net)
  }
  set ::scan_clock_roots($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::env(SCAN_CLOCK_PORTS)} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set inputs [list [$driver findITerm CLK]]
    } elseif {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      utl::error FLW 841 "Clock net [$net getName] is driven by register [$driver getName]."
    } else {
      set inputs [lmap input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        set input
      }]
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend roots {*}[clock_roots [$input getNet]]
      }
    }
  }
  set ::scan_clock_roots($net) [lsort -unique $roots]
  return $::scan_clock_roots($net)
}

# Output net of a flop or latch, made when the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Centre of an instance or port in microns
proc centre {object} {
  set box [$object getBBox]
  set dbu [[$object getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Register name without hierarchy, bit and synthesis suffix
proc register_name {inst} {
  set register [lindex [split [string map {\\ {}} [$inst getName]] .] end]
  regsub {(\[[0-9]+\])*\$.*$} $register {} register
  return $register
}

# Driver of a net that only ties it to a constant, through buffers and
# inverters; an empty result means the net is not constant
proc constant_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs [lmap input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      set input
    }]
    if {[llength $inputs] == 0 && [string match TIE* [[$driver getMaster] getName]]} {
      lappend drivers $driver
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
              && [[lindex $inputs 0] getNet] ne "NULL"} {
      set upstream [constant_drivers [[lindex $inputs 0] getNet]]
      if {$upstream eq {}} {
        return {}
      }
      lappend drivers $driver {*}$upstream
    } else {
      return {}
    }
  }
  return $drivers
}

# -----------------------------------------------------------------------------
# Scan flops and their clock trees
# -----------------------------------------------------------------------------
array unset ::scan_clock_roots
set flops {}
set trees [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[register_name $inst] in $::env(SCAN_KEEP_REGISTERS)} {
    utl::error FLW 842 "Synchronizer stage [$inst getName] is a scan flop."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 843 "Scan flop [$inst getName] has no clock."
  }
  set roots [clock_roots $clock_net]
  if {[llength $roots] != 1} {
    utl::error FLW 844 "Scan flop [$inst getName] traces to clock ports {$roots}, not one of $::env(SCAN_CLOCK_PORTS)."
  }
  dict set tree_of $inst [lindex $roots 0]
  dict lappend trees [lindex $roots 0] $inst
  lappend flops $inst
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 845 "[llength $flops] scan flops for $chain_count chains."
}

# -----------------------------------------------------------------------------
# Snake order
# -----------------------------------------------------------------------------
# The snake runs in stripes at right angles to the edge that holds the scan
# ports, starting from the side nearer to them, one clock tree at a time.
set port_x 0.0
set port_y 0.0
foreach name [concat $in_ports $out_ports] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 846 "Scan port $name is missing."
  }
  lassign [centre $bterm] x y
  set port_x [expr {$port_x + $x / (2 * $chain_count)}]
  set port_y [expr {$port_y + $y / (2 * $chain_count)}]
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set edge_distance [dict create \
  south $port_y north [expr {$die_height - $port_y}] \
  west $port_x east [expr {$die_width - $port_x}]]
set port_edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]

# Along: the stripe advance; across: the walk inside a stripe
if {$port_edge in {north south}} {
  set along 0
  set sweep [expr {$port_x < $die_width / 2 ? 1 : -1}]
} else {
  set along 1
  set sweep [expr {$port_y < $die_height / 2 ? 1 : -1}]
}

# Flops of one tree in snake order. The stripe pitch of about sqrt(3 A / n)
# keeps the sum of hops within and between stripes near its minimum.
proc snake_order {members along sweep} {
  set across [expr {1 - $along}]
  set low {1e30 1e30}
  set high {-1e30 -1e30}
  set points {}
  foreach inst $members {
    set point [centre $inst]
    foreach axis {0 1} {
      lset low $axis [expr {min([lindex $low $axis], [lindex $point $axis])}]
      lset high $axis [expr {max([lindex $high $axis], [lindex $point $axis])}]
    }
    lappend points $inst $point
  }
  set area [expr {max(1.0, ([lindex $high 0] - [lindex $low 0]) * ([lindex $high 1] - [lindex $low 1]))}]
  set pitch [expr {max(1.0, sqrt(3.0 * $area / [llength $members]))}]
  set start [expr {$sweep > 0 ? [lindex $low $along] : [lindex $high $along]}]

  set keys {}
  foreach {inst point} $points {
    set stripe [expr {int(abs([lindex $point $along] - $start) / $pitch)}]
    set position [lindex $point $across]
    lappend keys [list $inst $stripe [expr {$stripe % 2 ? -$position : $position}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keys]] {lindex $entry 0}]
}

# The scan ports are timed against the port tree in the functional
# constraints, so every chain starts and ends on that tree. A chain that ended
# on another tree would give the flow a false path across asynchronous clocks.
set port_tree $::env(SCAN_PORT_CLOCK)
if {![dict exists $trees $port_tree] || [llength [dict get $trees $port_tree]] < 2 * $chain_count} {
  utl::error FLW 856 "The port tree $port_tree has too few scan flops to start and end $chain_count chains."
}
set port_order [snake_order [dict get $trees $port_tree] $along $sweep]

# Other trees by their mean position along the sweep
set tree_order {}
dict for {tree members} $trees {
  if {$tree eq $port_tree} {
    continue
  }
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [centre $inst] $along]}]
  }
  lappend tree_order [list $tree [expr {$sweep * $sum / [llength $members]}]]
}
set inner_order {}
foreach entry [lsort -real -index 1 $tree_order] {
  lappend inner_order {*}[snake_order [dict get $trees [lindex $entry 0]] $along $sweep]
}

# -----------------------------------------------------------------------------
# Chains of balanced length
# -----------------------------------------------------------------------------
# Each chain takes one flop of the port tree, as many flops of the other trees
# as fit inside it, and the rest of its length from the port tree, so a level
# crosses each pair of neighbouring trees once.
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set port_buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 856 "No cell $::env(SCAN_PORT_BUFFER) for the scan output buffers."
}
if {$lockup_master eq "NULL"} {
  utl::error FLW 847 "Lockup cell $::env(SCAN_LOCKUP_CELL) is missing."
}
set base [expr {[llength $flops] / $chain_count}]
set extra [expr {[llength $flops] % $chain_count}]
set port_next 0
set inner_next 0
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$base + ($index < $extra)}]
  set inner [expr {max(0, min($length - 2, [llength $inner_order] - $inner_next))}]
  set port_end [expr {$port_next + $length - $inner}]
  set members [concat [lrange $port_order $port_next $port_next] \
    [lrange $inner_order $inner_next [expr {$inner_next + $inner - 1}]] \
    [lrange $port_order [expr {$port_next + 1}] [expr {$port_end - 1}]]]
  set port_next $port_end
  set inner_next [expr {$inner_next + $inner}]

  # Enter at the end nearer to the chain's scan input
  set in_port [lindex $in_ports $index]
  lassign [centre [$block findBTerm $in_port]] x y
  lassign [centre [lindex $members 0]] x0 y0
  lassign [centre [lindex $members end]] x1 y1
  if {hypot($x1 - $x, $y1 - $y) < hypot($x0 - $x, $y0 - $y)} {
    set members [lreverse $members]
  }
  lappend chains [list $in_port [lindex $out_ports $index] $members]
}
if {$inner_next != [llength $inner_order] || $port_next != [llength $port_order]} {
  utl::error FLW 857 "Chains hold $port_next of [llength $port_order] port-tree flops and\
    $inner_next of [llength $inner_order] others."
}

# -----------------------------------------------------------------------------
# Scan outputs still tied
# -----------------------------------------------------------------------------
# Checked before any change, so that a second run on a stitched database
# stops with the database as it was.
set port_ties [dict create]
foreach out_port $out_ports {
  set tied [[$block findBTerm $out_port] getNet]
  set drivers {}
  if {$tied ne "NULL"} {
    set drivers [constant_drivers $tied]
    set driven [lsearch -exact [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]
    if {$drivers eq {} && $driven >= 0} {
      utl::error FLW 848 "$out_port is not tied to a constant, so it cannot take a chain."
    }
  }
  dict set port_ties $out_port $drivers
}

# -----------------------------------------------------------------------------
# Stitching and lockup latches
# -----------------------------------------------------------------------------
# A latch that is open while its clock is low holds the launching flop's bit
# through the high phase, so the capturing tree may be late by up to half a
# shift period.
set report_lines {}
set constant_cells {}
foreach chain $chains {
  lassign $chain in_port out_port members
  regexp {\[([0-9]+)\]} $in_port -> chain_name
  set in_bterm [$block findBTerm $in_port]
  set source [$in_bterm getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_port]
    $in_bterm connect $source
  }

  set previous {}
  set lockups 0
  set crossed [list [dict get $tree_of [lindex $members 0]]]
  foreach inst $members {
    set tree [dict get $tree_of $inst]
    if {$previous ne {} && $tree ne [dict get $tree_of $previous]} {
      set name "scan_lockup_${chain_name}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      if {$latch eq "NULL"} {
        utl::error FLW 855 "Lockup latch $name exists already."
      }
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      lappend crossed $tree
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [output_net $inst QN]
    set previous $inst
  }

  # The port leaves its constant net for the chain's last output
  set out_bterm [$block findBTerm $out_port]
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    $out_bterm disconnect
    lappend constant_cells {*}[dict get $port_ties $out_port]
    if {[$tied getName] eq $out_port} {
      $tied rename "scan_out_${chain_name}_tie"
    }
  }
  # A buffer of its own keeps the port off the functional net of the last flop
  set port_net [odb::dbNet_create $block "scan_out_${chain_name}"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_${chain_name}_port"]
  }
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_${chain_name}"]
  [$port_buffer findITerm A] connect $source
  [$port_buffer findITerm Y] connect $port_net
  $port_buffer setLocation {*}[$previous getLocation]
  $port_buffer setPlacementStatus PLACED
  $out_bterm connect $port_net
  lappend report_lines [list $chain_name $in_port $out_port [llength $members] $lockups \
    [llength $members] [join $crossed ,]]
}

# -----------------------------------------------------------------------------
# Constant drivers left without loads
# -----------------------------------------------------------------------------
# A buffer frees the tie cell behind it, so the sweep repeats until it
# removes nothing.
set removed 0
set candidates {}
foreach driver $constant_cells {
  if {$driver ni $candidates} {
    lappend candidates $driver
  }
}
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach driver $candidates {
    set outputs [lmap iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      lappend kept $driver
      continue
    }
    odb::dbInst_destroy $driver
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
  set candidates $kept
}

# -----------------------------------------------------------------------------
# Check by walking each chain from its port
# -----------------------------------------------------------------------------
set visited [dict create]
foreach line $report_lines {
  lassign $line chain_name in_port out_port length lockups
  set out_bterm [$block findBTerm $out_port]
  set net [[$block findBTerm $in_port] getNet]
  set flop_count 0
  set latch_count 0
  while {1} {
    set next [lmap iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set load [[$iterm getInst] getName]
      if {!($pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $load]))} continue
      set iterm
    }]
    if {$next eq {}} {
      set port_buffer [$block findInst "scan_out_buffer_${chain_name}"]
      if {$port_buffer ne "NULL" && [[$port_buffer findITerm A] getNet] eq $net} {
        set net [[$port_buffer findITerm Y] getNet]
      }
    }
    set at_port [expr {[lsearch -exact [$net getBTerms] $out_bterm] >= 0}]
    if {$at_port && $next eq {}} {
      break
    }
    if {[llength $next] != 1 || $at_port} {
      utl::error FLW 849 "Chain $chain_name branches or stops on net [$net getName] before $out_port."
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $visited $inst]} {
      utl::error FLW 850 "Chain $chain_name meets [$inst getName] a second time."
    }
    dict set visited $inst $chain_name
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latch_count
      set net [$inst findITerm Q]
    } else {
      incr flop_count
      set net [$inst findITerm QN]
    }
    set net [$net getNet]
    if {$net eq "NULL"} {
      utl::error FLW 851 "Chain $chain_name stops at the open output of [$inst getName]."
    }
  }
  if {$flop_count != $length || $latch_count != $lockups} {
    utl::error FLW 852 "Chain $chain_name walks $flop_count flops and $latch_count latches, not $length and $lockups."
  }
}
set unstitched [lmap inst $flops {
  if {[dict exists $visited $inst]} continue
  $inst getName
}]
if {$unstitched ne {}} {
  utl::error FLW 853 "[llength $unstitched] scan flops are left out of the chains: [lrange $unstitched 0 4]"
}

global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-13s %-14s %7s %8s %11s  %s" \
  chain scan_in scan_out length lockups inversions clock_trees]
foreach line $report_lines {
  puts $report [format "%-6s %-13s %-14s %7d %8d %11d  %s" {*}$line]
}
close $report

utl::info FLW 854 "Scan stitch: [llength $flops] flops in $chain_count chains, [dict size $trees] clock trees,\
  $removed constant drivers removed, report $::env(SCAN_REPORT)."
