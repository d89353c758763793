#!/usr/bin/env tclsh
# =============================================================================
# register_activity.tcl : flop output activity by unit in the workload
# =============================================================================

# Usage: register_activity.tcl ACTIVITY_TCL
# ACTIVITY_TCL is the sign-off run's activity file, which sets
# ::so::activity(NET) to {toggles per second, duty}. A flop's output toggles
# are counted per clk_core cycle, so a register of a link clock reads four
# times lower than in its own cycles.
if {[llength $argv] != 1} {
  puts stderr "usage: register_activity.tcl ACTIVITY_TCL"
  exit 2
}

# Only the file's assignments are read. Its closing loop, which hands the
# figures to a timer, is left out.
namespace eval ::so {}
if {[catch {open [lindex $argv 0]} input]} {
  puts "FAIL  register activity: $input"
  exit 1
}
while {[gets $input line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $input
if {![info exists ::so::activity(clk_core)]} {
  puts "FAIL  register activity: no activity of clk_core"
  exit 1
}
set cycles_per_second [expr {[lindex $::so::activity(clk_core) 0] / 2.0}]

# Flop outputs by unit
set units [dict create]
foreach net [array names ::so::activity] {
  if {![regexp {^(.*\$_[A-Z0-9_]+_)\.QN?$} $net -> flop]} {
    continue
  }
  set unit [lindex [split $flop "./"] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit "(level)"
  }
  set rate [expr {[lindex $::so::activity($net) 0] / $cycles_per_second}]
  dict update units $unit counts {
    if {![info exists counts]} {
      set counts {0 0 0 0.0}
    }
    lassign $counts flops under_five under_one total
    incr flops
    if {$rate < 0.05} {
      incr under_five
    }
    if {$rate < 0.01} {
      incr under_one
    }
    set counts [list $flops $under_five $under_one [expr {$total + $rate}]]
  }
}
if {[dict size $units] == 0} {
  puts "FAIL  register activity: no flop outputs in the activity file"
  exit 1
}

# Table, largest unit first
puts [format "%-24s %7s %9s %9s %12s" unit flops "under 5%" "under 1%" "mean toggles"]
set sums {0 0 0 0.0}
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::units $b] 0] - [lindex [dict get $::units $a] 0]}}}} [dict keys $units]] {
  lassign [dict get $units $unit] flops under_five under_one total
  puts [format "%-24s %7d %9d %9d %12.4f" $unit $flops $under_five $under_one [expr {$total / $flops}]]
  lassign $sums all_flops all_five all_one all_total
  set sums [list [expr {$all_flops + $flops}] [expr {$all_five + $under_five}] \
    [expr {$all_one + $under_one}] [expr {$all_total + $total}]]
}
lassign $sums flops under_five under_one total
puts [format "%-24s %7d %9d %9d %12.4f" total $flops $under_five $under_one [expr {$total / $flops}]]
puts "Columns: flops whose output toggles in under 5% and under 1% of the clk_core cycles, and the mean toggles per cycle."
