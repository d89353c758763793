# =============================================================================
# measure.mk : own checks of the final layouts
# =============================================================================

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
HOLD_AREA_LIMIT      := 7
SLVT_SHARE_LIMIT     := 32
INSERTION_LIMIT      := 650
BLOCK_SKEW_LIMIT     := 120
PARTITION_SKEW_LIMIT := 60
# Functional clocks of each level; clk_fab reaches the top alone
JUDGED_CLOCKS_$(PARTITION) := clk_core clk_evl clk_evr
JUDGED_CLOCKS_$(TOP)       := clk_core clk_evl clk_evr clk_fab

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Cell areas come from the layout that sign-off is given. Netlists and
# parasitics come from the sign-off run of each level, which writes one SPEF
# for each corner (SS.spef, TT.spef and FF.spef).
LAYOUT_DEF_$(PARTITION)  ?= build/$(PARTITION)/layout/final.def
LAYOUT_DEF_$(TOP)        ?= build/$(TOP)/layout/final.def
LAYOUT_ODB_$(PARTITION)  ?= build/$(PARTITION)/layout/final.odb
LAYOUT_ODB_$(TOP)        ?= build/$(TOP)/layout/final.odb
LAYOUT_SDC_$(PARTITION)  ?= build/$(PARTITION)/layout/final.sdc
LAYOUT_SDC_$(TOP)        ?= build/$(TOP)/layout/final.sdc
SIGNOFF_OUT_$(PARTITION) ?= build/signoff/$(PARTITION)
SIGNOFF_OUT_$(TOP)       ?= build/signoff/$(TOP)

PARTITION_COPIES := u_partition_0 u_partition_1 u_partition_2 u_partition_3
MEASURE_CORNERS  := ss tt ff
MEASURE_MODES    := func shift
CORNER_NAME_ss   := SS
CORNER_NAME_tt   := TT
CORNER_NAME_ff   := FF

# Figures that signoff/pending lists as misses, as flat_timing/setup/func/ss
FLAT_TIMING_KNOWN_MISSES ?= $(shell sed -n 's|^flat_timing/\([^[:space:]]*\).*|\1|p' signoff/pending)

# Platform Liberty of one corner (SS, TT or FF), every flavour, with the
# macros' views. The partition's own view is left out, because its netlist is
# linked in its place.
MEASURE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_GROUPS  := AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
measure_libs = $(foreach flavour,RVT LVT SLVT,$(foreach group,$(MEASURE_GROUPS), \
  $(wildcard $(MEASURE_LIB_DIR)/asap7sc7p5t_$(firstword $(subst :, ,$(group)))_$(flavour)_$(1)_nldm_$(lastword $(subst :, ,$(group))).lib*))) \
  $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_32x46,$(MEASURE_LIB_DIR)/$(macro).lib)

# Flat design at one corner: $(call flat_inputs,CORNER)
flat_inputs = \
  TIMING_NETLISTS='$(CURDIR)/$(SIGNOFF_OUT_$(TOP))/layout/final.v $(CURDIR)/$(SIGNOFF_OUT_$(PARTITION))/layout/final.v' \
  TIMING_SPEF=$(CURDIR)/$(SIGNOFF_OUT_$(TOP))/parasitics/$(CORNER_NAME_$(1)).spef \
  PARTITION_SPEF=$(CURDIR)/$(SIGNOFF_OUT_$(PARTITION))/parasitics/$(CORNER_NAME_$(1)).spef \
  PARTITION_COPIES='$(PARTITION_COPIES)' \
  TIMING_LIBS='$(call measure_libs,$(CORNER_NAME_$(1)))'

# -----------------------------------------------------------------------------
# Cell counts of one level
# -----------------------------------------------------------------------------
define measure_level_rules
.PHONY: check-hold-$(1) check-slvt-$(1) report-hold-classes-$(1)

check-hold-$(1):
	$$(call viewer_script,$(1),$$(CURDIR)/flow/hold_buffers.tcl,measure_hold_buffers, \
	  DEF_FILE=$$(CURDIR)/$$(LAYOUT_DEF_$(1)) HOLD_AREA_LIMIT=$$(HOLD_AREA_LIMIT))

check-slvt-$(1):
	$$(call viewer_script,$(1),$$(CURDIR)/flow/slvt_share.tcl,measure_slvt_share, \
	  DEF_FILE=$$(CURDIR)/$$(LAYOUT_DEF_$(1)) SLVT_SHARE_LIMIT=$$(SLVT_SHARE_LIMIT))

# Hold buffers by the class of path that they sit on, a report only
report-hold-classes-$(1):
	$$(call viewer_script,$(1),$$(CURDIR)/flow/hold_classes.tcl,measure_hold_classes, \
	  DEF_FILE=$$(CURDIR)/$$(LAYOUT_DEF_$(1)))
endef

$(eval $(call measure_level_rules,$(PARTITION)))
$(eval $(call measure_level_rules,$(TOP)))

# -----------------------------------------------------------------------------
# Clock trees at SS
# -----------------------------------------------------------------------------
# The partition alone is held to its own share of the skew.
.PHONY: check-clock-tree-$(PARTITION) check-clock-tree-$(TOP)
check-clock-tree-$(PARTITION):
	$(call flow_script,$(PARTITION),$(CURDIR)/flow/clock_tree.tcl,measure_clock_tree, \
	  TIMING_NETLISTS=$(CURDIR)/$(SIGNOFF_OUT_$(PARTITION))/layout/final.v \
	  TIMING_SPEF=$(CURDIR)/$(SIGNOFF_OUT_$(PARTITION))/parasitics/$(CORNER_NAME_ss).spef \
	  PARTITION_SPEF= PARTITION_COPIES= TIMING_LIBS='$(call measure_libs,$(CORNER_NAME_ss))' \
	  TIMING_SDC=$(CURDIR)/constraints/$(PARTITION)_func.sdc \
	  INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) \
	  PARTITION_SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) JUDGED_CLOCKS='$(JUDGED_CLOCKS_$(PARTITION))')

check-clock-tree-$(TOP):
	$(call flow_script,$(TOP),$(CURDIR)/flow/clock_tree.tcl,measure_clock_tree, \
	  $(call flat_inputs,ss) TIMING_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc \
	  INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(BLOCK_SKEW_LIMIT) \
	  PARTITION_SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) JUDGED_CLOCKS='$(JUDGED_CLOCKS_$(TOP))')

# The same at TT and FF, for the insertion delays of the integration notes
define clock_tree_report_rule
.PHONY: report-clock-tree-$$(TOP)-$(1)
report-clock-tree-$$(TOP)-$(1):
	$$(call flow_script,$$(TOP),$$(CURDIR)/flow/clock_tree.tcl,measure_clock_tree_$(1), \
	  $$(call flat_inputs,$(1)) TIMING_SDC=$$(CURDIR)/constraints/$$(TOP)_func.sdc \
	  INSERTION_LIMIT=$$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$$(BLOCK_SKEW_LIMIT) \
	  PARTITION_SKEW_LIMIT=$$(PARTITION_SKEW_LIMIT) JUDGED_CLOCKS='$$(JUDGED_CLOCKS_$$(TOP))')
endef

$(foreach corner,tt ff,$(eval $(call clock_tree_report_rule,$(corner))))

# -----------------------------------------------------------------------------
# Shift-mode hold exceptions of the top
# -----------------------------------------------------------------------------
# Each endpoint must be a scan flop's D input whose SE follows scan_en, or a
# synchronizer first stage that feeds only its second stage
SHIFT_SDC_$(TOP) ?= constraints/$(TOP)_shift.sdc

.PHONY: check-shift-exceptions-$(TOP)
check-shift-exceptions-$(TOP):
	$(call viewer_script,$(TOP),$(CURDIR)/flow/shift_exceptions.tcl,measure_shift_exceptions, \
	  DEF_FILE=$(CURDIR)/$(LAYOUT_DEF_$(TOP)) SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC_$(TOP)))

# -----------------------------------------------------------------------------
# Abstracts against the committed lists
# -----------------------------------------------------------------------------
# The outline and pins of each level must stay as listed, because the chip's
# floorplan and the top's were made with them. The lists in tests/cases are
# written by flow/abstract_list.tcl and are remade only when a change is
# meant to move a pin. The top's list is release 1.1's; the partition's was
# remade when the acceptance grant gained acc_strips. Both levels are
# checked before the target fails.
ABSTRACT_LEF_$(PARTITION) ?= $(VIEW_DIR)/$(PARTITION).lef
ABSTRACT_LEF_$(TOP)       ?= $(HANDOFF_DIR)/$(TOP)/$(TOP).lef

abstract_check = tclsh flow/abstract_check.tcl $(ABSTRACT_LEF_$(1)) tests/cases/$(1)_abstract.txt

.PHONY: check-abstract $(foreach level,$(LEVELS),check-abstract-$(level))
check-abstract:
	status=0; \
	$(foreach level,$(LEVELS),$(call abstract_check,$(level)) || status=1;) \
	exit $$status

$(foreach level,$(LEVELS),check-abstract-$(level)): check-abstract-%:
	$(call abstract_check,$*)

# -----------------------------------------------------------------------------
# Flat timing of the top
# -----------------------------------------------------------------------------
# One session for each mode and corner, each with its own parasitics
FLAT_TIMING_CHECKS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),check-flat-timing-$(mode)-$(corner)))

.PHONY: check-flat-timing $(FLAT_TIMING_CHECKS)
check-flat-timing: $(FLAT_TIMING_CHECKS)

define flat_timing_rule
check-flat-timing-$(1)-$(2):
	$$(call flow_script,$$(TOP),$$(CURDIR)/flow/flat_timing.tcl,measure_flat_timing_$(1)_$(2), \
	  $$(call flat_inputs,$(2)) TIMING_SDC=$$(CURDIR)/constraints/$$(TOP)_$(1).sdc \
	  PARTITION_SDC=$$(CURDIR)/constraints/$$(PARTITION)_$(1).sdc \
	  TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_KNOWN_MISSES='$$(FLAT_TIMING_KNOWN_MISSES)')
endef

$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
  $(eval $(call flat_timing_rule,$(mode),$(corner)))))

# -----------------------------------------------------------------------------
# Timing model of the top
# -----------------------------------------------------------------------------
# Each corner's model against the routed top's own port timing under the
# functional budgets, with the same SPEF and partition views. Output arcs are
# read at the budgets' load. LIBERTY_MODEL_ss, _tt and _ff name the models.
LIBERTY_TOLERANCE_PCT := 2
LIBERTY_TOLERANCE_PS  := 2
LIBERTY_OUTPUT_LOAD   := 10
LIBERTY_CHECKS        := $(foreach corner,$(MEASURE_CORNERS),check-liberty-$(TOP)-$(corner))

.PHONY: check-liberty-$(TOP) $(LIBERTY_CHECKS)
check-liberty-$(TOP): $(LIBERTY_CHECKS)

define liberty_check_rule
LIBERTY_MODEL_$(1) ?= $$(HANDOFF_DIR)/$$(TOP)/$$(TOP)_$(1).lib

check-liberty-$$(TOP)-$(1): $$(LIBERTY_MODEL_$(1)) $$(HANDOFF_DIR)/$$(TOP)/$$(TOP)_func.sdc $$(HANDOFF_DIR)/$$(TOP)/$$(TOP).spef
	$$(call flow_script,$$(TOP),$$(CURDIR)/flow/liberty_check.tcl,measure_liberty_$(1), \
	  VIEW_DIR=$$(abspath $$(call handoff_views)) ODB_FILE=$$(abspath $$(call handoff_layout,$$(TOP))/final.odb) \
	  CORNERS=$$(call handoff_corner,$(1)) CHECK_LIB=$$(abspath $$(LIBERTY_MODEL_$(1))) \
	  CHECK_SDC=$$(CURDIR)/$$(HANDOFF_DIR)/$$(TOP)/$$(TOP)_func.sdc CHECK_SPEF=$$(CURDIR)/$$(HANDOFF_DIR)/$$(TOP)/$$(TOP).spef \
	  CHECK_TOLERANCE_PCT=$$(LIBERTY_TOLERANCE_PCT) CHECK_TOLERANCE_PS=$$(LIBERTY_TOLERANCE_PS) \
	  CHECK_OUTPUT_LOAD=$$(LIBERTY_OUTPUT_LOAD))
endef

$(foreach corner,$(MEASURE_CORNERS),$(eval $(call liberty_check_rule,$(corner))))

# -----------------------------------------------------------------------------
# Workload power by group, unit and flavour
# -----------------------------------------------------------------------------
# A report on the sign-off run of each level, with its activity, parasitics
# and libraries at TT. At the top each partition copy counts with the figure
# of the partition's own run.
POWER_REPORT_DIR := build/measure
POWER_LIBS       := $(filter-out $(MEASURE_LIB_DIR)/fake%,$(call measure_libs,TT))

define power_report_rule
.PHONY: report-power-$(1)
report-power-$(1):
	mkdir -p $$(POWER_REPORT_DIR)/$(1)
	$$(call flow_script,$(1),$$(CURDIR)/flow/power_breakdown.tcl,measure_power_breakdown, \
	  SIGNOFF_OUT=$$(abspath $$(SIGNOFF_OUT_$(1))) POWER_LIBS='$$(POWER_LIBS)' \
	  POWER_LIMITS=$$(CURDIR)/signoff/$(1).limits.toml HARDENED_RUNS='$(2)' \
	  POWER_REPORT=$$(abspath $$(POWER_REPORT_DIR)/$(1)/power_breakdown.rpt))
endef

$(eval $(call power_report_rule,$(PARTITION),))
$(eval $(call power_report_rule,$(TOP),$(PARTITION)=$$(abspath $$(SIGNOFF_OUT_$(PARTITION)))/report.json))

# Flop output toggles by unit in the sign-off run's workload, the basis for
# clock gates on register groups whose data holds
.PHONY: $(foreach level,$(LEVELS),report-register-activity-$(level))
$(foreach level,$(LEVELS),report-register-activity-$(level)): report-register-activity-%:
	tclsh flow/register_activity.tcl $(SIGNOFF_OUT_$*)/activity/activity.tcl

# -----------------------------------------------------------------------------
# All measurements
# -----------------------------------------------------------------------------
# Sessions one after another, each on the flow's thread count
.NOTPARALLEL: check-flat-timing check-liberty-$(TOP) measure

.PHONY: measure
measure: $(foreach level,$(LEVELS),check-hold-$(level) check-slvt-$(level) check-clock-tree-$(level)) \
  check-shift-exceptions-$(TOP) check-flat-timing check-liberty-$(TOP)

# -----------------------------------------------------------------------------
# Hold drift between the flow, sign-off and flat timing
# -----------------------------------------------------------------------------
# Hold slack at each corner of every endpoint within DRIFT_WINDOW, from the
# flow's own extraction, from sign-off's SPEF and from the flat design, in each
# mode, and the drift of each against sign-off's. The drift sets the hold
# margins (specification, section 5.4). A report only. In shift the
# synchronizer first stages are left out of the flat comparison, because the
# top's constraints give them no hold check in that mode.
DRIFT_WINDOW   := 0.1
DRIFT_REPAIRED := 0.030
DRIFT_DIR      := build/measure
DRIFT_CORNERS  ?= $(MEASURE_CORNERS)
# The flow's own session holds its slow and fast corners, and its SDC names
# the slow library for the port drivers, so TT is read beside the slow one.
FLOW_CORNERS_ss := slow fast
FLOW_CORNERS_tt := slow typical
FLOW_CORNERS_ff := slow fast
FLOW_SCENE_ss   := slow
FLOW_SCENE_tt   := typical
FLOW_SCENE_ff   := fast
drift_libs_$(PARTITION) = $(call measure_libs,$(CORNER_NAME_$(1)))
drift_libs_$(TOP)       = $(call measure_libs,$(CORNER_NAME_$(1))) $(CURDIR)/build/$(PARTITION)/views/$(PARTITION)_$(1).lib
drift_flow_sdc_func     = $(CURDIR)/$(LAYOUT_SDC_$(1))
drift_flow_sdc_shift    = $(CURDIR)/constraints/$(1)_shift.sdc

# $(call hold_drift_rules,LEVEL,MODE,CORNER)
define hold_drift_rules
$(DRIFT_DIR)/$(1)/hold_flow_$(2)_$(3).tsv: FORCE
	mkdir -p $$(@D)
	$$(call flow_script,$(1),$$(CURDIR)/flow/hold_drift.tcl,measure_hold_drift_flow_$(2)_$(3), \
	  DRIFT_SOURCE=flow CORNERS='$$(FLOW_CORNERS_$(3))' DRIFT_SCENE=$$(FLOW_SCENE_$(3)) ODB_FILE=$$(CURDIR)/$$(LAYOUT_ODB_$(1)) \
	  DRIFT_SDC=$$(call drift_flow_sdc_$(2),$(1)) DRIFT_WINDOW=$$(DRIFT_WINDOW) DRIFT_OUT=$$(CURDIR)/$$@)

$(DRIFT_DIR)/$(1)/hold_signoff_$(2)_$(3).tsv: FORCE
	mkdir -p $$(@D)
	$$(call flow_script,$(1),$$(CURDIR)/flow/hold_drift.tcl,measure_hold_drift_signoff_$(2)_$(3), \
	  DRIFT_SOURCE=signoff ODB_FILE=$$(CURDIR)/$$(LAYOUT_ODB_$(1)) \
	  DRIFT_LIBS='$$(call drift_libs_$(1),$(3))' \
	  DRIFT_SPEF=$$(CURDIR)/$$(SIGNOFF_OUT_$(1))/parasitics/$$(CORNER_NAME_$(3)).spef \
	  DRIFT_SDC=$$(CURDIR)/$$(SIGNOFF_OUT_$(1))/timing/$(2)/$$(CORNER_NAME_$(3))/effective.sdc \
	  DRIFT_WINDOW=$$(DRIFT_WINDOW) DRIFT_OUT=$$(CURDIR)/$$@)
endef

# $(call hold_flat_rule,MODE,CORNER)
define hold_flat_rule
$(DRIFT_DIR)/flat/hold_flat_$(1)_$(2).tsv: FORCE
	mkdir -p $$(@D)
	$$(call flow_script,$$(TOP),$$(CURDIR)/flow/hold_drift.tcl,measure_hold_drift_flat_$(1)_$(2), \
	  DRIFT_SOURCE=flat $$(call flat_inputs,$(2)) DRIFT_LIBS='$$(call measure_libs,$$(CORNER_NAME_$(2)))' \
	  DRIFT_SDC=$$(CURDIR)/$$(SIGNOFF_OUT_$$(TOP))/timing/$(1)/$$(CORNER_NAME_$(2))/effective.sdc \
	  DRIFT_WINDOW=$$(DRIFT_WINDOW) DRIFT_OUT=$$(CURDIR)/$$@)
endef

$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
  $(eval $(call hold_drift_rules,$(PARTITION),$(mode),$(corner))) \
  $(eval $(call hold_drift_rules,$(TOP),$(mode),$(corner))) \
  $(eval $(call hold_flat_rule,$(mode),$(corner)))))

drift_files = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(DRIFT_CORNERS), \
  $(DRIFT_DIR)/$(1)/hold_flow_$(mode)_$(corner).tsv $(DRIFT_DIR)/$(1)/hold_signoff_$(mode)_$(corner).tsv \
  $(DRIFT_DIR)/flat/hold_flat_$(mode)_$(corner).tsv))

.PHONY: report-hold-drift-$(PARTITION) report-hold-drift-$(TOP)
report-hold-drift-$(PARTITION): $(call drift_files,$(PARTITION))
	@for corner in $(DRIFT_CORNERS); do for mode in $(MEASURE_MODES); do \
	  echo "flow against sign-off, $(PARTITION), $$mode, $$corner"; \
	  tclsh flow/hold_drift_compare.tcl $(DRIFT_DIR)/$(PARTITION)/hold_signoff_$${mode}_$$corner.tsv \
	    $(DRIFT_DIR)/$(PARTITION)/hold_flow_$${mode}_$$corner.tsv $(DRIFT_REPAIRED) || exit 1; \
	  echo "flat against sign-off of $(PARTITION) alone, $$mode, $$corner"; \
	  exclude=; [ $$mode = shift ] && exclude='*.stage1*/D'; \
	  tclsh flow/hold_drift_compare.tcl $${exclude:+-exclude "$$exclude"} \
	    $(DRIFT_DIR)/$(PARTITION)/hold_signoff_$${mode}_$$corner.tsv \
	    $(DRIFT_DIR)/flat/hold_flat_$${mode}_$$corner.tsv $(DRIFT_REPAIRED) $(PARTITION_COPIES) || exit 1; \
	done; done

report-hold-drift-$(TOP): $(call drift_files,$(TOP))
	@for corner in $(DRIFT_CORNERS); do for mode in $(MEASURE_MODES); do \
	  echo "flow against sign-off, $(TOP), $$mode, $$corner"; \
	  tclsh flow/hold_drift_compare.tcl $(DRIFT_DIR)/$(TOP)/hold_signoff_$${mode}_$$corner.tsv \
	    $(DRIFT_DIR)/$(TOP)/hold_flow_$${mode}_$$corner.tsv $(DRIFT_REPAIRED) || exit 1; \
	  echo "flat against sign-off of $(TOP) alone, $$mode, $$corner"; \
	  tclsh flow/hold_drift_compare.tcl $(DRIFT_DIR)/$(TOP)/hold_signoff_$${mode}_$$corner.tsv \
	    $(DRIFT_DIR)/flat/hold_flat_$${mode}_$$corner.tsv $(DRIFT_REPAIRED) || exit 1; \
	done; done
