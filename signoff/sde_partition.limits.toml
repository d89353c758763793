# Piapiac-SDE partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000                 # ceiling: twice the planned 65,000

[limits]
ir_drop_pct = 0.5              # share of the 2% rail budget inside a partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.6944          # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.008, 0.0208]

[[timing.clock]]
name = "clk_evl"
modes = ["func"]
period_ns = 2.7778
uncertainty_ns = [0.008, 0.0833]

[[timing.clock]]
name = "clk_evr"
modes = ["func"]
period_ns = 2.7778
uncertainty_ns = [0.008, 0.0833]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_32x46 = 0.4

[[goal]]
figure = "bench_core_cycles_per_event"
max = 4.0

[[goal]]
figure = "bench_burst_lost_events"
max = 0

# outline at RTL freeze: 62% utilization of the frozen netlist, with the
# die ring and the snapping of the outline to the top's pin tracks
[[goal]]
figure = "die_area_um2"
max = 19100
