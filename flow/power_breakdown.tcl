# =============================================================================
# power_breakdown.tcl : workload power by group, unit and flavour
# =============================================================================

set start [clock milliseconds]

proc fail {message} {
  puts "FAIL  power breakdown: $message"
  exit 1
}

proc elapsed {step} {
  puts [format "%-36s %7.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Flat figures table of a sign-off report
proc read_figures {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set figures [dict create]
  set inside 0
  set number 0
  foreach line $lines {
    incr number
    if {!$inside} {
      set inside [regexp {^\s*"figures": \{$} $line]
      continue
    }
    if {[regexp {^\s*\},?$} $line]} {
      return $figures
    }
    if {![regexp {^\s*"(\w+)": ([^,]+),?$} $line -> key value] || ![string is double -strict $value]} {
      fail "$path:$number: unparsed figure: [string trim $line]"
    }
    dict set figures $key $value
  }
  fail "$path: no figures table"
}

# Text table with aligned columns, the first left-aligned
proc table {title header rows} {
  set widths {}
  foreach row [concat [list $header] $rows] {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set text "$title\n"
  set ruler ""
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      append text "$ruler\n"
      continue
    }
    set line ""
    set column 0
    foreach cell $row width $widths {
      if {$column == 0} {
        append line [format "%-*s" $width $cell]
      } else {
        append line [format "  %*s" $width $cell]
      }
      incr column
    }
    set line [string trimright $line]
    if {$ruler eq ""} {
      set ruler [string repeat - [string length $line]]
    }
    append text "$line\n"
  }
  return "$text\n"
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

proc share {watts} {
  format "%.1f %%" [expr {100.0 * $watts / $::level_total}]
}

# -----------------------------------------------------------------------------
# Inputs of the sign-off run
# -----------------------------------------------------------------------------
set out $::env(SIGNOFF_OUT)
set report_file $::env(POWER_REPORT)
file delete -force $report_file

set netlist        $out/layout/final.v
set spef           $out/parasitics/TT.spef
set activity_file  $out/activity/activity.tcl
set ports_sdc      $out/power/ports.sdc
set power_script   $out/power/power.tcl
set clocks_log     $out/power/clocks.log
set signoff_report $out/report.json
foreach file [list $netlist $spef $activity_file $ports_sdc $power_script $clocks_log \
                $signoff_report $::env(POWER_LIMITS)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set macro_libs [lsort [glob -nocomplain $out/power/macro*.lib]]

set figures [read_figures $signoff_report]
foreach key {power_mw workload_ns internal_power_mw switching_power_mw leakage_power_mw
             clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
  if {![dict exists $figures $key]} {
    fail "$signoff_report has no $key"
  }
}

# The sign-off must have read exactly these libraries and the typical SPEF
set file [open $power_script]
set text [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> signoff_libs]
    || ![regexp {set ::so::spef "([^"]*)"} $text -> signoff_spef]} {
  fail "$power_script: no library list or SPEF"
}
set libs [concat $::env(POWER_LIBS) $macro_libs]
set ours [lsort [lmap lib $libs {file tail $lib}]]
set theirs [lsort [lmap lib $signoff_libs {file tail $lib}]]
if {$ours ne $theirs} {
  fail "libraries differ from the sign-off's: ours $ours, the sign-off's $theirs"
}
if {[file tail $signoff_spef] ne [file tail $spef]} {
  fail "the sign-off read [file tail $signoff_spef], this script $spef"
}

# Fixed macro figures of the specification
set fixed_mw [dict create]
set file [open $::env(POWER_LIMITS)]
set section ""
set number 0
while {[gets $file line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[+([^]]+)\]+$} $text -> section] || $section ne "power" || $text eq ""} {
    continue
  }
  if {![regexp {^macro_mw\.(\S+)\s*=\s*(\S+)$} $text -> macro value] || ![string is double -strict $value]} {
    fail "$::env(POWER_LIMITS):$number: unparsed line in \[power\]: $line"
  }
  dict set fixed_mw $macro $value
}
close $file

# Hardened blocks count with their own run's figure
set hardened [dict create]
foreach entry $::env(HARDENED_RUNS) {
  if {![regexp {^([^=]+)=(.+)$} $entry -> block path]} {
    fail "HARDENED_RUNS entry $entry is not BLOCK=REPORT"
  }
  if {![file readable $path]} {
    fail "missing $path, the run of $block"
  }
  set block_figures [read_figures $path]
  if {![dict exists $block_figures power_mw]} {
    fail "$path has no power_mw"
  }
  dict set hardened $block [dict get $block_figures power_mw]
  puts "$block counts with [format %.3f [dict get $block_figures power_mw]] mW from $path"
}

# Clock sources of the sign-off's mode
set clock_sources {}
set signoff_clock_cells {}
set file [open $clocks_log]
while {[gets $file line] >= 0} {
  if {[regexp {^CLOCK (\S+) } $line -> source]} {
    lappend clock_sources $source
  } elseif {[regexp {^GROUP clock (.+)$} $line -> name]} {
    dict set signoff_clock_cells $name 1
  }
}
close $file
if {[llength $clock_sources] == 0} {
  fail "$clocks_log names no clock"
}

# -----------------------------------------------------------------------------
# Design at TT
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set file [open $spef]
set divider ""
while {[gets $file line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER (\S+)} $line -> divider
}
close $file
if {$divider ne "/"} {
  fail "$spef has the divider '$divider', and names here are read with '/'"
}
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
elapsed "design read"

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------
# The file is a table of {density duty} by pin and port name, followed by a
# loop that applies it. The loop calls setters that the layout tool does not
# have, so the table is read here and applied with set_power_activity. Names
# are matched as that loop matches them.
set file [open $activity_file]
set number 0
set entries 0
set applier ""
while {[gets $file line] >= 0} {
  incr number
  if {$applier ne ""} {
    append applier "$line\n"
  } elseif {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
            && [string is double -strict $density] && [string is double -strict $duty]} {
    set activity([subst -nocommands -novariables $name]) [list $density $duty]
    incr entries
  } elseif {[string match "foreach *" $line]} {
    set applier "$line\n"
  } elseif {[string trim $line] ne ""} {
    fail "$activity_file:$number: unparsed line: [string range $line 0 120]"
  }
}
close $file
if {[string first {string map {\\ {} / .}} $applier] < 0} {
  fail "$activity_file: its names are not mapped as this script maps them"
}

# Densities are per second in the file, per ns here
set groups [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    dict lappend groups $activity($name) $pin
  }
}
dict for {value pins} $groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
elapsed "activity of $entries names"

# -----------------------------------------------------------------------------
# Cells, nets and power
# -----------------------------------------------------------------------------
set scene [sta::cmd_scene]
foreach inst [all_registers -cells -edge_triggered] {
  set register($inst) flop
}
foreach inst [all_registers -cells -level_sensitive] {
  set register($inst) latch
}

set instances [sta::network_leaf_instances]
set data_pins [dict create]
set pin_count 0
set unannotated {}
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    fail "[get_full_name $inst] ($cell) has no Liberty"
  }
  set inst_name($inst) [string map {\\ {}} [get_full_name $inst]]
  set cell_of($inst) $cell
  if {![info exists kind_of_cell($cell)]} {
    if {[get_property $inst is_macro] || [get_property $inst is_memory]
        || [dict exists $fixed_mw $cell] || [dict exists $hardened $cell]} {
      set kind_of_cell($cell) macro
    } elseif {[get_property $inst is_clock_gate]} {
      set kind_of_cell($cell) gate
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set kind_of_cell($cell) buffer
    } else {
      set kind_of_cell($cell) logic
    }
  }
  set kind($inst) $kind_of_cell($cell)
  if {[info exists register($inst)] && $kind($inst) in {logic buffer}} {
    set kind($inst) $register($inst)
  }
  set power($inst) [lrange [sta::instance_power $inst $scene] 0 2]

  set outputs($inst) {}
  set inputs($inst) {}
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {[$pin is_pwr_gnd] || $net eq "NULL"} {
      continue
    }
    incr pin_count
    set pin_activity [get_property $pin activity]
    if {[lindex $pin_activity 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
    set port_key "$cell/[$pin port_name]"
    if {![info exists clock_port($port_key)]} {
      set clock_port($port_key) [expr {[get_property $pin is_clock] || [get_property $pin is_register_clock]}]
    }
    if {[$pin is_driver]} {
      lappend outputs($inst) $net
      set driver($net) $inst
    }
    if {[$pin is_load]} {
      lappend inputs($inst) [list $net $pin]
      lappend loads($net) [list $inst $pin $clock_port($port_key)]
    }
    # Duty from the file, because the property rounds it
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {$kind($inst) in {flop latch macro} && !$clock_port($port_key) && [info exists activity($key)]} {
      dict lappend data_pins [lindex $activity($key) 1] $pin
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] of $pin_count pins have no workload activity: [lrange $unannotated 0 4]"
}
elapsed "power of [llength $instances] cells"

foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set port_name($net) [get_full_name $port]
  set port_direction($net) [get_property $port direction]
}

# -----------------------------------------------------------------------------
# Clock-pin power of registers and macros
# -----------------------------------------------------------------------------
# Liberty puts a register's clock power on its clock pin and the power of a
# data change on D, SE, SI and the outputs. A second evaluation gives every
# one of those pins zero density and its own duty, so that only the clock
# pin toggles and each state-dependent table sees the same state. The
# register's internal power is then its clock-pin part, and the difference
# to the first evaluation is its data part. Leakage must not move.
dict for {duty pins} $data_pins {
  set_power_activity -pins $pins -density 0 -duty $duty
}
foreach inst $instances {
  if {$kind($inst) ni {flop latch macro}} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clock_internal($inst) $internal
  set before [lindex $power($inst) 2]
  if {abs($leakage - $before) > 1e-6 * max(abs($before), 1e-12)} {
    fail "leakage of $inst_name($inst) moved from $before to $leakage W with data pins at rest"
  }
}
elapsed "clock-pin evaluation"

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Forward from each clock source through every cell that is not a register
# or macro, and through a clock gate from its clock pin only
set queue {}
foreach source $clock_sources {
  set object [get_ports -quiet $source]
  if {$object eq ""} {
    set object [get_pins -quiet $source]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    fail "clock source $source is not in the netlist"
  }
  lappend queue $net
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists seen($net)] || ![info exists loads($net)]} {
    continue
  }
  set seen($net) 1
  foreach load $loads($net) {
    lassign $load inst pin is_clock
    if {$kind($inst) in {flop latch macro} || ($kind($inst) eq "gate" && !$is_clock)} {
      continue
    }
    set clock_cell($inst) 1
    lappend queue {*}$outputs($inst)
  }
}

# A clock gate that no clock reaches is still clock network
foreach inst $instances {
  if {$kind($inst) eq "gate"} {
    set clock_cell($inst) 1
  }
}

# The sign-off's clock group, for comparison
set traced [dict create]
foreach inst [array names clock_cell] {
  dict set traced $inst_name($inst) 1
}
set only_here [llength [lmap name [dict keys $traced] {
  if {[dict exists $signoff_clock_cells $name]} continue
  set name
}]]
set only_signoff [llength [lmap name [dict keys $signoff_clock_cells] {
  if {[dict exists $traced $name]} continue
  set name
}]]
set clock_note "Clock cells: [dict size $traced] traced here, [dict size $signoff_clock_cells] in the sign-off's\n"
append clock_note "clock group, $only_here only here and $only_signoff only there."

# -----------------------------------------------------------------------------
# Port cells
# -----------------------------------------------------------------------------
# First cells of the data inputs and last cells before the outputs, when
# these are neither registers nor clock cells
foreach net [array names port_name] {
  if {$port_name($net) in $clock_sources} {
    continue
  }
  set candidates {}
  if {$port_direction($net) eq "input" && [info exists loads($net)]} {
    foreach load $loads($net) {
      lappend candidates [lindex $load 0]
    }
  } elseif {$port_direction($net) eq "output" && [info exists driver($net)]} {
    lappend candidates $driver($net)
  }
  foreach inst $candidates {
    if {$kind($inst) in {logic buffer} && ![info exists clock_cell($inst)]} {
      set port_cell($inst) 1
    }
  }
}

# -----------------------------------------------------------------------------
# Groups and sign-off figures
# -----------------------------------------------------------------------------
proc add {key watts} {
  if {![info exists ::sum($key)]} {
    set ::sum($key) 0.0
  }
  set ::sum($key) [expr {$::sum($key) + $watts}]
}

proc sum_of {key} {
  expr {[info exists ::sum($key)] ? $::sum($key) : 0.0}
}

proc add_cell {line internal switching leakage} {
  add "$line internal" $internal
  add "$line switching" $switching
  add "$line leakage" $leakage
  add "$line cells" 1
}

set macro_types {}
foreach inst $instances {
  lassign $power($inst) internal switching leakage
  add internal $internal
  add switching $switching
  add leakage $leakage
  set cell $cell_of($inst)
  switch $kind($inst) {
    flop - latch {
      set clock $clock_internal($inst)
      add_cell "$kind($inst) data" [expr {$internal - $clock}] $switching $leakage
      add "$kind($inst) clock internal" $clock
      add signoff_sequential [expr {$internal + $switching + $leakage}]
    }
    macro {
      set clock $clock_internal($inst)
      dict incr macro_types $cell
      add_cell "$cell rest" [expr {$internal - $clock}] $switching $leakage
      add "$cell clock internal" $clock
      add signoff_macro [expr {$internal + $switching + $leakage}]
    }
    default {
      if {[info exists clock_cell($inst)]} {
        add_cell "clock $kind($inst)" $internal $switching $leakage
        add signoff_clock [expr {$internal + $switching + $leakage}]
      } elseif {[info exists port_cell($inst)]} {
        add_cell "port cells" $internal $switching $leakage
        add signoff_combinational [expr {$internal + $switching + $leakage}]
      } else {
        add_cell "combinational $kind($inst)" $internal $switching $leakage
        add signoff_combinational [expr {$internal + $switching + $leakage}]
      }
    }
  }
}

# Fixed figures in W
set fixed_total 0.0
set hardened_total 0.0
dict for {cell count} $macro_types {
  if {[dict exists $hardened $cell]} {
    set fixed($cell) [expr {[dict get $hardened $cell] * 1e-3}]
    set hardened_total [expr {$hardened_total + $count * $fixed($cell)}]
  } elseif {[dict exists $fixed_mw $cell]} {
    set fixed($cell) [expr {[dict get $fixed_mw $cell] * 1e-3}]
    set fixed_total [expr {$fixed_total + $count * $fixed($cell)}]
  } else {
    set fixed($cell) 0.0
  }
}
add signoff_macro [expr {$fixed_total + $hardened_total}]

foreach key {internal switching leakage signoff_clock signoff_sequential signoff_combinational signoff_macro} {
  add $key 0.0
}
set level_total [expr {$sum(internal) + $sum(switching) + $sum(leakage) + $fixed_total + $hardened_total}]

# Each figure within 1% of the level's total
set signoff_total [expr {[dict get $figures power_mw] * 1e-3}]
set rows {}
set misses {}
foreach {figure ours} [list \
    power_mw               $level_total \
    internal_power_mw      $sum(internal) \
    switching_power_mw     $sum(switching) \
    leakage_power_mw       $sum(leakage) \
    clock_power_mw         $sum(signoff_clock) \
    sequential_power_mw    $sum(signoff_sequential) \
    combinational_power_mw $sum(signoff_combinational) \
    macro_power_mw         $sum(signoff_macro)] {
  set theirs [expr {[dict get $figures $figure] * 1e-3}]
  set difference [expr {$ours - $theirs}]
  set relative [expr {100.0 * $difference / $signoff_total}]
  lappend rows [list $figure [mw $theirs] [mw $ours] [format %+.4f [expr {$difference * 1e3}]] [format "%+.3f %%" $relative]]
  if {abs($relative) > 1.0} {
    lappend misses $figure
  }
}
set report [table "Sign-off figures, reproduced (difference in % of the sign-off's power_mw)" \
  {figure "sign-off mW" "script mW" "difference mW" difference} $rows]
append report "$clock_note\n\n"
if {[llength $misses] > 0} {
  puts $report
  fail "figures more than 1% off the sign-off's: $misses"
}

# -----------------------------------------------------------------------------
# Power by group
# -----------------------------------------------------------------------------
proc group_row {label line} {
  lassign [lmap part {internal switching leakage} {sum_of "$line $part"}] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  add group_check $total
  set key "$line cells"
  set cells [expr {[info exists ::sum($key)] ? int($::sum($key)) : ""}]
  return [list "  $label" $cells [mw $internal] [mw $switching] [mw $leakage] [mw $total] [share $total]]
}

proc fixed_row {label watts} {
  add group_check $watts
  return [list "  $label" {} - - - [mw $watts] [share $watts]]
}

proc subtotal_row {label lines {extra 0.0}} {
  set totals {0 0.0 0.0 0.0}
  foreach line $lines {
    set index 0
    foreach part {cells internal switching leakage} {
      lset totals $index [expr {[lindex $totals $index] + [sum_of "$line $part"]}]
      incr index
    }
  }
  lassign $totals cells internal switching leakage
  set total [expr {$internal + $switching + $leakage + $extra}]
  return [list $label [expr {int($cells)}] [mw $internal] [mw $switching] [mw $leakage] [mw $total] [share $total]]
}

set rows {}
set clock_lines {{clock buffer} {clock gate} {clock logic} {flop clock} {latch clock}}
lappend rows [subtotal_row "clock network" $clock_lines]
lappend rows [group_row "tree buffers and inverters" {clock buffer}]
lappend rows [group_row "clock gates" {clock gate}]
lappend rows [group_row "clock muxes and other clock logic" {clock logic}]
lappend rows [group_row "clock pins of the flops (internal)" {flop clock}]
lappend rows [group_row "clock pins of the latches (internal)" {latch clock}]

lappend rows [subtotal_row registers {{flop data} {latch data}}]
lappend rows [group_row "flops, rest" {flop data}]
lappend rows [group_row "latches, rest" {latch data}]

lappend rows [subtotal_row "combinational logic" {{combinational buffer} {combinational logic}}]
lappend rows [group_row "buffers and inverters" {combinational buffer}]
lappend rows [group_row "other cells" {combinational logic}]

set macro_lines {}
dict for {cell count} $macro_types {
  lappend macro_lines "$cell clock" "$cell rest"
}
lappend rows [subtotal_row macros $macro_lines [expr {$fixed_total + $hardened_total}]]
dict for {cell count} $macro_types {
  lappend rows [group_row "$cell x$count, clock pins (internal)" "$cell clock"]
  lappend rows [group_row "$cell x$count, rest of Liberty power" "$cell rest"]
  if {[dict exists $hardened $cell]} {
    lappend rows [fixed_row "$cell x$count, own run's figure ([format %.3f [dict get $hardened $cell]] mW each)" \
      [expr {$count * $fixed($cell)}]]
  } elseif {$fixed($cell) > 0} {
    lappend rows [fixed_row "$cell x$count, specification's figure ([dict get $fixed_mw $cell] mW each)" \
      [expr {$count * $fixed($cell)}]]
  }
}

lappend rows [subtotal_row ports {{port cells}}]
lappend rows [group_row "first and last cells of data ports" {port cells}]

if {abs($sum(group_check) - $level_total) > 1e-9 * $level_total} {
  fail "groups add up to $sum(group_check) W, the level to $level_total W"
}
lappend rows [list total [llength $instances] [mw $sum(internal)] [mw $sum(switching)] [mw $sum(leakage)] \
  [mw $level_total] [share $level_total]]
append report [table "Power by group (the switching of a net counts with its driver)" \
  {group cells "internal mW" "switching mW" "leakage mW" "total mW" share} $rows]

# -----------------------------------------------------------------------------
# Power by kind
# -----------------------------------------------------------------------------
set rows {}
foreach {label watts} [list \
    internal $sum(internal) \
    switching $sum(switching) \
    leakage $sum(leakage) \
    "specification's macro figures" $fixed_total \
    "hardened blocks' own runs" $hardened_total \
    total $level_total] {
  lappend rows [list $label [mw $watts] [share $watts]]
}
append report [table "Power by kind" {kind mW share} $rows]

# -----------------------------------------------------------------------------
# Power by unit
# -----------------------------------------------------------------------------
# A register or macro belongs to the unit that its name begins with. Logic
# without a unit in its name goes to the unit of the nearest register or
# macro in its fan-out, and of several equally near, to the first in
# breadth-first order. Clock cells form a line of their own.
set own_unit "$::env(DESIGN_NAME) (own registers)"
proc unit_of {inst} {
  set name $::inst_name($inst)
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {$::kind($inst) eq "macro"} {
    return $name
  }
  return $::own_unit
}

# Logic cells, then their fan-in and fan-out among themselves
set logic_cells {}
foreach inst $instances {
  if {$kind($inst) in {logic buffer} && ![info exists clock_cell($inst)]} {
    lappend logic_cells $inst
    set pending($inst) 0
    set fanout($inst) {}
  }
}
foreach inst $logic_cells {
  foreach net $outputs($inst) {
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      set target [lindex $load 0]
      lappend fanout($inst) $target
      if {[info exists pending($target)]} {
        incr pending($inst)
        lappend fanin($target) $inst
      }
    }
  }
}

# Nearest endpoint by levels from the outputs back
set ready {}
foreach inst $logic_cells {
  if {$pending($inst) == 0} {
    lappend ready $inst
  }
}
while {[llength $ready] > 0} {
  set ready [lassign $ready inst]
  set best_distance ""
  set best_unit ""
  set reached {}
  foreach target $fanout($inst) {
    if {[info exists pending($target)]} {
      if {$nearest($target) eq ""} {
        continue
      }
      lassign $nearest($target) distance unit
      incr distance
      foreach other $units_reached($target) {
        dict set reached $other 1
      }
    } elseif {$kind($target) in {flop latch macro gate}} {
      set distance 1
      set unit [unit_of $target]
      dict set reached $unit 1
    } else {
      continue
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_unit $unit
    }
  }
  set nearest($inst) [expr {$best_distance eq "" ? "" : [list $best_distance $best_unit]}]
  set units_reached($inst) [dict keys $reached]
  if {[info exists fanin($inst)]} {
    foreach source $fanin($inst) {
      if {[incr pending($source) -1] == 0} {
        lappend ready $source
      }
    }
  }
}

set clock_unit "clock network (tree, gates, muxes)"
set unattributed "not attributed"
set loop_cells 0
set several_cells 0
set several_power 0.0
foreach inst $instances {
  lassign $power($inst) internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  if {[info exists clock_cell($inst)]} {
    set unit $clock_unit
    set column logic
  } elseif {$kind($inst) in {flop latch macro}} {
    set unit [unit_of $inst]
    set column [expr {$kind($inst) eq "macro" ? "macros" : "registers"}]
    add "unit $unit clock" $clock_internal($inst)
    set total [expr {$total - $clock_internal($inst)}]
    if {$kind($inst) eq "macro"} {
      add "unit $unit fixed" $fixed($cell_of($inst))
    }
  } elseif {[regexp {\.} $inst_name($inst)]} {
    set unit [unit_of $inst]
    set column logic
  } elseif {![info exists nearest($inst)]} {
    incr loop_cells
    set unit $unattributed
    set column logic
  } elseif {$nearest($inst) eq ""} {
    set unit $unattributed
    set column logic
  } else {
    set unit [lindex $nearest($inst) 1]
    set column logic
    if {[llength $units_reached($inst)] > 1} {
      incr several_cells
      set several_power [expr {$several_power + $total}]
    }
  }
  add "unit $unit $column" $total
  add "unit $unit cells" 1
  dict set units $unit 1
}
if {$loop_cells > 0} {
  fail "$loop_cells logic cells sit on combinational loops"
}

set rows {}
foreach unit [dict keys $units] {
  set values {}
  foreach column {registers macros clock fixed logic} {
    lappend values [sum_of "unit $unit $column"]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  lappend values $total
  lappend rows [list $unit [expr {int([sum_of "unit $unit cells"])}] {*}$values]
}
# Units by power, then the clock network and the rest
set rows [lsort -real -decreasing -index end $rows]
foreach special [list $clock_unit $unattributed] {
  set index [lsearch -exact -index 0 $rows $special]
  if {$index >= 0} {
    set row [lindex $rows $index]
    set rows [lreplace $rows $index $index]
    lappend rows $row
  }
}
set unit_total 0.0
set lines {}
foreach row $rows {
  set unit_total [expr {$unit_total + [lindex $row end]}]
  lappend lines [list [lindex $row 0] [lindex $row 1] {*}[lmap value [lrange $row 2 end] {mw $value}] \
    [share [lindex $row end]]]
}
if {abs($unit_total - $level_total) > 1e-9 * $level_total} {
  fail "units add up to $unit_total W, the level to $level_total W"
}
lappend lines [list total [llength $instances] {} {} {} {} {} [mw $level_total] [share $level_total]]
append report [table "Power by unit (clock pins: internal power at the clock pins of the unit's registers and macros)" \
  {unit cells "registers mW" "macros mW" "clock pins mW" "fixed mW" "logic mW" "total mW" share} $lines]
append report "$several_cells logic cells ([mw $several_power] mW) reach registers of several units in their\n"
append report "fan-out, and each went to the nearest, the first in breadth-first order.\n\n"

# -----------------------------------------------------------------------------
# Registers behind clock gates
# -----------------------------------------------------------------------------
# Back from each clock pin through buffers and inverters only
set behind [dict create]
foreach type {flop latch} {
  set register_count($type) 0
  set gated_count($type) 0
}
foreach inst $instances {
  if {$kind($inst) ni {flop latch}} {
    continue
  }
  incr register_count($kind($inst))
  set net ""
  foreach input $inputs($inst) {
    lassign $input input_net pin
    if {$clock_port($cell_of($inst)/[$pin port_name])} {
      set net $input_net
    }
  }
  set gate ""
  while {$net ne "" && [info exists driver($net)]} {
    set source $driver($net)
    if {$kind($source) eq "gate"} {
      set gate $source
      break
    }
    if {$kind($source) ne "buffer" || [llength $inputs($source)] != 1} {
      break
    }
    set net [lindex $inputs($source) 0 0]
  }
  if {$gate ne ""} {
    incr gated_count($kind($inst))
    dict incr behind "$inst_name($gate) $kind($inst)"
  }
}
set rows {}
foreach {type label} {flop flops latch latches} {
  set part [expr {$register_count($type) > 0 ? 100.0 * $gated_count($type) / $register_count($type) : 0.0}]
  lappend rows [list $label $register_count($type) $gated_count($type) [format "%.1f %%" $part]]
}
append report [table "Registers whose clock pin a clock gate drives through buffers and inverters only" \
  {registers all "behind a gate" share} $rows]
set rows {}
foreach inst $instances {
  if {$kind($inst) eq "gate"} {
    set flop_count [expr {[dict exists $behind "$inst_name($inst) flop"] ? [dict get $behind "$inst_name($inst) flop"] : 0}]
    set latch_count [expr {[dict exists $behind "$inst_name($inst) latch"] ? [dict get $behind "$inst_name($inst) latch"] : 0}]
    lappend rows [list $inst_name($inst) $cell_of($inst) $flop_count $latch_count]
  }
}
append report [table "Registers by clock gate" {"clock gate" cell flops latches} [lsort -index 0 $rows]]

# -----------------------------------------------------------------------------
# Leakage by threshold-voltage flavour
# -----------------------------------------------------------------------------
set flavours {R RVT L LVT SL SLVT}
foreach inst $instances {
  set leakage [lindex $power($inst) 2]
  if {$kind($inst) eq "macro"} {
    add "leakage macros" $leakage
    add "leakage macros cells" 1
  } elseif {[regexp {_(R|L|SL)$} $cell_of($inst) -> suffix]} {
    add "leakage [dict get $flavours $suffix]" $leakage
    add "leakage [dict get $flavours $suffix] cells" 1
  } else {
    fail "$cell_of($inst) has no flavour suffix"
  }
}
set rows {}
foreach flavour {RVT LVT SLVT macros} {
  set watts [sum_of "leakage $flavour"]
  set part [expr {100.0 * $watts / $sum(leakage)}]
  lappend rows [list $flavour [expr {int([sum_of "leakage $flavour cells"])}] [mw $watts] [format "%.1f %%" $part]]
}
lappend rows [list total [llength $instances] [mw $sum(leakage)] "100.0 %"]
append report [table "Leakage by threshold-voltage flavour (macros: Liberty leakage; share of the level's leakage)" \
  {flavour cells mW share} $rows]
if {$hardened_total > 0} {
  append report "The hardened blocks' leakage is in their own runs' figures, outside this table.\n\n"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set difference [expr {$level_total - $signoff_total}]
set header "Workload power of $::env(DESIGN_NAME) at TT\n"
append header "Sign-off run        $out\n"
append header "Workload            [format %.1f [dict get $figures workload_ns]] ns, $entries activity names, $pin_count pins with activity\n"
append header "Total               [mw $level_total] mW, sign-off [mw $signoff_total] mW, difference [format %+.4f [expr {$difference * 1e3}]] mW ([format %+.4f [expr {100.0 * $difference / $signoff_total}]] %)\n\n"
set file [open $report_file w]
puts -nonewline $file "$header$report"
close $file
puts "$header$report"
puts "Report $report_file"
elapsed "report"
