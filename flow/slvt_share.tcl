# =============================================================================
# slvt_share.tcl : share of SLVT cells among standard cells
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# -----------------------------------------------------------------------------
# Standard cells by threshold voltage
# -----------------------------------------------------------------------------
# Every placed instance of a CORE master counts, except CORE SPACER (fillers
# and decaps) and CORE WELLTAP (taps). Macros and partitions are BLOCK masters
# and stay out.
set flavours [dict create SL SLVT L LVT R RVT]
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set areas [dict create SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0]

set cell_count 0
set cell_area 0.0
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
  set flavour other
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] && [dict exists $flavours $suffix]} {
    set flavour [dict get $flavours $suffix]
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}

if {$cell_count == 0} {
  puts "FAIL  slvt_share              no placed standard cells in $::env(DEF_FILE)"
  exit 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-16s %8s %8s %14s %8s" "" cells "share" "area (um2)" "share"]
foreach flavour {SLVT LVT RVT other} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  puts [format "%-16s %8d %7.2f%% %14.2f %7.2f%%" $flavour $count \
    [expr {100.0 * $count / $cell_count}] $area [expr {100.0 * $area / $cell_area}]]
}
puts [format "%-16s %8d %8s %14.2f" "standard cells" $cell_count "" $cell_area]
puts ""

set limit $::env(SLVT_SHARE_LIMIT)
set share [expr {100.0 * [dict get $counts SLVT] / $cell_count}]
set detail [format "%.2f %% of standard cells by count, limit %s %%" $share $limit]
if {$share <= $limit} {
  puts "PASS  slvt_share              $detail"
} else {
  puts "FAIL  slvt_share              $detail"
  exit 1
}
