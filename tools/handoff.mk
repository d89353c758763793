# =============================================================================
# handoff.mk : views of both levels for chip integration
# =============================================================================

# The views are made from the routed layouts under HANDOFF_SOURCE, which
# another build folder's path can replace. The partition's abstract, timing
# views and SPEF are those that the top was built with.
HANDOFF_SOURCE  ?= build
HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := ss:slow tt:typical ff:fast
HANDOFF_MODES   := func shift

handoff_layout = $(HANDOFF_SOURCE)/$(1)/layout
handoff_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))
handoff_views  = $(HANDOFF_SOURCE)/$(PARTITION)/views

# Every view of one level: $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .gds .lef .v .spef \
  $(foreach corner,ss tt ff,_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The final database is written with the final DEF
$(foreach level,$(LEVELS),build/$(level)/layout/final.odb): %/final.odb: %/final.def ;

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

# -----------------------------------------------------------------------------
# Layout, netlist and interface constraints of one level
# -----------------------------------------------------------------------------
# The merged GDS holds no layout for the SRAM and FIFO macros, which the kit
# gives as abstracts only. Each mode's constraints are written as the routed
# layout resolves them, one mode a session, since a second mode is not timed
# in the same session and its budgets would lose their reference register.
# $(1) level, $(2) SPEF option of the functional session, $(3) level's SPEF
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_layout,$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_layout,$(1))/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_func.sdc: $(call handoff_layout,$(1))/final.odb flow/handoff_views.tcl \
    constraints/$(1)_func.sdc $(call handoff_views)/$(PARTITION)_ss.lib
	mkdir -p $$(@D)
	$$(call flow_script,$(1),$$(CURDIR)/flow/handoff_views.tcl,7_1_handoff_func, \
	  VIEW_DIR=$$(abspath $$(call handoff_views)) ODB_FILE=$$(abspath $$<) CORNERS=slow $(2) \
	  MODE_SDC_IN=$$(CURDIR)/constraints/$(1)_func.sdc MODE_SDC_OUT=$$(CURDIR)/$$@.tmp)
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call flow_script,$(1),$$(CURDIR)/flow/handoff_views.tcl,7_1_handoff_shift, \
	  VIEW_DIR=$$(abspath $$(call handoff_views)) ODB_FILE=$$(abspath $$(call handoff_layout,$(1))/final.odb) \
	  CORNERS=slow VIEW_SPEF_IN=$(3) \
	  MODE_SDC_IN=$$(CURDIR)/constraints/$(1)_shift.sdc MODE_SDC_OUT=$$(CURDIR)/$$@.tmp)
	mv $$@.tmp $$@
endef

$(eval $(call handoff_level_rules,$(PARTITION),VIEW_SPEF_IN=$(abspath $(call handoff_views))/$(PARTITION)_ss.spef,$(abspath $(call handoff_views))/$(PARTITION)_ss.spef))
$(eval $(call handoff_level_rules,$(TOP),VIEW_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(TOP)/$(TOP).spef,$(CURDIR)/$(HANDOFF_DIR)/$(TOP)/$(TOP).spef))

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).lef: $(call handoff_views)/$(PARTITION).lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_%.lib: $(call handoff_views)/$(PARTITION)_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).spef: $(call handoff_views)/$(PARTITION)_ss.lib
	mkdir -p $(@D)
	cp $(call handoff_views)/$(PARTITION)_ss.spef $@

# -----------------------------------------------------------------------------
# Top timing views
# -----------------------------------------------------------------------------
# Functional mode, from the SPEF of the constraints' session and without the
# ports' driving cells. Each session loads one corner, as a model written
# with several corners loaded takes the slow delays. The partitions enter
# with the views that the top was built with. The slow session also writes
# the abstract.
TOP_HANDOFF      := $(HANDOFF_DIR)/$(TOP)
TOP_HANDOFF_WORK := build/$(TOP)/handoff

$(TOP_HANDOFF)/$(TOP).spef: $(TOP_HANDOFF)/$(TOP)_func.sdc

$(TOP_HANDOFF_WORK)/views.sdc: $(TOP_HANDOFF)/$(TOP)_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF_WORK)/views.sdc $(TOP_HANDOFF)/$(TOP).spef flow/views.tcl \
    $(call handoff_views)/$(PARTITION)_%.lib
	$(call flow_script,$(TOP),$(CURDIR)/flow/views.tcl,7_2_handoff_$*, \
	  VIEW_DIR=$(abspath $(call handoff_views)) ODB_FILE=$(abspath $(call handoff_layout,$(TOP))/final.odb) \
	  VIEW_SDC=$(CURDIR)/$< VIEW_SPEF_IN=$(CURDIR)/$(TOP_HANDOFF)/$(TOP).spef \
	  CORNERS=$(call handoff_corner,$*) VIEW_NAME=$(TOP)_$* VIEW_LIB=$(CURDIR)/$@.tmp \
	  $(if $(filter ss,$*),VIEW_LEF=$(CURDIR)/$(TOP_HANDOFF)/$(TOP).lef.tmp))
	$(if $(filter ss,$*),mv $(TOP_HANDOFF)/$(TOP).lef.tmp $(TOP_HANDOFF)/$(TOP).lef)
	mv $@.tmp $@

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF)/$(TOP)_ss.lib

# Sessions one after another, to keep to two runs at a time
$(TOP_HANDOFF)/$(TOP)_ss.lib: | $(TOP_HANDOFF)/$(TOP)_shift.sdc
$(TOP_HANDOFF)/$(TOP)_tt.lib: | $(TOP_HANDOFF)/$(TOP)_ss.lib
$(TOP_HANDOFF)/$(TOP)_ff.lib: | $(TOP_HANDOFF)/$(TOP)_tt.lib
