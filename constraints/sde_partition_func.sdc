# =============================================================================
# sde_partition_func.sdc : partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period  694.4 [get_ports clk_core]
create_clock -name clk_evl  -period 2777.8 [get_ports clk_evl]
create_clock -name clk_evr  -period 2777.8 [get_ports clk_evr]

set_clock_uncertainty -setup 20.8 [get_clocks clk_core]
set_clock_uncertainty -setup 83.3 [get_clocks {clk_evl clk_evr}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk_core clk_evl clk_evr}]

# Functional mode holds scan shift and the test clocking off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port faces a top flop in the spine, 20 to 150 um away. Outside the
# partition a path spends the flop's clock-to-output (about 60 ps at SS), up to
# 150 um of buffered wire (about 80 ps) and up to 120 ps of skew between the
# levels, about 260 ps. The top therefore gets 40% of the period each way, and
# the partition keeps 60% less uncertainty (395.8 ps at clk_core) for its own
# pin-to-flop or flop-to-pin path. Hold takes no credit for the top flop.
source /opt/signoff/sdc.tcl

# Core: configuration, grant, matches and status
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max 277.76 [get_ports {cfg_* acc_gnt}]
set_input_delay  {*}$core_clock -min    0.0 [get_ports {cfg_* acc_gnt}]
set_output_delay {*}$core_clock -max 277.76 [get_ports {match_* acc_req acc_strips* stat_busy}]
set_output_delay {*}$core_clock -min    0.0 [get_ports {match_* acc_req acc_strips* stat_busy}]

# Test: chain ends, timed with the core ports
set_input_delay  {*}$core_clock -max 277.76 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min    0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 277.76 [get_ports scan_out*]
set_output_delay {*}$core_clock -min    0.0 [get_ports scan_out*]

# Left link: decoded entries and FIFO status
set left_clock [at_mean_arrival clk_evl]
set_input_delay  {*}$left_clock -max 1111.12 [get_ports evl_*]
set_input_delay  {*}$left_clock -min     0.0 [get_ports evl_*]
set_output_delay {*}$left_clock -max 1111.12 [get_ports stat_evl_*]
set_output_delay {*}$left_clock -min     0.0 [get_ports stat_evl_*]

# Right link: decoded entries and FIFO status
set right_clock [at_mean_arrival clk_evr]
set_input_delay  {*}$right_clock -max 1111.12 [get_ports evr_*]
set_input_delay  {*}$right_clock -min     0.0 [get_ports evr_*]
set_output_delay {*}$right_clock -max 1111.12 [get_ports stat_evr_*]
set_output_delay {*}$right_clock -min     0.0 [get_ports stat_evr_*]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Left FIFO write side to the core: Gray write pointer and reset state into
# two-flop synchronizers, bounded to one core period so that a pointer settles
# before its next step can be sampled
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_evl] -to [get_clocks clk_core]
# Left FIFO write side to the core: synchronizers take the crossing, so hold
# between the unrelated clocks has no meaning
set_false_path -hold -from [get_clocks clk_evl] -to [get_clocks clk_core]

# Core to the left FIFO write side: Gray read pointer and reset state into
# two-flop synchronizers, bounded to one core period
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_evl]
# Core to the left FIFO write side: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_evl]

# Right FIFO write side to the core: as the left
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_evr] -to [get_clocks clk_core]
# Right FIFO write side to the core: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_evr] -to [get_clocks clk_core]

# Core to the right FIFO write side: as the left
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_evr]
# Core to the right FIFO write side: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_evr]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Raw resets are asserted at any time and reach only their reset synchronizers,
# so each gets one core period to them and no hold check
set_max_delay 694.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
# Raw resets: synchronized in every domain that they clear, no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
