# =============================================================================
# clock_tree.tcl : insertion delay and skew on the extracted layout
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)

set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-32s %s" $name $detail]
  } else {
    puts [format "FAIL  %-32s %s" $name $detail]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $::env(TIMING_SPEF)
set copies $::env(PARTITION_COPIES)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# Ties hold constants, and a driver without a net or loads times nothing, so
# none needs parasitics. Any other driver without them means a SPEF that does not
# fit the netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$net ne "" && [llength $loads] > 0} {
    lappend missing $name
  }
}
check parasitics [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets of the SDC count from the built tree. The OCV derates are
# then removed, so that insertion and skew are the tree's own at the corner
# of the run. The path checks carry the derates.
set clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# -----------------------------------------------------------------------------
# Arrivals at the flops
# -----------------------------------------------------------------------------
# Every edge-triggered register counts, the SRAM macros not. A flop's arrival
# is the late one of the rising clock edge at its clock pin, in whichever sense
# the tree delivers it.
proc rising_edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set pattern "\\([get_name $clock] \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)"
  set latest ""
  if {[regexp $pattern $text -> rise fall]} {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value] && ($latest eq "" || $value > $latest)} {
        set latest $value
      }
    }
  }
  return $latest
}

set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set judged $::env(JUDGED_CLOCKS)

puts [format "\n%-10s %-16s %7s %9s %9s %9s  %s" clock group flops earliest latest skew "latest flop"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered]]
  if {$falling > 0} {
    check "${name}_falling_edge" 0 "$falling flops on the falling edge, which this script does not measure"
  }

  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      continue
    }
    set arrival [rising_edge_arrival $clock $pin]
    if {$arrival eq ""} {
      check "${name}_arrival" 0 "no rising arrival at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  if {[dict size $arrivals] == 0} {
    check "${name}_flops" 0 "no flops on $name"
    continue
  }

  # Whole block, then each partition copy
  set groups [list block $arrivals]
  foreach copy $copies {
    lappend groups $copy [dict filter $arrivals key $copy/*]
  }
  foreach {group members} $groups {
    if {[dict size $members] == 0} {
      continue
    }
    set sorted [lsort -real -stride 2 -index 1 $members]
    lassign [lrange $sorted 0 1] early_pin early
    lassign [lrange $sorted end-1 end] late_pin late
    set skew [expr {$late - $early}]
    puts [format "%-10s %-16s %7d %9.1f %9.1f %9.1f  %s" \
      $name $group [dict size $members] $early $late $skew $late_pin]
    dict set skews $name $group [list $skew $early_pin $late_pin]
    if {$group eq "block"} {
      dict set insertions $name [list $late $late_pin]
    }
  }
}
puts ""

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# Only the judged clocks are held to the limits. The others are reported above.
foreach name $judged {
  if {![info exists insertions] || ![dict exists $insertions $name]} {
    check "${name}_insertion" 0 "no flops measured on $name"
    continue
  }
  lassign [dict get $insertions $name] late late_pin
  check "${name}_insertion" [expr {$late <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %s ps" $late $late_pin $insertion_limit]

  lassign [dict get $skews $name block] skew early_pin late_pin
  check "${name}_skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps from %s to %s, limit %s ps" $skew $early_pin $late_pin $skew_limit]

  # A clock that reaches no partition (clk_fab) has no skew within one. One
  # that reaches some copies must reach all of them.
  set reached [llength [lmap copy $copies {expr {[dict exists $skews $name $copy] ? $copy : [continue]}}]]
  foreach copy $copies {
    if {![dict exists $skews $name $copy]} {
      check "${name}_skew_$copy" [expr {$reached == 0}] "no flops of $name in $copy"
      continue
    }
    lassign [dict get $skews $name $copy] skew early_pin late_pin
    check "${name}_skew_$copy" [expr {$skew <= $::env(PARTITION_SKEW_LIMIT)}] \
      [format "%.1f ps from %s to %s, limit %s ps" $skew $early_pin $late_pin $::env(PARTITION_SKEW_LIMIT)]
  }
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
