# =============================================================================
# liberty_check.tcl : timing model against the routed top's port timing
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model's setup and hold arcs hold the block's own derates, while its
# delay arcs hold none, because chip timing derates delays and not checks.
# The clock-to-output arcs are therefore derated here by the design's own
# factors before they are compared.
set derates {early 1.0 late 1.0}
set input [open $::env(CHECK_SDC)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([\d.]+)\s*$} $line -> side factor]} {
    dict set derates $side $factor
  }
}
close $input

set tolerance_ps  $::env(CHECK_TOLERANCE_PS)
set tolerance_pct $::env(CHECK_TOLERANCE_PCT)
set output_load   $::env(CHECK_OUTPUT_LOAD)
set path_count    10

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
# Every line of the file must be a group, an attribute or a closing brace.
# Tables are kept as {variables indices values}.
proc read_model {file_name} {
  set input [open $file_name]
  set text [regsub -all {/\*.*?\*/} [read $input] ""]
  close $input
  set text [regsub -all {\\\n} $text ""]

  set templates {}
  set pins {}
  set stack {}
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      set argument [string trim $argument {" }]
      lappend stack [list $group $argument]
      switch $group {
        lu_table_template { set template [dict create name $argument variables {} indices {}] }
        pin               { set pin $argument; dict set pins $pin [dict create direction "" clock false capacitance {} arcs {}] }
        pg_pin            { dict set pins $argument [dict create direction supply clock false capacitance {} arcs {}] }
        timing            { set arc [dict create related "" type "" early 0 tables {}] }
        default {
          if {[lindex $stack end-1 0] eq "timing"} {
            set table [dict create template $argument values {}]
          }
        }
      }
    } elseif {$line eq "\}"} {
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      switch $group {
        lu_table_template { dict set templates $argument $template }
        timing            { dict with pins $pin { lappend arcs $arc } }
        default {
          if {[lindex $stack end 0] eq "timing"} {
            dict set arc tables $group $table
          }
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> name value]} {
      set value [string trim $value {"}]
      set group [lindex $stack end 0]
      if {$group eq "pin" && $name in {direction clock}} {
        dict set pins $pin $name $value
      } elseif {$group eq "pin" && $name in {capacitance rise_capacitance fall_capacitance}} {
        dict set pins $pin capacitance $name [list $value $value]
      } elseif {$group eq "lu_table_template" && [string match variable_* $name]} {
        dict lappend template variables $value
      } elseif {$group eq "timing"} {
        switch $name {
          related_pin { dict set arc related $value }
          timing_type { dict set arc type $value }
          sdf_cond    { dict set arc early 1 }
        }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      set numbers [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row {"}] ,}]
      set group [lindex $stack end 0]
      if {$group eq "pin" && $name in {rise_capacitance_range fall_capacitance_range}} {
        dict set pins $pin capacitance $name [split [string map {" " ""} $value] ,]
      } elseif {$group eq "lu_table_template" && [string match index_* $name]} {
        dict lappend template indices [lindex $numbers 0]
      } elseif {$name eq "values" && [lindex $stack end-1 0] eq "timing"} {
        dict set table values $numbers
      }
    } else {
      error "$file_name:$line_number: line not understood: $line"
    }
  }
  return [list $templates $pins]
}

# Pin capacitance for one transition, the low end of its range for early
# timing and the high end for late
proc pin_capacitance {pin transition side} {
  set capacitances [dict get $pin capacitance]
  foreach name [list ${transition}_capacitance_range ${transition}_capacitance capacitance] {
    if {[dict exists $capacitances $name]} {
      return [lindex [dict get $capacitances $name] [expr {$side eq "early" ? 0 : 1}]]
    }
  }
  return 0.0
}

# Linear interpolation on one axis, extended beyond its ends
proc axis_position {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  for {set i 0} {$i < $last - 1 && $value > [lindex $axis $i+1]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis $i+1]
  return [list $i [expr {$i + 1}] [expr {($value - $low) / ($high - $low)}]]
}

# Table value at the given variables (a dict of variable name to value)
proc table_value {templates table point} {
  set template [dict get $table template]
  if {$template eq "scalar"} {
    return [lindex [dict get $table values] 0 0]
  }
  set variables [dict get $templates $template variables]
  set indices [dict get $templates $template indices]
  set positions {}
  foreach variable $variables axis $indices {
    if {![dict exists $point $variable]} {
      error "no value for $variable in template $template"
    }
    lappend positions [axis_position $axis [dict get $point $variable]]
  }
  set values [dict get $table values]
  if {[llength $positions] == 1} {
    lassign [lindex $positions 0] low high share
    set row [lindex $values 0]
    return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
  }
  lassign [lindex $positions 0] row_low row_high row_share
  lassign [lindex $positions 1] col_low col_high col_share
  set corners {}
  foreach row [list $row_low $row_high] {
    set line [lindex $values $row]
    lappend corners [expr {[lindex $line $col_low] + $col_share * ([lindex $line $col_high] - [lindex $line $col_low])}]
  }
  return [expr {[lindex $corners 0] + $row_share * ([lindex $corners 1] - [lindex $corners 0])}]
}

lassign [read_model $::env(CHECK_LIB)] templates model_pins

# -----------------------------------------------------------------------------
# Port timing of the layout
# -----------------------------------------------------------------------------
# Each path of a full report gives the port's own share: from the input port
# to the capturing register with the clock's latency behind the clock port,
# or from the clock port to the output port. Values are in ps.
proc report_paths {arguments} {
  with_output_to_variable text {
    report_checks {*}$arguments -format full_clock_expanded -fields {slew} -digits 4 \
      -group_path_count $::path_count -endpoint_path_count 1 -no_line_splits
  }
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    set path [dict create section launch]
    if {[regexp {Endpoint:\s+(\S+)\s+\(([^)]*)\)} $block -> endpoint description]
        && [regexp {(rising|falling).*clock(?:ed by)? (\S+)$} $description -> edge clock]} {
      dict set path endpoint [list $endpoint $clock [string map {rising rise falling fall} $edge]]
    }
    foreach line [split $block "\n"] {
      set section [dict get $path section]
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+) \((in|out)\)$} $line \
             -> slew delay time edge pin direction]} {
        dict set path $section,$direction,$pin [list $time $slew $edge]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \(} $line -> slew delay time pin]} {
        dict set path $section,last $time
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
        dict set path $section,clock [list $clock $edge $time]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold|recovery|removal) time$} $line -> delay time check]} {
        dict set path margin [expr {$check in {setup recovery} ? -$delay : $delay}]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+max_delay$} $line]} {
        dict set path max_delay 1
      } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time$} $line -> time]} {
        dict set path arrival $time
        dict set path section capture
      } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time$} $line]} {
        break
      }
    }
    lappend paths $path
  }
  return $paths
}

proc need {path key port} {
  if {![dict exists $path $key]} {
    error "$port: no $key in a reported path"
  }
  return [dict get $path $key]
}

# Measured values by {port clock type transition}, with the slews of the
# data and clock ports for the model's tables
set measured {}
proc keep {key value point} {
  if {![dict exists $::measured $key] || $value > [lindex [dict get $::measured $key] 0]} {
    dict set ::measured $key [list $value $point]
  }
}

set edge_names {rise rising fall falling}
set clock_ports {}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set clock_sources [get_name $clock] [get_full_name $source]
  }
}

# A port whose budget is a bare maximum delay (the raw resets) reports no
# clock path. Its latency is taken from the clock arrival at the register's
# or macro's clock pin, less the clock's arrival at its port, as reported
# behind each clock port here.
set clock_port_times {}
set clock_port_slews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [dict get $clock_sources $name]
  foreach {delay extreme} {max min min max} {
    foreach path [report_paths [list -to [all_registers -clock $clock -data_pins] -path_delay $delay]] {
      if {[dict exists $path capture,in,$source]} {
        lassign [dict get $path capture,clock] - edge edge_time
        lassign [dict get $path capture,in,$source] time slew
        dict set clock_port_times $name,$edge,$extreme [expr {$time - $edge_time}]
        dict set clock_port_slews $name,$edge,$extreme $slew
      }
    }
  }
}

proc capture_arrival {instance clock edge extreme} {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] ne "input"} continue
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      return [get_property $pin arrival_${extreme}_$edge]
    }
  }
  error "$instance: no clock pin of $clock"
}

set design_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach port_name $design_ports {
  if {$port_name in $clock_ports} continue
  set port [get_ports $port_name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    foreach transition {rise fall} {
      foreach {delay type} {max setup min hold} {
        set paths {}
        foreach clock [all_clocks] {
          lappend paths {*}[report_paths [list -${transition}_from $port -to $clock -path_delay $delay]]
        }
        foreach path $paths {
          lassign [need $path launch,in,$port_name $port_name] port_time port_slew
          if {[dict exists $path max_delay]} {
            lassign [need $path endpoint $port_name] endpoint clock edge
            set extreme [expr {$delay eq "max" ? "min" : "max"}]
            set latency [expr {[capture_arrival $endpoint $clock $edge $extreme] - [dict get $clock_port_times $clock,$edge,$extreme]}]
            set clock_slew [dict get $clock_port_slews $clock,$edge,$extreme]
          } else {
            lassign [need $path capture,clock $port_name] clock edge
            lassign [need $path capture,in,[dict get $clock_sources $clock] $port_name] clock_time clock_slew
            set latency [expr {[need $path capture,last $port_name] - $clock_time}]
          }
          set data [expr {[need $path arrival $port_name] - $port_time}]
          set margin [need $path margin $port_name]
          if {$type eq "setup"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          keep [list $port_name $clock ${type}_[dict get $::edge_names $edge] $transition] $value \
            [list related_pin_transition $clock_slew constrained_pin_transition $port_slew]
        }
      }
    }
  } elseif {$direction eq "output"} {
    foreach {delay type} {max late min early} {
      foreach path [concat [report_paths [list -rise_to $port -path_delay $delay]] \
                           [report_paths [list -fall_to $port -path_delay $delay]]] {
        lassign [need $path launch,clock $port_name] clock edge
        lassign [need $path launch,in,[dict get $::clock_sources $clock] $port_name] clock_time clock_slew
        lassign [need $path launch,out,$port_name $port_name] - - transition
        set transition [expr {$transition eq "^" ? "rise" : "fall"}]
        set value [expr {[need $path arrival $port_name] - $clock_time}]
        if {$type eq "early"} {
          set value [expr {-$value}]
        }
        keep [list $port_name $clock [dict get $::edge_names $edge]_edge_$type $transition] $value \
          [list input_net_transition $clock_slew total_output_net_capacitance $output_load]
      }
    }
  }
}

# Early clock-to-output values were kept as their negatives to keep the least
dict for {key entry} $measured {
  if {[string match *_early [lindex $key 2]]} {
    dict set measured $key [list [expr {-[lindex $entry 0]}] [lindex $entry 1]]
  }
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach port_name $design_ports {
  if {![dict exists $model_pins $port_name]} {
    fail "$port_name: no pin in the model"
  }
}

# Model arcs by the same keys
set model {}
dict for {pin_name pin} $model_pins {
  if {$pin_name ni $design_ports} {
    fail "$pin_name: a model pin that the layout does not have"
    continue
  }
  if {([dict get $pin clock] eq "true") != ($pin_name in $clock_ports)} {
    fail "$pin_name: a clock on one side only"
  }
  foreach arc [dict get $pin arcs] {
    set type [dict get $arc type]
    if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
      set tables {rise rise_constraint fall fall_constraint}
    } elseif {[regexp {^(rising|falling)_edge$} $type]} {
      set type ${type}_[expr {[dict get $arc early] ? "early" : "late"}]
      set tables {rise cell_rise fall cell_fall}
    } else {
      continue
    }
    foreach {transition table} $tables {
      if {[dict exists $arc tables $table]} {
        dict set model [list $pin_name [dict get $arc related] $type $transition] [dict get $arc tables $table]
      }
    }
  }
}

set compared 0
set worst 0.0
foreach key [lsort -unique [concat [dict keys $measured] [dict keys $model]]] {
  if {![dict exists $model $key]} {
    fail "$key: in the layout's timing, not in the model"
    continue
  }
  if {![dict exists $measured $key]} {
    fail "$key: in the model, not in the layout's timing"
    continue
  }
  lassign [dict get $measured $key] value point

  # A timer that reads the model adds the output pin's own capacitance (the
  # block's wire to the port) to the external load, as the layout's net does.
  if {[dict exists $point total_output_net_capacitance]} {
    lassign $key port_name - type transition
    set side [expr {[string match *_early $type] ? "early" : "late"}]
    set pin_load [pin_capacitance [dict get $model_pins $port_name] $transition $side]
    dict set point total_output_net_capacitance [expr {$output_load + $pin_load}]
  }
  set expected [table_value $templates [dict get $model $key] $point]
  if {[regexp {_(early|late)$} [lindex $key 2] -> side]} {
    set expected [expr {$expected * [dict get $derates $side]}]
  }
  set allowed [expr {max($tolerance_ps, abs($value) * $tolerance_pct / 100.0)}]
  set difference [expr {$expected - $value}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $allowed} {
    fail [format "%s: model %.2f ps, layout %.2f ps, off by %.2f ps (allowed %.2f)" \
      $key $expected $value $difference $allowed]
  }
}

puts [format "Liberty check %s: %d arcs compared over %d ports, largest difference %.2f ps (%s)" \
  [file tail $::env(CHECK_LIB)] $compared [llength $design_ports] $worst [expr {$compared ? $worst_key : "none"}]]
if {$failures || $compared == 0} {
  puts "FAIL liberty check: $failures failures"
  exit 1
}
puts "PASS liberty check"
