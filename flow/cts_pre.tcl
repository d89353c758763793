# =============================================================================
# cts_pre.tcl : macro clock pins taken off before the tree
# =============================================================================

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's average of all layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers that feed them, and hold repair then pads every SRAM input.
# Their clock pins are taken off here, and cts_post.tcl hangs each on the
# nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
