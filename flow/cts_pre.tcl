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

    # A macro behind its own clock gate keeps the gate: the gate's clock pin
    # comes off instead, and is hung on the leaf in its place
    set gate_iterm ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_iterm [[$driver getInst] findITerm CLK]
      }
    }
    if {$gate_iterm ne ""} {
      set gate_net [$gate_iterm getNet]
      lappend ::macro_clock_pins [list [$inst getName] $pin_name [$gate_net getName] [[$gate_iterm getInst] getName]]
      $gate_iterm disconnect
      continue
    }

    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName] ""]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
