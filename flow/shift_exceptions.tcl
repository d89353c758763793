# =============================================================================
# shift_exceptions.tcl : endpoints of the shift-mode hold exceptions
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0
proc check {name passed detail} {
  puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Every hold false path of the shift SDC that ends on pins, with its line
# (continued lines joined, numbered by their first line)
set sdc_file [open $::env(SHIFT_SDC)]
set lines [split [read $sdc_file] "\n"]
close $sdc_file
set exceptions {}
set command ""
set line_number 0
foreach line $lines {
  incr line_number
  if {$command eq ""} {
    set first $line_number
  }
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  append command $line
  if {[regexp {^set_false_path -hold .*-to \[get_pins \{([^\}]+)\}\]} $command -> patterns]} {
    lappend exceptions $first $patterns
  }
  set command ""
}
check exceptions_read [expr {[llength $exceptions] > 0}] \
  "[expr {[llength $exceptions] / 2}] hold false paths to pins in $::env(SHIFT_SDC)"

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# True when the pin is driven from the scan_en port through buffers and an
# even number of inverters. The scan_en tree is a long chain of buffers.
proc from_scan_enable {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 500} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    if {[string match INV* [$master getName]]} {
      incr inverted
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# A scan flop's D input carries no shift data when its SE pin follows scan_en,
# which case analysis holds at 1 in shift. A synchronizer's first stage is no
# scan flop, and its output may reach only the second stage.
# Cells that an output reaches through buffers and inverters
proc flop_loads {iterm} {
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    set inst [$other getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[flop_loads [$inst findITerm Y]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

foreach {line_number patterns} $exceptions {
  set matched 0
  set bad {}
  foreach pattern $patterns {
    set inst_pattern [file dirname $pattern]
    set pin_name [file tail $pattern]
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![string match $inst_pattern $name]} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      incr matched
      if {[scan_flop $inst]} {
        if {$pin_name ne "D" || ![from_scan_enable [$inst findITerm SE]]} {
          lappend bad "$name/$pin_name"
        }
        continue
      }
      set loads [flop_loads [$inst findITerm QN]]
      if {[llength $loads] != 1 || [scan_flop [lindex $loads 0]]
          || ![string match *stage2* [[lindex $loads 0] getName]]} {
        lappend bad "$name/$pin_name"
      }
    }
  }
  check "line_$line_number" [expr {$matched > 0 && [llength $bad] == 0}] \
    "$matched endpoints, [llength $bad] not a scan D input on scan_en nor a first stage [lrange $bad 0 2]"
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
