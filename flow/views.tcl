# =============================================================================
# views.tcl : partition abstract and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The timer takes the extraction through a SPEF, which keeps the wires in the
# model's arcs. A later corner of the same layout may read the SPEF of an
# earlier session instead, because the extraction rules hold one RC corner.
if {[info exists ::env(VIEW_SPEF_IN)]} {
  set spef_file $::env(VIEW_SPEF_IN)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  if {[info exists ::env(VIEW_SPEF)]} {
    set spef_file $::env(VIEW_SPEF)
  } else {
    set spef_file [file join [file dirname $::env(VIEW_LIB)] $::env(VIEW_NAME).spef]
  }
  write_spef $spef_file
}
read_spef $spef_file

# The model counts source latency into its arcs, so it must be 0 here
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# The abstract is the same at every corner and is written with the slow view
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Supply pins in pieces
# A drop analysis of the top attaches a block's current at the centre of each
# of its pin rectangles. Each M6 strap is therefore listed in pieces of
# PIN_PIECE um, cut at PIN_PIECE_PHASE within each piece's pitch, so that the
# current enters the top's grid over the whole partition rather than along its
# middle column. The cuts must fall between the top's M7 straps, since a via
# array across a cut would be split in two. The metal is unchanged.
proc split_supply_rects {lef_file piece phase} {
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $lef_file w]
  set supply 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    }
    if {$supply && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set left $x0
      set cut [expr {$phase + ceil(($x0 - $phase) / $piece) * $piece}]
      while {$cut < $x1} {
        if {$cut > $left} {
          puts $output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $cut $y1]
          set left $cut
        }
        set cut [expr {$cut + $piece}]
      }
      puts $output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $x1 $y1]
      continue
    }
    puts $output $line
  }
  close $output
}

if {[info exists ::env(VIEW_LEF)] && [info exists ::env(PIN_PIECE)]} {
  split_supply_rects $::env(VIEW_LEF) $::env(PIN_PIECE) $::env(PIN_PIECE_PHASE)
}

# PLL keep-out
# The level draws nothing below M6 over the keep-out at the south-west corner
# (PLL_KEEPOUT um square), where the chip places the PLL. Each obstruction of
# another layer than M6 to M9 is cut round it, so that a chip's tools can
# place and wire the PLL there. Obstructions on M6 to M9 stay whole.
proc cut_keepout {lef_file size covered_layers} {
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $lef_file w]
  set obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    }
    if {$obstruction && $layer ni $covered_layers
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 >= $size || $y0 >= $size} {
        puts $output $line
        continue
      }
      if {$x1 > $size} {
        puts $output [format "%sRECT  %s %s %s %s ;" $indent $size $y0 $x1 $y1]
      }
      if {$y1 > $size} {
        puts $output [format "%sRECT  %s %s %s %s ;" $indent $x0 $size [expr {min($x1, $size)}] $y1]
      }
      continue
    }
    puts $output $line
  }
  close $output
}

if {[info exists ::env(VIEW_LEF)] && [info exists ::env(PLL_KEEPOUT)]} {
  cut_keepout $::env(VIEW_LEF) $::env(PLL_KEEPOUT) {M6 M7 M8 M9}
}
