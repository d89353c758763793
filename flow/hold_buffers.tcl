# =============================================================================
# hold_buffers.tcl : hold-buffer area against standard-cell area
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# -----------------------------------------------------------------------------
# Standard cells and hold buffers
# -----------------------------------------------------------------------------
# Every placed instance of a CORE master counts, except CORE SPACER (fillers
# and decaps) and CORE WELLTAP (taps). Macros and partitions are BLOCK masters
# and stay out. Hold repair names its buffers hold<N>, at the end of any
# hierarchical name, and a later resize keeps the name.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || ![$master isCore]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

if {$cell_count == 0} {
  puts "FAIL  hold_buffer_area        no placed standard cells in $::env(DEF_FILE)"
  exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set limit $::env(HOLD_AREA_LIMIT)
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "%-24s %8s %14s" "" cells "area (um2)"]
puts [format "%-24s %8d %14.2f" "standard cells" $cell_count $cell_area]
puts [format "%-24s %8d %14.2f" "hold buffers" $hold_count $hold_area]
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "  %-22s %8d" $master [dict get $hold_masters $master]]
}
puts ""

set detail [format "%.2f %% of standard-cell area, limit under %s %%" $share $limit]
if {$share < $limit} {
  puts "PASS  hold_buffer_area        $detail"
} else {
  puts "FAIL  hold_buffer_area        $detail"
  exit 1
}
