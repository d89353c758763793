# =============================================================================
# sde_partition_shift.sdc : partition constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The top muxes scan_clk onto all three clock pins in test mode, so one clock
# times the chains across the core and both link trees
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_evl clk_evr}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# Shift mode holds scan enable and the test clocking on
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Test ports take 20% of the scan period outside. Every other data port is
# timed to scan_clk alike, since all flops shift on it.
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival scan_clk]

# Test: chain ends
set_input_delay  {*}$test_clock -max 2000 [get_ports scan_in*]
set_input_delay  {*}$test_clock -min    0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$test_clock -min    0 [get_ports scan_out*]

# Core: configuration, grant, matches and status
set_input_delay  {*}$test_clock -max 2000 [get_ports {cfg_* acc_gnt}]
set_input_delay  {*}$test_clock -min    0 [get_ports {cfg_* acc_gnt}]
set_output_delay {*}$test_clock -max 2000 [get_ports {match_* acc_req acc_strips* stat_busy}]
set_output_delay {*}$test_clock -min    0 [get_ports {match_* acc_req acc_strips* stat_busy}]

# Links: decoded entries and FIFO status
set_input_delay  {*}$test_clock -max 2000 [get_ports {evl_* evr_*}]
set_input_delay  {*}$test_clock -min    0 [get_ports {evl_* evr_*}]
set_output_delay {*}$test_clock -max 2000 [get_ports {stat_evl_* stat_evr_*}]
set_output_delay {*}$test_clock -min    0 [get_ports {stat_evl_* stat_evr_*}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Raw resets are asserted at any time and reach only their reset synchronizers,
# so each keeps the functional bound of one core period and no hold check
set_max_delay 694.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
# Raw resets: synchronized in every domain that they clear, no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
