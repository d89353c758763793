# =============================================================================
# equiv.mk : eqcheck of each level's netlist against its RTL
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow
EQUIV         ?= eqcheck
EQUIV_REF     ?= gatesyn ref
EQUIV_ROOT    ?= build
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600
EQUIV_JOB     := tools/equiv/job.yaml
EQUIV_REMOVE  := tools/equiv/remove_port.tcl

# The level's netlist (NETLIST) is the synthesized one unless given. The
# stages of its synthesis run (STAGES) guide the proof of any later netlist.

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Cells at SS in the three flavours, as synthesis reads them, then the macros
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach flavour,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*)))
EQUIV_MACROS    := fakeram7_64x256 fakeram7_256x256 fakeregfile_32x46
EQUIV_LIBS      := $(EQUIV_CELL_LIBS) $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_empty :=
equiv_comma := ,
equiv_list = $(subst $(equiv_empty) $(equiv_empty),$(equiv_comma) ,$(strip $(1)))

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

# $(1) level, $(2) clocks, $(3) RTL modules kept as black boxes beside the
# macros. The scan outputs go from both designs, because the chains are
# stitched in the layout only. The checker refuses a path through a symbolic
# link and inputs in its own folder, so it runs in the real path of the work
# folder, with the inputs in folders below it.
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): EQUIV_DIR = $(EQUIV_ROOT)/$(1)/equiv
equiv-$(1): EQUIV_NETLIST = $$(or $$(NETLIST),build/$(1)/synth/synth.v)
equiv-$(1): EQUIV_STAGES = $$(or $$(STAGES),build/$(1)/synth/stages)
equiv-$(1): $(EQUIV_JOB) $(EQUIV_REMOVE) designs/$(1).json
	test -s $$(EQUIV_NETLIST)
	test -s $$(EQUIV_STAGES)/hints.lec
	rm -rf $$(EQUIV_DIR)
	mkdir -p $$(EQUIV_DIR)/ref $$(EQUIV_DIR)/net

	$(EQUIV_REF) --top $(1) $$(foreach lib,$(EQUIV_LIBS),--lib $$(lib)) \
	  $$(foreach box,$(EQUIV_MACROS) $(3),--blackbox $$(box)) --remove-port scan_out \
	  --findings $$(EQUIV_DIR)/ref/ref.findings --threads $(EQUIV_THREADS) \
	  -o $$(EQUIV_DIR)/ref/ref.v $$(call synth_files,$(1)) > $$(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $$(EQUIV_DIR)/ref.log; exit 1; }
	tclsh $(EQUIV_REMOVE) $$(EQUIV_NETLIST) $$(EQUIV_DIR)/net/net.v $(1) scan_out
	cp -r $$(EQUIV_STAGES) $$(EQUIV_DIR)/stages

	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$$(call equiv_list,$(2))|" \
	  -e "s|@LIBRARIES@|$$(call equiv_list,$$(patsubst %,'%',$(EQUIV_LIBS)))|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  $(EQUIV_JOB) > $$(EQUIV_DIR)/job.yaml

	cd $$$$(realpath $$(EQUIV_DIR)) || exit 1; \
	start=$$$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	grep -h 'Verdict' run.log; \
	echo "equiv-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
endef

$(eval $(call equiv_rules,sde_partition,clk_core clk_evl clk_evr,))
$(eval $(call equiv_rules,sde_top,clk_core clk_evl clk_evr clk_fab scan_clk,sde_partition))
