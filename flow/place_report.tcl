# =============================================================================
# place_report.tcl : placed design report and DEF
# =============================================================================

# Worst and total slack of a check in one scene, in ps
proc slack_summary {delay scene {group {}}} {
  set options [list -path_delay $delay -scenes $scene -sort_by_slack \
    -endpoint_path_count 1 -group_path_count 1000000 -slack_max 1e30]
  if {$group ne {}} {
    lappend options -path_group $group
  }
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq {}} {
    return [list - - 0]
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(LEVEL_DIR)/place/placed.rpt w]

# Timing
puts $report "== timing"
puts $report [format "%-6s %-6s %-10s %10s %12s %8s" scene check group wns_ps tns_ps failing]
foreach {scene delay group} {
  slow max {}  slow max clk_core  slow min {}  fast min {}
} {
  set label [expr {$group eq {} ? "all" : $group}]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $report [format "%-6s %-6s %-10s %10s %12s %8s" $scene $check $label \
    {*}[slack_summary $delay $scene $group]]
}

# Area and cell count
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr physical
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report "== area"
puts $report [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %12d" cells $cells]
puts $report [format "%-22s %12.1f" slvt_cells_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "%-22s %12d" taps_and_endcaps $physical]
puts $report [format "%-22s %12d" macros $macros]

puts $report "== utilization"
puts $report [format "%-22s %12.1f" core_area_um2 $core_area]
puts $report [format "%-22s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Global placement overflow, from that step's log
set overflow -
set log_file $::env(LOG_DIR)/3_3_place_gp.log
if {[file exists $log_file]} {
  set log [open $log_file]
  foreach line [split [read $log] "\n"] {
    if {[regexp -nocase {overflow:?\s+([0-9.]+)} $line -> value]} {
      set overflow $value
    }
  }
  close $log
}
puts $report "== placement"
puts $report [format "%-22s %12s" global_overflow $overflow]

# Flops by cell
set flops [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr flops $name
  }
}
puts $report "== scan"
dict for {name count} $flops {
  puts $report [format "%-28s %8d" $name $count]
}
close $report

write_def $::env(LEVEL_DIR)/place/placed.def.tmp
