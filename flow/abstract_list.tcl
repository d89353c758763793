#!/usr/bin/env tclsh
# =============================================================================
# abstract_list.tcl : outline and pins of a LEF abstract
# =============================================================================

# Obstructions are left out of the list, because they follow the layout inside
# the level and may change without moving anything that the chip connects to.
# Coordinates keep the LEF's digits with trailing zeros dropped, so that the
# writer's number format alone never counts as a change. Any line inside a PIN
# or PORT that is not understood stops the list, to avoid a shape that is
# silently missing (a POLYGON or VIA, for example).

proc lef_number {text where} {
  if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $text]} {
    error "$where: not a number: $text"
  }
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

proc abstract_list {lef_file} {
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input

  set state library
  set macro ""
  set class ""
  set size ""
  set origin "0 0"
  set pins [dict create]
  set number 0
  foreach line $lines {
    incr number
    set where "[file tail $lef_file] line $number"
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    set keyword [lindex $words 0]

    switch $state {
      library {
        if {$keyword eq "MACRO"} {
          if {$macro ne ""} {
            error "$where: second macro [lindex $words 1] after $macro"
          }
          set macro [lindex $words 1]
          set state macro
        }
      }

      macro {
        if {$keyword eq "CLASS" && [lindex $words end] eq ";"} {
          set class [lrange $words 1 end-1]
        } elseif {$keyword eq "SIZE"} {
          if {[llength $words] != 5 || [lindex $words 2] ne "BY" || [lindex $words 4] ne ";"} {
            error "$where: SIZE not understood: [string trim $line]"
          }
          set size "[lef_number [lindex $words 1] $where] [lef_number [lindex $words 3] $where]"
        } elseif {$keyword eq "ORIGIN"} {
          if {[llength $words] != 4 || [lindex $words 3] ne ";"} {
            error "$where: ORIGIN not understood: [string trim $line]"
          }
          set origin "[lef_number [lindex $words 1] $where] [lef_number [lindex $words 2] $where]"
        } elseif {$keyword eq "PIN"} {
          set pin [lindex $words 1]
          if {[llength $words] != 2} {
            error "$where: PIN not understood: [string trim $line]"
          }
          if {[dict exists $pins $pin]} {
            error "$where: pin $pin given twice"
          }
          dict set pins $pin {direction - use - shapes {}}
          set state pin
        } elseif {$keyword eq "OBS"} {
          set state obstruction
        } elseif {$keyword eq "END" && [lindex $words 1] eq $macro} {
          set state library
        }
      }

      obstruction {
        if {$words eq "END"} {
          set state macro
        }
      }

      pin {
        if {$keyword in {DIRECTION USE} && [llength $words] == 3 && [lindex $words 2] eq ";"} {
          dict set pins $pin [string tolower $keyword] [lindex $words 1]
        } elseif {$words eq "PORT"} {
          set layer ""
          set state port
        } elseif {$keyword eq "END" && [llength $words] == 2} {
          if {[lindex $words 1] ne $pin} {
            error "$where: END [lindex $words 1] inside pin $pin"
          }
          set state macro
        } else {
          error "$where: line of pin $pin not understood: [string trim $line]"
        }
      }

      port {
        if {$keyword eq "LAYER" && [llength $words] == 3 && [lindex $words 2] eq ";"} {
          set layer [lindex $words 1]
        } elseif {$keyword eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";" && $layer ne ""} {
          set corners {}
          foreach value [lrange $words 1 4] {
            lappend corners [lef_number $value $where]
          }
          dict with pins $pin {
            lappend shapes "$layer $corners"
          }
        } elseif {$words eq "END"} {
          set state pin
        } else {
          error "$where: port line of pin $pin not understood: [string trim $line]"
        }
      }
    }
  }

  # Whole abstract
  if {$macro eq ""} {
    error "[file tail $lef_file]: no MACRO"
  }
  if {$state ne "library"} {
    error "[file tail $lef_file]: file ends inside $state of $macro"
  }
  if {$class eq "" || $size eq ""} {
    error "[file tail $lef_file]: macro $macro has no CLASS or SIZE"
  }
  set result [list "macro $macro" "class $class" "size $size" "origin $origin"]
  foreach pin [lsort -dictionary [dict keys $pins]] {
    lappend result "pin $pin [dict get $pins $pin direction] [dict get $pins $pin use]"
    foreach shape [lsort -dictionary [dict get $pins $pin shapes]] {
      lappend result "shape $pin $shape"
    }
  }
  return $result
}

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
# tclsh flow/abstract_list.tcl ?-release NAME? LEF ?LIST?
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  set arguments $argv
  set release ""
  if {[lindex $arguments 0] eq "-release"} {
    set release [lindex $arguments 1]
    set arguments [lrange $arguments 2 end]
  }
  if {[llength $arguments] < 1 || [llength $arguments] > 2} {
    puts stderr "usage: tclsh $argv0 ?-release NAME? LEF ?LIST?"
    exit 2
  }
  lassign $arguments lef_file list_file

  if {[catch {abstract_list $lef_file} lines]} {
    puts stderr "abstract_list: $lines"
    exit 1
  }

  set source [expr {$release eq "" ? [file tail $lef_file] : "the abstract of release $release (commit subject \"Release $release: ...\")"}]
  set header [list "# Generated by $argv0 from $source: tclsh $argv0 [join $argv]"]
  if {$list_file ne ""} {
    set macro [lindex [lindex $lines 0] 1]
    set rule "# [string repeat = 77]"
    set title "[file tail $list_file] : outline and pins of $macro"
    if {$release ne ""} {
      append title " in release $release"
    }
    lappend header $rule "# $title" $rule
  }
  lappend header "# Obstructions are not listed."

  if {$list_file eq ""} {
    puts [join [concat $header $lines] "\n"]
  } else {
    set output [open $list_file w]
    puts $output [join [concat $header $lines] "\n"]
    close $output
  }
}
