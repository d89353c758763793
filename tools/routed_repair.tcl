# =============================================================================
# routed_repair.tcl : timing repair on the extracted routed layout
# =============================================================================

# Setup and hold at both corners of the flow, on extracted parasitics. The
# hold margin is the flow's, so that each stage aims at the same slack. A level
# may keep slew and load margins in hand for sign-off's own extraction:
# ROUTED_DESIGN_ARGS holds options of repair_design. Hold delay goes only to
# endpoints under the margin, since the repair otherwise pads their
# neighbours well beyond it.
set repair_args [list -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {[info exists ::env(ROUTED_DESIGN_ARGS)] && $::env(ROUTED_DESIGN_ARGS) ne ""} {
  lappend repair_args -design_args $::env(ROUTED_DESIGN_ARGS)
}
repair_routed_timing {*}$repair_args
