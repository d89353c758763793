# =============================================================================
# scan_sim.mk : scan shift simulation in poppy
# =============================================================================

SCAN_SIMULATOR   ?= poppy
SCAN_SIM_THREADS ?= 4
SCAN_SIM_DIR     ?= build/scan_shift
SCAN_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists and chain reports; the partition's pair serves its four copies at
# the top
SCAN_PARTITION_NETLIST ?= build/sde_partition/layout/final.v
SCAN_PARTITION_REPORT  ?= build/sde_partition/place/scan_chains.rpt
SCAN_TOP_NETLIST       ?= build/sde_top/layout/final.v
SCAN_TOP_REPORT        ?= build/sde_top/place/scan_chains.rpt
SCAN_TOP_SHIFT_SDC     ?= constraints/sde_top_shift.sdc

SCAN_BENCH_DIR    := tests/scan_shift
SCAN_BENCH        := $(SCAN_BENCH_DIR)/scan_shift_pkg.sv $(SCAN_BENCH_DIR)/scan_shift_checker.sv
SCAN_TOP_PROBES   := $(SCAN_SIM_DIR)/sde_top/exception_probes.sv
SCAN_MACRO_MODELS := macros/fakeram7_64x256.sv macros/fakeregfile_32x46.sv macros/fakeram7_256x256.sv
SCAN_CELL_MODELS  := $(foreach flavour,R L SL,$(SCAN_SIM_DIR)/cells/asap7_$(flavour).v)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's models name only the RVT cells, so the LVT and SLVT copies differ
# in the name suffix alone. Each flop and latch output gets 10 ps, so that a
# new value can never reach the next flop on the same edge, however deep the
# clock tree in front of that flop is.
$(SCAN_SIM_DIR)/cells/asap7_%.v: $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #(0.01) (\2, \3);/' \
	    $(SCAN_CELL_DIR)/asap7sc7p5t_*.v $(SCAN_CELL_DIR)/empty.v > $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Exception probes
# -----------------------------------------------------------------------------
# The endpoints of the top's shift-mode hold exceptions, found in the netlist
# by the shift SDC's own patterns
$(SCAN_TOP_PROBES): $(SCAN_TOP_NETLIST) $(SCAN_TOP_SHIFT_SDC) $(SCAN_BENCH_DIR)/exception_endpoints.py \
    $(SCAN_CELL_MODELS)
	mkdir -p $(@D)
	python3 $(SCAN_BENCH_DIR)/exception_endpoints.py --sdc $(SCAN_TOP_SHIFT_SDC) \
	  --netlist $(SCAN_TOP_NETLIST) --top sde_top --scope scan_shift_top_tb.dut \
	  --cells $(SCAN_CELL_MODELS) --output $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Shift runs
# -----------------------------------------------------------------------------
# $(call scan_shift,LEVEL,BENCH,NETLISTS,PLUSARGS,VERDICT)
# The run passes only when the simulator exits 0 and the bench printed its
# verdict for every chain, and the line VERDICT where one is given.
define scan_shift
	mkdir -p $(SCAN_SIM_DIR)/$(1)
	$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_SIM_THREADS) \
	  --top $(2) $(addprefix -v ,$(SCAN_CELL_MODELS)) $(SCAN_MACRO_MODELS) $(3) \
	  $(SCAN_BENCH) $(SCAN_BENCH_DIR)/$(2).sv $(4) > $(SCAN_SIM_DIR)/$(1)/shift.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^  |scan shift|shift exceptions' $(SCAN_SIM_DIR)/$(1)/shift.log; \
	test $$status -eq 0 && grep -q '^scan shift: all [0-9]* chains passed' $(SCAN_SIM_DIR)/$(1)/shift.log \
	  $(if $(5),&& grep -q '^$(strip $(5))' $(SCAN_SIM_DIR)/$(1)/shift.log)
endef

.PHONY: scan-shift scan-shift-sde_partition scan-shift-sde_top
scan-shift: scan-shift-sde_partition scan-shift-sde_top

scan-shift-sde_partition: $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT) $(SCAN_CELL_MODELS) \
    $(SCAN_BENCH) $(SCAN_BENCH_DIR)/scan_shift_partition_tb.sv
	$(call scan_shift,sde_partition,scan_shift_partition_tb,$(SCAN_PARTITION_NETLIST), \
	  +scan_report=$(SCAN_PARTITION_REPORT))

SCAN_TOP_BENCH := $(SCAN_TOP_PROBES) $(SCAN_BENCH_DIR)/scan_shift_exception_checker.sv

scan-shift-sde_top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_PARTITION_NETLIST) \
    $(SCAN_PARTITION_REPORT) $(SCAN_CELL_MODELS) $(SCAN_BENCH) $(SCAN_TOP_BENCH) \
    $(SCAN_BENCH_DIR)/scan_shift_top_tb.sv
	$(call scan_shift,sde_top,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_BENCH), \
	  +scan_report=$(SCAN_TOP_REPORT) +partition_report=$(SCAN_PARTITION_REPORT),shift exceptions: all checks passed)
