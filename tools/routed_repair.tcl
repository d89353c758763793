# =============================================================================
# routed_repair.tcl : timing repair on the extracted routed layout
# =============================================================================

# Setup and hold at both corners of the flow, on extracted parasitics. The
# hold margin is the flow's, so that each stage aims at the same slack.
repair_routed_timing \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
