#!/usr/bin/env tclsh
# =============================================================================
# hold_drift_compare.tcl : hold slack of one source against another
# =============================================================================

# Usage: hold_drift_compare.tcl ?-exclude PATTERN? REFERENCE OTHER REPAIRED_NS [COPY ...]
# With COPY names, OTHER is a flat run and each copy's endpoints are compared
# with the partition's own. The drift is OTHER - REFERENCE, so a negative
# figure is an endpoint that OTHER reads worse. The near set holds the
# endpoints that either source reads under REPAIRED_NS.
set exclude ""
if {[lindex $argv 0] eq "-exclude"} {
  set exclude [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv reference_file other_file repaired
set copies [lrange $argv 3 end]
if {$repaired eq ""} {
  puts stderr "usage: hold_drift_compare.tcl REFERENCE OTHER REPAIRED_NS \[COPY ...\]"
  exit 2
}

proc read_slacks {file_name} {
  set input [open $file_name]
  set slacks [dict create]
  set line_number 0
  foreach line [split [read $input] "\n"] {
    incr line_number
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "$file_name:$line_number: unreadable line '$line'"
    }
    dict set slacks [lindex $fields 0] [lindex $fields 1]
  }
  close $input
  if {[dict size $slacks] == 0} {
    error "$file_name: no endpoints"
  }
  return $slacks
}

proc percentile {sorted fraction} {
  set index [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc summary {label drifts} {
  if {[llength $drifts] == 0} {
    error "$label: no common endpoints"
  }
  set sorted [lsort -real $drifts]
  set total 0.0
  foreach drift $sorted {
    set total [expr {$total + $drift}]
  }
  puts [format "%-28s %7d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $label [llength $sorted] \
    [expr {1000 * [lindex $sorted 0]}] [expr {1000 * [percentile $sorted 0.01]}] \
    [expr {1000 * [percentile $sorted 0.05]}] [expr {1000 * [percentile $sorted 0.5]}] \
    [expr {1000 * $total / [llength $sorted]}] [expr {1000 * [lindex $sorted end]}]]
}

set reference [read_slacks $reference_file]
set other [read_slacks $other_file]

if {[llength $copies] == 0} {
  set copies [list ""]
}

# -----------------------------------------------------------------------------
# Drift on common endpoints
# -----------------------------------------------------------------------------
puts [format "%-28s %7s %9s %9s %9s %9s %9s %9s" endpoints count "min ps" "1% ps" "5% ps" "median" "mean" "max ps"]
foreach copy $copies {
  set all {}
  set near {}
  set missing 0
  dict for {pin slack} $reference {
    if {$exclude ne "" && [string match $exclude $pin]} {
      continue
    }
    set name [expr {$copy eq "" ? $pin : "$copy/$pin"}]
    if {![dict exists $other $name]} {
      incr missing
      continue
    }
    set drift [expr {[dict get $other $name] - $slack}]
    lappend all $drift
    if {$slack < $repaired || [dict get $other $name] < $repaired} {
      lappend near $drift
    }
  }
  set prefix [expr {$copy eq "" ? "" : "$copy "}]
  summary "${prefix}all" $all
  summary "${prefix}either below [expr {1000 * $repaired}] ps" $near
  puts "${prefix}reference endpoints outside the other's window: $missing"
}
