# =============================================================================
# config.mk : partition layout settings by flow stage
# =============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow
export LEVEL_DIR    = $(PROJECT_DIR)/build/sde_partition

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = sde_partition
export DESIGN_NICKNAME     = sde_partition
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/sde_partition_func.sdc

export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

export MACRO_NAMES         = fakeram7_64x256 fakeregfile_32x46
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and the scan flops must stay free for sizing.
# The platform assigns this list, so the override is needed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICGx*DC*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline from the netlist's cell and macro area at 62% of the core. The
# aspect puts the height on 31 steps of 4.32 um, which brings the top's die
# to about two to one (specification, section 7.2).
export CORE_UTILIZATION    = 62
export CORE_ASPECT_RATIO   = 0.98
export CORE_MARGIN         = 0.54
export OUTLINE_GRID        = 1.728 4.32
# Outline frozen with the top's die. The floorplan takes it in place of
# the derived one, and the floorplan check holds it.
export OUTLINE_FROZEN      = 138.240 133.920
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_partition.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins_partition.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Scan flops: the stages of sde_sync and sde_reset_sync keep their plain flops
export SCAN_FLOP_CELL      = SDFHx1_ASAP7_75t_R
export SCAN_KEEP_REGISTERS = stage1 stage2 stage2_q

# Macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_partition.tcl
# Row-list macro 2c + h holds half h of camera c, the left camera being 0
export ROW_MACROS_WEST     = *macro_gen?0?.* *macro_gen?1?.*
export ROW_MACROS_EAST     = *macro_gen?2?.* *macro_gen?3?.*
export MACRO_PLACE_HALO    = 2 2
export MACRO_STACK_GAP     = 0.96
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL             = $(FLOW_DIR)/pdn_partition.tcl

# Pins
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PIN_PITCH           = 0.384

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Scan chains, stitched by location after global placement. Each chain starts
# and ends on the core tree, whose clock times the scan ports in the flow.
export SCAN_CHAINS      = 0 1 2 3
export SCAN_IN_PORTS    = $(foreach chain,$(SCAN_CHAINS),scan_in[$(chain)])
export SCAN_OUT_PORTS   = $(foreach chain,$(SCAN_CHAINS),scan_out[$(chain)])
export SCAN_CLOCK_PORTS = clk_core clk_evl clk_evr
export SCAN_PORT_CLOCK  = clk_core
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_REPORT      = $(LEVEL_DIR)/place/scan_chains.rpt
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Leaf clusters of at most 24 sinks within 30 um keep the register clock slew
# under 60 ps at the typical corner
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_WIRE_LAYER     = M5
export MACRO_CLOCK_PINS     = clk rclk wclk
# Each macro's clock gate takes the place of its leaf buffer
export MACRO_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  $(LAYOUT_CTS_ARGS)
export LEVEL_SDC            = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired at both corners to 4 ps above the uncertainty. The routed
# flow reads at most 2.6 ps more than sign-off on the same endpoints, and
# flat timing at most 0.03 ps less (specification, section 5.4).
export HOLD_SLACK_MARGIN    = 4
export SETUP_SLACK_MARGIN   = 0
export ROUTED_HOLD_MARGIN   = $(HOLD_SLACK_MARGIN)

# Shift hold between trees is padded to the same margin, since the routed
# repair times the functional mode alone
export SHIFT_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The platform's adjustment of 0.25 on every layer, M2 to M6
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
# Cells off the clock trees take a higher threshold voltage wherever the
# setup slack stays above the margin, SLVT to LVT and then LVT to RVT. With
# 5 ps the partition's SS view gave clk_core a minimum period of 697.5 ps,
# over its period, because the view reads the worst path about 8 ps below
# the flow; 10 ps gives 692.5 ps.
export VT_SETUP_MARGIN = 10
export VT_HOLD_MARGIN  = $(ROUTED_HOLD_MARGIN)
export VT_PASSES       = SL:L L:R
export VT_ROUNDS       = 3

# Fillers only: decap cells placed after routing can break spacing to wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
