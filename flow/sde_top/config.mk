# =============================================================================
# config.mk : top-level layout settings by flow stage
# =============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow
export LEVEL_DIR    = $(PROJECT_DIR)/build/sde_top
export VIEW_DIR     = $(PROJECT_DIR)/build/sde_partition/views

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = sde_top
export DESIGN_NICKNAME     = sde_top
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/sde_top_func.sdc

export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

# The partition enters as the abstract and timing views of its placed layout
export MACRO_NAMES         = fakeram7_256x256 fakeram7_64x256 fakeregfile_32x46
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
                             $(VIEW_DIR)/sde_partition.lef
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(VIEW_DIR)/sde_partition_ss.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(VIEW_DIR)/sde_partition_ff.lib
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(VIEW_DIR)/sde_partition_tt.lib

# DFFHQx4 has no scan twin, and the scan flops must stay free for sizing.
# The platform assigns this list, so the override is needed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICGx*DC*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Die from the partition outline: west strip, 2 x 2 partitions, map region
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_top.tcl
export CORE_MARGIN         = 0.54
export EDGE_MARGIN         = 5.4
export WEST_STRIP          = 60
export PLL_KEEPOUT         = 50
export SPINE               = 11.88
export COLUMN_CHANNEL      = 11.664
export MAP_GAP             = 12
export BANK_CHANNEL        = 40
# Die outline frozen with the RTL and the range of its aspect, both held by
# the floorplan check
export DIE_FROZEN          = 574.128 290.520
export DIE_ASPECT          = 1.8 2.2
export MACRO_STACK_GAP     = 0.96
export STACK_GAP_ACCESS    = 4
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins_top.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Scan flops: the stages of sde_sync and sde_reset_sync keep their plain flops
export SCAN_FLOP_CELL      = SDFHx1_ASAP7_75t_R
export SCAN_KEEP_REGISTERS = stage1 stage2 stage2_q

# Macros, keep-out and taps
# Rows keep 1 um from every macro: at 0.5 um the router left shorts on M6
# beside the map banks' pin edges, and at 2 um the bank channels overflowed
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL             = $(FLOW_DIR)/pdn_top.tcl

# Pins
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Routing layers; M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
# The repair dropped map_ready's port buffer in the first routed top
export RESTORE_PORT_BUFFERS   = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Scan chains, stitched by location after global placement. Each chain starts
# and ends on the core tree, whose clock times the scan ports in the flow.
export SCAN_CHAINS      = 16 17 18 19
export SCAN_IN_PORTS    = $(foreach chain,$(SCAN_CHAINS),scan_in[$(chain)])
export SCAN_OUT_PORTS   = $(foreach chain,$(SCAN_CHAINS),scan_out[$(chain)])
export SCAN_CLOCK_PORTS = clk_core clk_evl clk_evr clk_fab
export SCAN_PORT_CLOCK  = clk_core
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_REPORT      = $(LEVEL_DIR)/place/scan_chains.rpt
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is balanced at the leaves: the partitions' clock pins enter with
# their own insertion from the timing views, so each is driven that much early
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_WIRE_LAYER     = M5
export MACRO_CLOCK_PINS     = clk
# Each macro's clock gate takes the place of its leaf buffer
export MACRO_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  $(LAYOUT_CTS_ARGS)
export LEVEL_SDC            = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired at both corners to 8 ps on the routed layout. Sign-off
# reads up to 5.4 ps less than the flow there, and flat timing up to 2.5 ps
# less behind the partition views (specification, section 5.4). Before
# routing only the ends that miss are mended: padding to a margin on the
# estimated wires left the map bank pins 25 to 60 ps over it.
export HOLD_SLACK_MARGIN    = -1
export SETUP_SLACK_MARGIN   = 0
export ROUTED_HOLD_MARGIN   = 8

# Slew and load keep 10% in hand on the routed layout: the first routed top
# left 19 pins over the 320 ps slew limit at sign-off's extraction
export ROUTED_DESIGN_ARGS   = -slew_margin 10 -cap_margin 10

# Shift hold between trees is mended in the same way, since the routed
# repair times the functional mode alone
export SHIFT_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The platform's adjustment of 0.25 on every layer, M2 to M7
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
# Each data input's first cell stands within 5 um of its pin, so that the
# timing model's ideal ramp at the port sees the same wire as a chip's driver
export PORT_BUFFER_REACH    = 5
export PORT_BUFFER_CELL     = BUFx4_ASAP7_75t_R

# The last repair aims 10 ps above setup and keeps 25% of the slew limit in
# hand: sign-off read 7.8 ps of setup miss behind map_ready and slews of up
# to 450 ps on four long nets between the bank channels
export ECO_SETUP_MARGIN     = 10
export ECO_DESIGN_ARGS      = -slew_margin 25 -cap_margin 10

# The shift-mode hold pass after it keeps the routed hold margin. The budgets'
# reference register is chosen on the routed wires there, as at sign-off.
export ECO_SHIFT_HOLD_MARGIN = $(ROUTED_HOLD_MARGIN)

# Cells off the clock trees take a higher threshold voltage wherever the
# setup slack stays above the margin, SLVT to LVT and then LVT to RVT. With
# 10 ps sign-off read the worst setup at SS 12.4 ps below the flow's.
export VT_SETUP_MARGIN = 25
export VT_HOLD_MARGIN  = $(ROUTED_HOLD_MARGIN)
# Cells between a register and a port whose budget counts from the mean
# clock arrival keep their flavour, because flat timing takes that arrival
# from a partition register, up to 32 ps earlier than the top's own timing
export VT_KEEP_PORTS   = map_* ahb_* scan_in* scan_out*
export VT_PASSES       = SL:L L:R
export VT_ROUNDS       = 3

# Fillers only: decap cells placed after routing can break spacing to wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/sde_partition/layout/final.gds

# The flow's own drop analysis stops on M8 and M9, which the platform gives
# no resistance; the drop is judged at sign-off from the bump feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
