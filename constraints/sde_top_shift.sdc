# =============================================================================
# sde_top_shift.sdc : top-level constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# Shift mode: the clock muxes pass scan_clk to every functional tree, and scan
# enable is on
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The clock muxes drop the functional clocks in shift, so their pins are held at 0
set_case_analysis 0 [get_ports {clk_core clk_evl clk_evr clk_fab}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The map macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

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

# Links
set_input_delay  {*}$test_clock -max 2000 [get_ports {evl_valid evl_data* evr_valid evr_data*}]
set_input_delay  {*}$test_clock -min    0 [get_ports {evl_valid evl_data* evr_valid evr_data*}]

# AHB-Lite, with the bus reset
set_input_delay  {*}$test_clock -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set_input_delay  {*}$test_clock -min    0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set_output_delay {*}$test_clock -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$test_clock -min    0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Map stream
set_input_delay  {*}$test_clock -max 2000 [get_ports map_ready]
set_input_delay  {*}$test_clock -min    0 [get_ports map_ready]
set_output_delay {*}$test_clock -max 2000 [get_ports {map_valid map_data* map_last}]
set_output_delay {*}$test_clock -min    0 [get_ports {map_valid map_data* map_last}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Raw resets are asserted at any time and reach only reset synchronizers, here
# and in the partitions, so each keeps the functional bound of one core period
# and no hold check
set_max_delay 694.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
# Raw resets: synchronized in every domain that they clear, no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]

# -----------------------------------------------------------------------------
# Functional crossings under the one test clock
# -----------------------------------------------------------------------------
# The link counters' held snapshots reach the bus read-data register through
# its functional D input. In shift scan_en is 1 (case analysis above), so each
# of these scan flops loads SI and ignores D: the next state of SDFHx1 is D
# only while SE is 0 (its Liberty function). The paths carry no shift data,
# and in the functional mode they are a crossing with a bound and no hold
# relation. The link trees and the bus tree share scan_clk only in shift, so
# these D inputs get no hold check here; the chain's own paths between the two
# trees end on SI pins and keep theirs. The gate-level shift bench asserts
# that each of these flops loads SI at every shift edge, with D differing from
# SI at one edge or more.
set_false_path -hold -from [get_cells {u_evl_counters.snapshot* u_evr_counters.snapshot*}] \
  -to [get_pins {u_ahb_regs.ahb_hrdata*/D}]
# The held configuration and control words cross from the bus to the core
# registers that take them, through the same functional D inputs. The
# gate-level shift bench asserts the same SI loads for these registers.
set_false_path -hold -from [get_cells {u_config_sync.config_word* u_config_sync.control_word*}] \
  -to [get_pins {u_config_sync.cfg_*/D u_config_sync.stream_enable*/D u_config_sync.age_period*/D}]
# The map stream's ready input reaches the read-out registers through their
# functional D inputs alone, which load nothing while scan_en is 1. The core
# tree ends about 100 ps behind the test clock's mean arrival, so a hold check
# here would put some 130 ps of padding on the functional ready path. The
# gate-level shift bench drives map_ready with random values and asserts that
# every u_map_stream flop loads SI at every shift edge.
set_false_path -hold -from [get_ports map_ready] -to [get_pins {u_map_stream.*/D}]
# Synchronizer first stages take an asynchronous input by design and are on no
# chain, and test_mode holds the reset synchronizers' outputs inactive. The
# gate-level shift bench holds every first stage unknown and asserts that every
# scan flop and macro pin behind the second stages stays known and that each
# clock gate there has its test enable at 1.
set_false_path -hold -to [get_pins {*.stage1*/D}]
