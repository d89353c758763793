# =============================================================================
# flat_timing.tcl : setup and hold across the hierarchy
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
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $::env(TIMING_SPEF)
foreach copy $::env(PARTITION_COPIES) {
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
# The port budgets of the SDC count from the mean arrival of the built tree.
set clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The partitions' own crossings (their FIFO pointers) are bounded in the
# partition's constraints, by clock. Flat, every copy runs on the top's clocks
# of the same names, so those bounds are read here too.
set crossings 0
if {$::env(PARTITION_SDC) ne ""} {
  set partition_sdc [open $::env(PARTITION_SDC)]
  foreach line [split [read $partition_sdc] "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks [^]]+\] -to \[get_clocks [^]]+\]\s*$} $line]} {
      eval $line
      incr crossings
    }
  }
  close $partition_sdc
}
check partition_crossings [expr {$crossings > 0 || $::env(TIMING_MODE) ne "func"}] \
  "$crossings crossing bounds read from the partition's constraints"

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
puts "\nFlat timing of $::env(DESIGN_NAME), mode $mode, corner $corner\n"

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# A miss named in TIMING_KNOWN_MISSES (as setup/func/ss) is reported and does
# not fail, because the project lists it as pending with its figure.
set known $::env(TIMING_KNOWN_MISSES)
foreach {check side} {setup max hold min} {
  set figure $check/$mode/$corner
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  set detail [format "worst %.1f ps, total %.1f ps" $slack $total]
  if {$slack < 0 && $figure in $known} {
    puts [format "KNOWN %-24s %s, listed as pending" $figure $detail]
  } else {
    check $figure [expr {$slack >= 0}] $detail
  }
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
