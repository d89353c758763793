# Piapiac-SDE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 of the top's own

[limits]
ir_drop_pct = 1.5              # share of the 2% rail budget at the top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# link data comes with its forwarded clock
[[timing.port]]
name = ["evl_*", "evr_*"]
modes = ["func"]
input_ns = [1.25, 1.25]
against = "pin"

# rst_fab_n is the bus reset, released in step with clk_fab
[[timing.port]]
name = ["ahb_*", "rst_fab_n"]
modes = ["func"]
input_ns = [1.25, 1.25]
output_ns = [1.0, 1.0]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.3, 0.3]
output_ns = [0.3, 0.3]

[power]
macro_mw.fakeram7_256x256 = 3.0

[[goal]]
figure = "bench_core_cycles_per_event"
max = 4.0

[[goal]]
figure = "bench_burst_lost_events"
max = 0

# outline at RTL freeze: four partitions at 62% utilization, channels of at
# most 12 um, the west strip with the PLL keep-out and the map region, in a
# die about twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 170000
