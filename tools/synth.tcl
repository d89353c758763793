# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Settings from synth.mk, as pairs of words
set threads       8
set row_depth     ""
set partition_lib ""
foreach {key value} $argv {
    set $key $value
}

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells at SS in all three flavours, then the macros, whose views are
# in ns, so the first file keeps the unit at ps
foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeregfile_32x46.lib
# The partition's own timing view, once it exists; else a black box at the top
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}

# Flops without an SDFH scan twin (DFFHQx4 and the falling-edge ones), scan
# flops and latches, which scan insertion adds, clock gates other than those
# that the RTL places, and the platform's congested small cells. DFFASRHQNx1
# stays free for the reset synchronizers' asynchronous assertion.
set_dont_use {
    DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $top {*}$files
# A ROW_DEPTH override serves the size count alone
if {$row_depth ne ""} {
    read_rtl -parameter ROW_DEPTH=$row_depth
}
if {$top eq "sde_top"} {
    read_rtl -blackbox sde_partition
}

# Registers keep their names, values and polarity, so that equivalence and
# the RTL comparison at sign-off can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# SLVT may hold at most 32% of the cells after layout. At the default price
# synthesis alone put a third of the partition in SLVT, and at 0.2 a tenth,
# with the same estimated slack, which leaves the rest to timing repair.
set_layout_estimate -figures {leak_price 0.2}

# -----------------------------------------------------------------------------
# Constraints and synthesis
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Medium effort left clk_core 70 ps short on the first partition RTL
# (FLOW-044), and high effort met it. The inner stages beside the netlist
# guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out/stages

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

report_results                 > $out/results.txt
report_estimate -path_count 4  > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10   > $out/paths.txt
report_cell_usage -flat        > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/synth.v

# Logic cells leave out buffers and ties, as the size check counts them. The
# slack is by ideal clocks and fan-out wires, before repair.
set counts [dict create cells 0 buffers 0 ties 0 macros 0 registers 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
dict set counts registers [llength [all_registers -edge_triggered]]
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts worst_slack_ps [format %.1f [worst_slack -max]]

set report [open $out/counts.txt w]
dict for {name value} $counts {
    puts $report [format "%-16s %s" $name $value]
}
close $report
