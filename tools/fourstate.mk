# =============================================================================
# fourstate.mk : poppy four-state reset simulation of each level
# =============================================================================

FLOW_HOME         ?= /opt/orfs/flow
FOURSTATE         ?= poppy sim
FOURSTATE_ROOT    ?= build
FOURSTATE_THREADS ?= 4
FOURSTATE_SEED    ?= 1

# The level's netlist (NETLIST) is the synthesized one unless given. The top
# also takes the partition's netlist for its four partitions.
PARTITION_NETLIST ?= build/sde_partition/synth/synth.v

# -----------------------------------------------------------------------------
# Cell and macro models
# -----------------------------------------------------------------------------

# The kit has models of the RVT cells alone, and the flavours differ only in
# timing, so the netlist copies name every cell by its RVT twin. The empty
# models cover taps, fillers and decaps.
FOURSTATE_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_MODELS    := $(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FOURSTATE_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) $(FOURSTATE_MODEL_DIR)/empty.v
FOURSTATE_MACROS    := macros/fakeram7_64x256.sv macros/fakeram7_256x256.sv macros/fakeregfile_32x46.sv
fourstate_rvt = sed -E 's/_ASAP7_75t_(L|SL)([^A-Za-z0-9_])/_ASAP7_75t_R\2/g' $(1) > $(2)

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

# $(1) level, $(2) netlists beside the level's own
# The run passes only if the bench reaches its last line, so that a run cut
# short by the simulator also fails.
define fourstate_rules
.PHONY: fourstate-$(1)
fourstate-$(1): FOURSTATE_DIR = $(FOURSTATE_ROOT)/$(1)/fourstate
fourstate-$(1): FOURSTATE_NETLIST = $$(or $$(NETLIST),build/$(1)/synth/synth.v)
fourstate-$(1): tests/fourstate/$(1)_fourstate_tb.sv $(FOURSTATE_MACROS)
	test -s $$(FOURSTATE_NETLIST)
	rm -rf $$(FOURSTATE_DIR)
	mkdir -p $$(FOURSTATE_DIR)
	$$(call fourstate_rvt,$$(FOURSTATE_NETLIST),$$(FOURSTATE_DIR)/$(1).v)
	$(foreach netlist,$(2),$$(call fourstate_rvt,$$($(netlist)),$$(FOURSTATE_DIR)/$(netlist).v))

	start=$$$$(date +%s); \
	$(FOURSTATE) --top $(1)_fourstate_tb --timescale 1ns/1ps -nospecify \
	  --threads $(FOURSTATE_THREADS) --seed $(FOURSTATE_SEED) \
	  $$(foreach model,$(FOURSTATE_MODELS) $(FOURSTATE_MACROS),-v $$(model)) \
	  $$(FOURSTATE_DIR)/$(1).v $(foreach netlist,$(2),$$(FOURSTATE_DIR)/$(netlist).v) \
	  $$< > $$(FOURSTATE_DIR)/sim.log 2>&1; status=$$$$?; \
	grep -h -E '^(POWERUP|DATA|STREAM|CHECKS|FOURSTATE)|ERROR|FATAL' $$(FOURSTATE_DIR)/sim.log | head -n 60; \
	echo "fourstate-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$status -eq 0 ] && grep -q '^FOURSTATE PASS' $$(FOURSTATE_DIR)/sim.log
endef

$(eval $(call fourstate_rules,sde_partition,))
$(eval $(call fourstate_rules,sde_top,PARTITION_NETLIST))
