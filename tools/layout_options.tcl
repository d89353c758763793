# =============================================================================
# layout_options.tcl : router's own optimization settings
# =============================================================================

# Setup repair otherwise stops once the worst end stops moving, and an end that
# cannot meet would leave every other failing end as it is. The setting is kept
# in the database for the later steps.
set_opt_config -close_reachable 1
