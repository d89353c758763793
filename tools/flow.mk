# =============================================================================
# flow.mk : layout tool command lines and flow invocation
# =============================================================================

export FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE   := /usr/local/bin/laypnr
VIEWER_EXE   := $(shell command -v openroad)
FLOW_THREADS := 8

# Layout tool's own options: skew and slew bounds for the clock trees (the flow's
# CTS_ARGS add them) and the repair hook on the routed layout. The tree builder
# copies no gate of a clock network: copies of the top's clock muxes each take
# scan_clk over a wire of their own, which skewed one functional tree by up to
# 220 ps in shift.
LAYOUT_CTS_ARGS   := -max_skew 40 -max_slew 40 -no_gate_clones
ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

# Flow targets of one level: $(call flow_make,LEVEL,TARGETS[,EXECUTABLE])
# The layout tool's own settings enter through the hook ahead of global placement.
# The caller copies the netlist and its SDC in, so both are given as old to keep
# the flow from running synthesis again.
flow_results = $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  OPENROAD_EXE=$(if $(3),$(3),$(LAYOUT_EXE)) NUM_CORES=$(FLOW_THREADS) \
  PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/layout_options.tcl \
  LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc \
  $(2)

# Script with the level's flow settings: $(call flow_script,LEVEL,SCRIPT,LOG,VARIABLES)
flow_script = $(call flow_make,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4))

# The same in the viewer, which reads DEF and draws: $(call viewer_script,LEVEL,SCRIPT,LOG,VARIABLES)
viewer_script = QT_QPA_PLATFORM=offscreen \
  $(call flow_make,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4),$(VIEWER_EXE))
