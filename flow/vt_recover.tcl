# =============================================================================
# vt_recover.tcl : threshold swaps for leakage on the routed layout
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Extraction reaches the timer through a SPEF. A swap between flavours keeps
# the footprint and the pins, so the wires and this extraction stay valid.
set spef_file [file rootname $::env(ODB_FILE)]_vt.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

set margin $::env(VT_SETUP_MARGIN)

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
# Cells on a clock net, the clock gates, the clock mux and fixed cells keep
# their flavour, so that insertion and skew stay as built.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc on_clock {inst} {
  if {[$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]
      || [dict exists $::kept_cells [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells between a register and a port of VT_KEEP_PORTS keep their flavour.
# Those ports' budgets count from the clock's mean arrival, and flat timing
# takes that arrival from a register inside a partition, up to about 32 ps
# earlier than this level's own timing does.
set kept_cells [dict create]
if {[info exists ::env(VT_KEEP_PORTS)] && $::env(VT_KEEP_PORTS) ne ""} {
  set keep_inputs [get_ports -quiet $::env(VT_KEEP_PORTS) -filter "direction == input"]
  set keep_outputs [get_ports -quiet $::env(VT_KEEP_PORTS) -filter "direction == output"]
  set cone {}
  if {[llength $keep_inputs] > 0} {
    set cone [concat $cone [get_fanout -from $keep_inputs -only_cells]]
  }
  if {[llength $keep_outputs] > 0} {
    set cone [concat $cone [get_fanin -to $keep_outputs -only_cells]]
  }
  foreach cell $cone {
    if {[get_full_name $cell] ne ""} {
      dict set kept_cells [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  puts "Cells kept for the ports' budgets: [dict size $kept_cells]"
}

# Worst setup slack of the nets that the cell loads. A swapped cell loads its
# driver differently, so a path that only passes its driver can fail too.
proc input_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One round from flavour FROM to flavour TO. Every candidate whose worst
# setup slack is over the margin is swapped at once. Swapped cells that then
# sit on or load a path under the margin go back, until none is left there;
# the round is run again on what the first left, since a path that went back
# whole may take part of its cells. A path already under the margin before
# the swaps holds its slack.
proc swap_round {from to} {
  global db margin
  set floor [expr {min($margin, [worst_slack -max])}]
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp "^(.*_ASAP7_75t_)${from}\$" $name -> stem] || [on_clock $inst]} {
      continue
    }
    set target [$db findMaster ${stem}${to}]
    if {$target eq "NULL" || [output_slack $inst] < $margin} {
      continue
    }
    lappend swapped [list $inst [$inst getMaster]]
    if {![dict exists $::original [$inst getName]]} {
      dict set ::original [$inst getName] [$inst getMaster]
    }
    $inst swapMaster $target
  }
  set tried [llength $swapped]

  # A miss that no swapped cell shows at the margin (a changed slew or load
  # further on) widens the band of cells that go back, 5 ps at a time. Past
  # 50 ps the whole round goes back. The worst path may differ from its
  # slack before the round by rounding alone, so 0.01 ps counts as equal.
  set band 0
  while {[llength $swapped] > 0} {
    set kept {}
    set restored 0
    set limit [expr {$margin + $band}]
    foreach entry $swapped {
      lassign $entry inst master
      if {$band > 50 || [output_slack $inst] < $limit || [input_slack $inst] < $limit} {
        $inst swapMaster $master
        incr restored
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    set worst [worst_slack -max]
    puts [format "  band %d ps: %d put back, %d kept, worst setup %.2f" $band $restored [llength $swapped] $worst]
    if {$restored == 0} {
      if {$worst >= $floor - 0.01} {
        break
      }
      incr band 5
    }
  }
  puts "Round $from to $to: $tried tried, [llength $swapped] kept"
  return [llength $swapped]
}

# Hold slack of every endpoint under LIMIT
proc hold_ends {limit} {
  return [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max $limit]
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
set hold_margin $::env(VT_HOLD_MARGIN)
set original [dict create]
puts "Flavours before: [flavour_counts]"
puts [format "Worst setup before: %.2f" [worst_slack -max]]
puts [format "Worst hold before: %.2f" [worst_slack -min]]
set hold_before [dict create]
foreach end [hold_ends [expr {$hold_margin + 10}]] {
  dict set hold_before [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

foreach pass $::env(VT_PASSES) {
  lassign [split $pass :] from to
  for {set round 0} {$round < $::env(VT_ROUNDS)} {incr round} {
    if {[swap_round $from $to] == 0} {
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Hold guard
# -----------------------------------------------------------------------------
# A flop swapped to a higher threshold needs more hold time, and a swapped
# load changes the delay of the net that it loads. An endpoint whose hold
# slack ends under the level's hold margin, and under its own slack before
# the swaps, gets back the flavour of its own cell and of the swapped loads
# beside its path. The cells along the path stay swapped, since they only
# slow the path. The stage fails if such an endpoint is left.
for {set pass 1} {$pass <= 5} {incr pass} {
  set failing 0
  set restored 0
  foreach end [hold_ends $hold_margin] {
    set endpoint [get_property $end endpoint]
    set floor $hold_margin
    set name [get_full_name $endpoint]
    if {[dict exists $hold_before $name]} {
      set floor [expr {min($floor, [dict get $hold_before $name])}]
    }
    if {[get_property $end slack] >= $floor - 0.01} {
      continue
    }
    incr failing
    set path_cells [dict create]
    set nets {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {$pin eq $endpoint} {
        continue
      }
      dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
      if {[get_property $pin direction] eq "output"} {
        lappend nets [get_nets -of_objects $pin]
      }
    }
    set cells [list [get_cells -of_objects $endpoint]]
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![dict exists $path_cells [get_full_name $cell]]} {
          lappend cells $cell
        }
      }
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set key [$inst getName]
      if {[dict exists $original $key] && [$inst getMaster] ne [dict get $original $key]} {
        $inst swapMaster [dict get $original $key]
        incr restored
        puts "  put back for hold: $key at $name"
      }
    }
  }
  puts "Hold guard pass $pass: $failing endpoints under the margin, $restored cells put back"
  if {$failing == 0} {
    break
  }
  if {$restored == 0 || $pass == 5} {
    error "threshold swaps left $failing endpoints under the hold margin of $hold_margin ps"
  }
}

puts "Flavours after: [flavour_counts]"
puts [format "Worst setup after: %.2f" [worst_slack -max]]
puts [format "Worst hold after: %.2f" [worst_slack -min]]

# A weaker driver must not break a slew or load limit that held before
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "Slew violations $slew_before to $slew_after, capacitance $cap_before to $cap_after"
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "threshold swaps added slew or capacitance violations"
}

check_placement
write_db $::env(ODB_FILE)
