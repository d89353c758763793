# =============================================================================
# synth.mk : gatesyn recipes for the partition and the top
# =============================================================================

SYNTH         ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 8

# Partition timing view for the top; empty keeps the partition a black box
SDE_PARTITION_LIB ?=

# ROW_DEPTH values for the partition size count
SYNTH_ROW_DEPTHS ?= 8 12 14 16

synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: synth-sde_partition
synth-sde_partition: build/sde_partition/synth/synth.v

build/sde_partition/synth/synth.v: $(SYNTH_SCRIPT) designs/sde_partition.json \
        constraints/sde_partition_func.sdc $(call synth_files,sde_partition)
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top sde_partition out $(@D) threads $(SYNTH_THREADS) \
	    sdc constraints/sde_partition_func.sdc \
	    files "$(call synth_files,sde_partition)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

.PHONY: synth-sde_top
synth-sde_top: build/sde_top/synth/synth.v

build/sde_top/synth/synth.v: $(SYNTH_SCRIPT) designs/sde_top.json \
        constraints/sde_top_func.sdc $(call synth_files,sde_top) $(SDE_PARTITION_LIB)
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top sde_top out $(@D) threads $(SYNTH_THREADS) \
	    sdc constraints/sde_top_func.sdc \
	    $(if $(SDE_PARTITION_LIB),partition_lib $(SDE_PARTITION_LIB)) \
	    files "$(call synth_files,sde_top)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Partition size against ROW_DEPTH
# -----------------------------------------------------------------------------

.PHONY: synth-sizes
synth-sizes: $(foreach depth,$(SYNTH_ROW_DEPTHS),build/syn_scratch/row_depth_$(depth)/counts.txt)

build/syn_scratch/row_depth_%/counts.txt: $(SYNTH_SCRIPT) designs/sde_partition.json \
        constraints/sde_partition_func.sdc $(call synth_files,sde_partition)
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top sde_partition out $(@D) threads $(SYNTH_THREADS) row_depth $* \
	    sdc constraints/sde_partition_func.sdc \
	    files "$(call synth_files,sde_partition)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
