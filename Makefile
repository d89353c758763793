# =============================================================================
# Makefile : Piapiac-SDE build from RTL to GDS and sign-off
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk
include tools/scan_sim.mk
include tools/synth.mk
include tools/equiv.mk
include tools/fourstate.mk

PARTITION := sde_partition
TOP       := sde_top
LEVELS    := $(PARTITION) $(TOP)
VIEW_DIR  := build/$(PARTITION)/views
VIEWS     := $(VIEW_DIR)/$(PARTITION).lef $(foreach corner,ss tt ff,$(VIEW_DIR)/$(PARTITION)_$(corner).lib)

# Levels whose routed layout gets a shift-mode hold pass before the reroute of
# the router's last violations
ROUTED_SHIFT_HOLD_LEVELS := $(TOP)

# Levels whose routed layout gets a last repair with margins (the ECO stage).
# Its margins are settings of the level's configuration (ECO_*), so that a
# change of them redoes the stage.
ROUTED_ECO_LEVELS     := $(TOP)

.PHONY: all synth floorplan place views pictures check early FORCE
all: place views pictures check

synth:     $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan/floorplan.def)
place:     $(foreach level,$(LEVELS),build/$(level)/place/placed.def)
views:     $(VIEWS)
pictures:  $(foreach level,$(LEVELS),build/$(level)/place/placed.png build/$(level)/layout/final.png)
check:     $(foreach level,$(LEVELS),build/$(level)/place/check.log)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: it depends on
# a stamp that is rewritten only then. The stamp also holds the level's
# settings from the top of config.mk down to the section of the next stage.
# Each make writes its own temporary file, because CI runs several makes in
# one tree side by side.
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); \
	   awk '/^# $(2)$$/{exit} {print}' $(1) | md5sum; } > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
# $(1) level, $(2) hooks and inputs of the floorplan
define level_rules
$(1)_RESULTS := $$(call flow_results,$(1))
$(1)_CONFIG  := flow/$(1)/config.mk

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) early-$(1)
floorplan-$(1): build/$(1)/floorplan/floorplan.def
place-$(1):     build/$(1)/place/placed.def
cts-$(1):       build/$(1)/cts/cts.odb
route-$(1):     build/$(1)/route/route.odb
final-$(1):     build/$(1)/layout/final.def

build/$(1)/stamps/floorplan.md5: build/$(1)/synth/synth.v constraints/$(1)_func.sdc $(2) tools/flow.mk FORCE
	$$(call write_stamp,$$($(1)_CONFIG),Placement)

# The flow leaves scan_en and test_mode free, unlike the functional mode, so that
# the shift paths through the scan flops are timed and repaired too.
build/$(1)/floorplan/floorplan.def: build/$(1)/stamps/floorplan.md5
	mkdir -p $$($(1)_RESULTS) $$(@D)
	cp build/$(1)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	grep -v -E '^set_case_analysis .*(scan_en|test_mode)' constraints/$(1)_func.sdc \
	  > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call flow_make,$(1),do-1_synth do-floorplan)
	cp $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $$(@D)
	mv $$(@D)/2_floorplan.odb $$(@D)/floorplan.odb
	mv $$(@D)/2_floorplan.sdc $$(@D)/floorplan.sdc
	$$(call flow_script,$(1),$$(FLOW_HOME)/scripts/write_def.tcl,2_5_write_def, \
	  ODB_FILE=$$(CURDIR)/$$(@D)/floorplan.odb DEF_FILE=$$(CURDIR)/$$@.tmp)
	mv $$@.tmp $$@

build/$(1)/stamps/place.md5: build/$(1)/floorplan/floorplan.def flow/place_repair.tcl flow/place_report.tcl \
    flow/scan_stitch.tcl \
    tools/layout_options.tcl FORCE
	$$(call write_stamp,$$($(1)_CONFIG),Clock tree)

# The placement report hook writes placed.rpt and the DEF beside it.
build/$(1)/place/placed.def: build/$(1)/stamps/place.md5
	mkdir -p $$(@D)
	rm -f $$(@D)/placed.rpt $$(@D)/scan_chains.rpt
	$$(call flow_make,$(1),do-place)
	test -s $$(@D)/scan_chains.rpt
	cp $$($(1)_RESULTS)/3_place.odb $$(@D)/placed.odb
	cp $$($(1)_RESULTS)/3_place.sdc $$(@D)/placed.sdc
	test -s $$(@D)/placed.rpt
	mv $$@.tmp $$@

# Clock tree, with the macro clock pins moved onto the register tree
build/$(1)/stamps/cts.md5: build/$(1)/place/placed.def flow/cts_pre.tcl flow/cts_post.tcl \
    flow/shift_hold.tcl constraints/$(1)_shift.sdc tools/flow.mk FORCE
	$$(call write_stamp,$$($(1)_CONFIG),Routing)

build/$(1)/cts/cts.odb: build/$(1)/stamps/cts.md5
	mkdir -p $$(@D)
	$$(call flow_make,$(1),do-cts)
	$$(call flow_script,$(1),$$(CURDIR)/flow/shift_hold.tcl,4_2_shift_hold, \
	  ODB_FILE=$$($(1)_RESULTS)/4_cts.odb SHIFT_SDC=$$(CURDIR)/constraints/$(1)_shift.sdc)
	cp $$($(1)_RESULTS)/4_cts.sdc $$(@D)/cts.sdc
	cp $$($(1)_RESULTS)/4_cts.odb $$@

# Global and detailed routing, repair on the extracted layout, fillers
build/$(1)/stamps/route.md5: build/$(1)/cts/cts.odb tools/routed_repair.tcl flow/drc_eco.tcl \
    $(if $(filter $(1),$(ROUTED_SHIFT_HOLD_LEVELS)),tools/routed_shift_hold.tcl) FORCE
	$$(call write_stamp,$$($(1)_CONFIG),Finishing)

build/$(1)/route/route.odb: build/$(1)/stamps/route.md5
	mkdir -p $$(@D)
	$$(call flow_make,$(1),do-route)
	$(if $(filter $(1),$(ROUTED_SHIFT_HOLD_LEVELS)),$$(call flow_script,$(1),$$(CURDIR)/tools/routed_shift_hold.tcl,5_5_shift_hold, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SHIFT_SDC=$$(CURDIR)/constraints/$(1)_shift.sdc \
	  SHIFT_HOLD_MARGIN='$$$$(ROUTED_HOLD_MARGIN)' \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt))
	$$(call flow_script,$(1),$$(CURDIR)/flow/drc_eco.tcl,5_4_drc_eco, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SDC_IN=$$($(1)_RESULTS)/5_route.sdc \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt)
	cp $$($(1)_RESULTS)/5_route.sdc $$(@D)/route.sdc
	cp $$($(1)_RESULTS)/5_route.odb $$@

# Input ports' first cells moved to their pins, last repair of the routed
# layout with margins, then its shift-mode hold pass and the reroute of the
# router's last violations, on a copy of the routed database. The repair reads the level's own SDC, not the one written
# after the clock tree, so that it picks the budgets' reference register anew.
# $(1)_RESULTS/1_2_yosys.sdc is written with the floorplan and is kept.
build/$(1)/eco/eco.odb: build/$(1)/route/route.odb flow/port_buffers.tcl tools/routed_eco.tcl \
    tools/routed_shift_hold.tcl flow/drc_eco.tcl $$($(1)_CONFIG)
	mkdir -p $$(@D)
	cp build/$(1)/route/route.odb $$($(1)_RESULTS)/5_route.odb
	$$(call flow_script,$(1),$$(CURDIR)/flow/port_buffers.tcl,5_6_port_buffers, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SDC_IN=$$($(1)_RESULTS)/1_2_yosys.sdc \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt)
	$$(call flow_script,$(1),$$(CURDIR)/tools/routed_eco.tcl,5_6_eco, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SDC_IN=$$($(1)_RESULTS)/1_2_yosys.sdc \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt)
	$$(call flow_script,$(1),$$(CURDIR)/tools/routed_shift_hold.tcl,5_7_eco_shift_hold, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SHIFT_SDC=$$(CURDIR)/constraints/$(1)_shift.sdc \
	  SHIFT_HOLD_MARGIN='$$$$(ECO_SHIFT_HOLD_MARGIN)' \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt)
	$$(call flow_script,$(1),$$(CURDIR)/flow/drc_eco.tcl,5_8_drc_eco, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SDC_IN=$$($(1)_RESULTS)/5_route.sdc \
	  DRC_REPORT=$$(CURDIR)/build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt)
	cp $$($(1)_RESULTS)/5_route.odb $$@

# Threshold swaps for leakage on a copy of the last routed database. A swap
# keeps the cell's footprint and pins, so the wires stay as routed.
build/$(1)/power/power.odb: $(if $(filter $(1),$(ROUTED_ECO_LEVELS)),build/$(1)/eco/eco.odb,build/$(1)/route/route.odb) \
    flow/vt_recover.tcl $$($(1)_CONFIG)
	mkdir -p $$(@D)
	cp $$< $$($(1)_RESULTS)/5_route.odb
	$$(call flow_script,$(1),$$(CURDIR)/flow/vt_recover.tcl,5_9_vt_recover, \
	  ODB_FILE=$$($(1)_RESULTS)/5_route.odb SDC_IN=$$($(1)_RESULTS)/5_route.sdc)
	cp $$($(1)_RESULTS)/5_route.odb $$@

# Final database, DEF, netlist and GDS. The flow's final report times on
# estimated wires, because sign-off extracts the layout itself and the
# layout tool's extraction refuses a layout that still has a router short.
build/$(1)/stamps/final.md5: build/$(1)/power/power.odb FORCE
	$$(call write_stamp,$$($(1)_CONFIG),End)

build/$(1)/layout/final.def: build/$(1)/stamps/final.md5
	mkdir -p $$(@D)
	cp build/$(1)/power/power.odb $$($(1)_RESULTS)/5_route.odb
	$$(call flow_make,$(1),do-finish do-gds RCX_RULES=)
	cp $$($(1)_RESULTS)/6_final.v $$(@D)/final.v
	cp $$($(1)_RESULTS)/6_final.sdc $$(@D)/final.sdc
	cp $$($(1)_RESULTS)/6_final.odb $$(@D)/final.odb
	cp $$($(1)_RESULTS)/6_final.gds $$(@D)/final.gds
	cp $$($(1)_RESULTS)/6_final.def $$@

build/$(1)/layout/final.gds: build/$(1)/layout/final.def

build/$(1)/layout/final.png: build/$(1)/layout/final.def flow/picture.tcl
	$$(call viewer_script,$(1),$$(CURDIR)/flow/picture.tcl,6_9_picture, \
	  DEF_FILE=$$(CURDIR)/$$< PICTURE_FILE=$$(CURDIR)/$$@)

build/$(1)/place/placed.png: build/$(1)/place/placed.def flow/picture.tcl
	$$(call viewer_script,$(1),$$(CURDIR)/flow/picture.tcl,3_7_picture, \
	  DEF_FILE=$$(CURDIR)/$$< PICTURE_FILE=$$(CURDIR)/$$@)

build/$(1)/place/check.log: build/$(1)/place/placed.def flow/check_floorplan.tcl $$($(1)_CONFIG) \
    signoff/$(1).limits.toml
	$$(call viewer_script,$(1),$$(CURDIR)/flow/check_floorplan.tcl,3_8_check, \
	  DEF_FILE=$$(CURDIR)/$$< REPORT_FILE=$$(CURDIR)/$$(@D)/placed.rpt) > $$@.tmp \
	  || { grep -E '^(PASS|FAIL|Floorplan)' $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# Sign-off runs one at a time on this machine, the early ones of other work
# included: start this only while no other writes under build/signoff.
early-$(1): build/$(1)/place/placed.def
	signoff run signoff/$(1).toml --early $$<
endef

# Side files of the placement and final stages
$(foreach level,$(LEVELS),build/$(level)/layout/final.v): %/final.v: %/final.def ;
$(foreach level,$(LEVELS),build/$(level)/place/scan_chains.rpt): %/scan_chains.rpt: %/placed.def ;

early:
	$(MAKE) early-$(PARTITION)
	$(MAKE) early-$(TOP)

PARTITION_INPUTS := flow/floorplan_partition.tcl flow/macros_partition.tcl \
  flow/pins_partition.tcl flow/pdn_partition.tcl flow/scan_swap.tcl
TOP_INPUTS := flow/floorplan_top.tcl flow/macros_top.tcl flow/pins_top.tcl \
  flow/pdn_top.tcl flow/scan_swap.tcl $(VIEWS)

$(eval $(call level_rules,$(PARTITION),$(PARTITION_INPUTS)))
$(eval $(call level_rules,$(TOP),$(TOP_INPUTS)))

include tools/handoff.mk
include flow/measure.mk

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------
# One corner a session, from an SDC without driving cells, so that no view
# takes another corner's clock-to-output or the port driver's delay.
VIEW_CORNERS := ss:slow tt:typical ff:fast

$(VIEW_DIR)/views.sdc: build/$(PARTITION)/layout/final.def
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' build/$(PARTITION)/layout/final.sdc > $@

$(VIEW_DIR)/$(PARTITION)_%.lib: $(VIEW_DIR)/views.sdc flow/views.tcl
	$(call flow_script,$(PARTITION),$(CURDIR)/flow/views.tcl,3_9_views_$*, \
	  CORNERS=$(word 2,$(subst :, ,$(filter $*:%,$(VIEW_CORNERS)))) \
	  VIEW_SDC=$(CURDIR)/$< VIEW_NAME=$(PARTITION)_$* VIEW_LIB=$(CURDIR)/$@.tmp \
	  ODB_FILE=$(CURDIR)/build/$(PARTITION)/layout/final.odb \
	  $(if $(filter ss,$*),VIEW_LEF=$(CURDIR)/$(VIEW_DIR)/$(PARTITION).lef.tmp \
	  PIN_PIECE=$(PIN_PIECE) PIN_PIECE_PHASE=$(PIN_PIECE_PHASE)))
	$(if $(filter ss,$*),mv $(VIEW_DIR)/$(PARTITION).lef.tmp $(VIEW_DIR)/$(PARTITION).lef)
	mv $@.tmp $@

$(VIEW_DIR)/$(PARTITION).lef: $(VIEW_DIR)/$(PARTITION)_ss.lib

# The abstract's supply straps are listed in pieces of the top's M7 pitch, cut
# at 4.4 um within it: the top's M7 straps lie at 6.5 to 8.1 um over the west
# partitions and 8.9 to 10.5 um over the east ones (flow/pdn_top.tcl)
PIN_PIECE       := 10.88
PIN_PIECE_PHASE := 4.4

# Views one after another, to keep to two runs at a time
$(VIEW_DIR)/$(PARTITION)_tt.lib: | $(VIEW_DIR)/$(PARTITION)_ss.lib
$(VIEW_DIR)/$(PARTITION)_ff.lib: | $(VIEW_DIR)/$(PARTITION)_tt.lib

# -----------------------------------------------------------------------------
# Top feed points
# -----------------------------------------------------------------------------
# Committed as signoff/sde_top_bumps.toml and remade from the top's floorplan
.PHONY: bumps
bumps: build/$(TOP)/floorplan/floorplan.def flow/bump_points.tcl
	$(call viewer_script,$(TOP),$(CURDIR)/flow/bump_points.tcl,2_9_bumps, \
	  DEF_FILE=$(CURDIR)/$< BUMP_PITCH=50 BUMP_PAD=16 BUMP_STEP=2 BUMP_FILE=$(CURDIR)/signoff/sde_top_bumps.toml)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, then the sign-off command on each
# level, the partition first, and the project's own checks on the final
# layouts. Every step runs; the target fails at the end if any failed.
SIGNOFF_LEVEL_CHECKS := $(foreach level,$(LEVELS),check-hold-$(level) check-slvt-$(level) \
  check-clock-tree-$(level) fourstate-$(level))
SIGNOFF_OWN_CHECKS   := scan-shift check-flat-timing check-shift-exceptions-$(TOP) check-liberty-$(TOP) \
  $(SIGNOFF_LEVEL_CHECKS) $(foreach level,$(LEVELS),build/$(level)/place/check.log)

# The runs record their figures in runs/signoff.csv, to be committed with the
# README's table
.PHONY: signoff
signoff: build/$(PARTITION)/layout/final.def $(VIEWS) build/$(TOP)/layout/final.def
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record || status=1; \
	done; \
	$(MAKE) equiv-$(PARTITION) NETLIST=build/$(PARTITION)/layout/final.v || status=1; \
	$(MAKE) equiv-$(TOP) NETLIST=build/$(TOP)/layout/final.v || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check NETLIST=build/$${check##*-}/layout/final.v \
	    PARTITION_NETLIST=build/$(PARTITION)/layout/final.v || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# The acceptance grant's wait bound for any requests, a map bank that drops
# no match while the grant's per-bank rule holds, and a bank kept busy by
# two backlogged partitions, for every pair (specification, section 4.1),
# outside CI. The tasks 'tighter', 'deeper', 'unlimited' and 'shallow' ask
# for one cycle less, a longer wait, no rule and a shorter wait, and must
# each find a counterexample.
.PHONY: proofs
BUSY_PAIRS := 01 02 03 10 12 13 20 21 23 30 31 32

proofs:
	rm -rf build/formal/grant_wait build/formal/bank_bound build/formal/bank_busy_*
	sby -f tests/formal/grant_wait.sby -d build/formal/grant_wait bound
	sby -f tests/formal/bank_bound.sby -d build/formal/bank_bound bound
	for pair in $(BUSY_PAIRS); do sby -f tests/formal/bank_busy.sby -d build/formal/bank_busy_$$pair pair_$$pair || exit 1; done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	bash tests/ci.sh
