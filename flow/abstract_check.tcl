#!/usr/bin/env tclsh
# =============================================================================
# abstract_check.tcl : LEF abstract against a committed release list
# =============================================================================

source [file join [file dirname [info script]] abstract_list.tcl]

set shown_limit 10

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh $argv0 LEF LIST"
  exit 2
}
lassign $argv lef_file list_file

# -----------------------------------------------------------------------------
# Committed list
# -----------------------------------------------------------------------------
if {[catch {open $list_file} input]} {
  fail "cannot read the committed list: $input"
}
set released {}
set release [file tail $list_file]
foreach line [split [read $input] "\n"] {
  if {[string index $line 0] eq "#"} {
    regexp {of (release \S+)} $line -> release
  } elseif {[string trim $line] ne ""} {
    lappend released $line
  }
}
close $input
if {[llength $released] == 0} {
  fail "$list_file lists nothing"
}

# -----------------------------------------------------------------------------
# New list
# -----------------------------------------------------------------------------
if {![file readable $lef_file]} {
  fail "cannot read $lef_file"
}
if {[catch {abstract_list $lef_file} current]} {
  fail "cannot list $lef_file: $current"
}
set macro [lindex [lindex $current 0] 1]

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------
# Pin (as "pin NAME") or outline item that a list line belongs to
proc key {line} {
  set words [split $line]
  return [expr {[lindex $words 0] in {pin shape} ? "pin [lindex $words 1]" : [lindex $words 0]}]
}

# Lines on one side only, grouped by pin or outline item. Lines are counted,
# so that a shape given twice on one side only is not lost.
proc one_side {lines others} {
  set count [dict create]
  foreach line $others {
    dict incr count $line
  }
  set result [dict create]
  foreach line $lines {
    if {[dict exists $count $line] && [dict get $count $line] > 0} {
      dict incr count $line -1
      continue
    }
    dict lappend result [key $line] $line
  }
  return $result
}

set missing [one_side $released $current]
set added   [one_side $current $released]

proc item {line} {
  set words [split $line]
  if {[lindex $words 0] in {pin shape}} {
    return [lrange $words 2 end]
  }
  return [lrange $words 1 end]
}

set keys {}
foreach line [concat $released $current] {
  set key [key $line]
  if {([dict exists $missing $key] || [dict exists $added $key]) && $key ni $keys} {
    lappend keys $key
  }
}

set messages {}
foreach key $keys {
  set was [expr {[dict exists $missing $key] ? [dict get $missing $key] : {}}]
  set now [expr {[dict exists $added $key] ? [dict get $added $key] : {}}]
  set pin_was [lsearch -inline $was "pin *"]
  set pin_now [lsearch -inline $now "pin *"]

  # Whole pin gone or new
  if {$pin_was ne "" && $pin_now eq ""} {
    lappend messages "$key: missing"
    continue
  }
  if {$pin_now ne "" && $pin_was eq ""} {
    lappend messages "$key: added"
    continue
  }

  # Pin direction and use, outline items
  if {$pin_was ne ""} {
    lappend messages "$key: direction and use [item $pin_was] -> [item $pin_now]"
  }
  set was [lsearch -all -inline -not $was "pin *"]
  set now [lsearch -all -inline -not $now "pin *"]
  set kind [expr {[string match "pin *" $key] ? "shape " : ""}]
  for {set index 0} {$index < max([llength $was], [llength $now])} {incr index} {
    set before [lindex $was $index]
    set after  [lindex $now $index]
    if {$before eq ""} {
      lappend messages "$key: ${kind}added [item $after]"
    } elseif {$after eq ""} {
      lappend messages "$key: ${kind}missing [item $before]"
    } else {
      lappend messages "$key: ${kind}[item $before] -> [item $after]"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set pin_count   [llength [lsearch -all $current "pin *"]]
set shape_count [llength [lsearch -all $current "shape *"]]
if {[llength $messages] == 0} {
  puts "PASS $macro abstract as in $release: $pin_count pins, $shape_count pin shapes ($lef_file)"
  exit 0
}
set count [llength $messages]
puts "FAIL $macro abstract differs from $release in $count [expr {$count == 1 ? "item" : "items"}] ($lef_file)"
foreach message [lrange $messages 0 [expr {$shown_limit - 1}]] {
  puts "  $message"
}
if {[llength $messages] > $shown_limit} {
  puts "  ... [expr {[llength $messages] - $shown_limit}] more"
}
exit 1
