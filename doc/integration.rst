.. ==========================================================================
.. integration.rst : views and integration notes of Piapiac-SDE
.. ==========================================================================

=================================
Piapiac-SDE integration notes
=================================

Piapiac-SDE is the event-stereo depth engine of the robot perception SoC, in
ASAP7 at 1.44 GHz. The top (sde_top) decodes two event-sensor links, steers
each event to one of four copies of a hardened partition (sde_partition),
keeps the disparity map in ten SRAM macros and streams it out on a 128-bit
valid/ready port, with an AHB-Lite port for configuration and counters. Its
architecture, floorplan and clocking are given in the Piapiac-SDE
specification, and its ports and registers in Piapiac-SDE interfaces and
registers.

1 Outline and pins
==================

The block is a rectangle of 574.128 x 290.520 um (166,796 um2), with its
origin at the southwest corner. All pins are on the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The pins are
given by edge in the following table, in the order in which they are
placed along the edge.

=====  =========================================================  ====  =====  ==============  =====================
Edge   Ports, in order                                            Pins  Layer  Span (um)       Pitch (um)
=====  =========================================================  ====  =====  ==============  =====================
west   clk_evl, rst_evl_n, evl_valid, evl_data[31:0], then        70    M4     109.7 to 180.9  0.96, 4.0 between
       clk_evr, rst_evr_n, evr_valid, evr_data[31:0], south to                                 the links
       north, centred on the spine
north  clk_fab, rst_fab_n, the AHB-Lite inputs, then              88    M5     486.8 to 553.6  0.768
       ahb_hreadyout, ahb_hresp and ahb_hrdata, west to east,
       above the east pair of bank columns
east   map_valid, map_ready, map_last, map_data[127:0], south to  131   M4     192.3 to 267.7  0.576
       north, above the short bank columns
south  clk_core and rst_core_n beside the keep-out, then          45    M5     51.0 to 67.9    0.384
       scan_clk, test_mode, scan_en, scan_in and scan_out, west
       to east
=====  =========================================================  ====  =====  ==============  =====================

The core PLL is placed by the chip in a keep-out of 50 x 50 um at the
block's southwest corner. The block places no cell there and draws nothing
on M1 to M5 over it, so the PLL and its wiring may use those layers. The
block's own wires may cross the keep-out on M6 and M7. clk_core enters at
x = 51 um on the south edge, beside the keep-out. The block uses M1 to M7
for signals, and M8 and M9 carry only its power mesh. The chip must not
route signals over the block on any layer up to M9. The top's abstract
leaves the keep-out open on M1 to M5 and on the threshold-voltage layers,
so that the PLL can be placed and wired there, and obstructs M6 to M9 over
the whole die.

2 Power
=======

The block has one supply pair, VDD and VSS at 0.7 V nominal (0.63 V at SS).
Its grid ends in a mesh on M8 and M9 over the whole die: straps 1.8 um wide
with one strap of each rail every 8.64 um on both layers. The chip feeds
the mesh from above M9. The drop analysis of the block assumes feed points
like flip-chip bumps, 50 um apart for each rail (11 x 6 over the die), each
a 16 um pad over the M9 straps of its net, with the VSS array 25 um east of
the VDD array. A chip grid that feeds the mesh more sparsely than this
must repeat the drop analysis. The partitions connect to the mesh through
their M6 supply straps and the top's M7 straps.

The static drop limit of 2% per rail is shared out: 0.5% to a partition and
1.5% to the top, whose drops add. The figures of the sign-off run of
commit 1ce2a43 (Piapiac-SDE runs, record 30) are given in the following
table, beside those of release 1.2 and release 1.1. Power is the workload
run's activity at TT with the specification's figure for each SRAM macro
added to its Liberty power, so every power and drop figure is an estimate.
Since release 1.2 the workload's activity also holds the three runs that
load several partitions at once, which raises the power without any change
of the cells.

===============  ==============  ===========  ===========  ===========  ==================
Level            Drop (limit)    Power        Power, 1.2   Power, 1.1   Basis
===============  ==============  ===========  ===========  ===========  ==================
sde_partition    0.18% (0.5%)    30.3 mW      28.4 mW      43.2 mW      one copy
sde_top          0.53% (1.5%)    172.1 mW     163.7 mW     259.9 mW     the block, four
                                                                        copies and ten
                                                                        banks included
===============  ==============  ===========  ===========  ===========  ==================

Each SRAM macro's clock is gated inside the block by its access, so a
macro draws clock power only in the cycles in which it is read or written
(specification, section 5.5). A chip-level power analysis must therefore
use the block's activity, not a free-running macro clock. The leakage at
TT is 0.865 mW in a partition and 1.323 mW in the top's own cells
and banks, of which the macros' Liberty leakage is 0.773 mW and 1.289 mW.

3 Clocks
========

Every clock enters on its own pin and drives a tree inside the block. The
chip's tree must account for the block's insertion delay, given here from
the clock pin to the latest flop on the extracted layout, without on-chip
variation. clk_core is balanced at the leaves across both levels (the
specification, section 5.3). The clocks, their insertion delays and their
skew at SS from the sign-off run of 1ce2a43 (Piapiac-SDE runs, record 30)
are given in the following table.

=========  ==========  =====================  ================================  =====================
Clock      Period      Source and pin         Insertion to the latest flop,     Skew at SS, block /
                                              SS / TT / FF                      each partition copy
=========  ==========  =====================  ================================  =====================
clk_core   694.4 ps    core PLL, south edge   439.9 / 339.9 / 284.7 ps          30.3 / 17.9 ps
clk_evl    2,777.8 ps  left receiver, west    370.1 / 277.0 / 225.0 ps          11.4 / 1.4 ps
clk_evr    2,777.8 ps  right receiver, west   326.0 / 249.4 / 206.1 ps          8.3 / 1.6 ps
clk_fab    2,500 ps    fabric, north          234.3 / 180.5 / 150.7 ps          5.0 ps / none
scan_clk   10,000 ps   test pin, south        drives every tree through the     not judged
                                              test clock muxes, in shift only
=========  ==========  =====================  ================================  =====================

The figures are the clock-tree script's at each corner, which holds all
four functional clocks to the insertion limit of 650 ps and to the skew
limits of 120 ps across the block and 60 ps within a partition copy.
clk_fab reaches no partition. In release 1.2 clk_core's insertion was
418.2, 319.1 and 266.2 ps. The four clocks are asynchronous to each other
in functional mode. Every crossing is synchronized inside the block and
bounded by a maximum delay of one core period in the constraints. A link
clock may run faster than nominal down to the period given in Piapiac-SDE
interfaces and registers, section 2.2. Where the matches of both links can
all fall into one map bank, both link clocks must stay at their nominal
period or slower, or owner events are dropped at the FIFOs (same section).

4 Resets
========

Each domain has its own active-low reset pin. rst_core_n, rst_evl_n and
rst_evr_n are asynchronous: they may be asserted at any time and are
released through synchronizers inside the block. rst_fab_n is the fabric's
HRESETn, asserted and released in step with clk_fab. Every clock must run
while its reset is asserted. The minimum lengths, which let every
synchronizer and handshake that a reset starts finish, are given in the
following table.

==========  ============================  ====================================
Reset       Minimum length                Timing at the pin
==========  ============================  ====================================
rst_core_n  50 ns                         asynchronous, maximum delay 694.4 ps
rst_evl_n   50 ns                         asynchronous, maximum delay 694.4 ps
rst_evr_n   50 ns                         asynchronous, maximum delay 694.4 ps
rst_fab_n   16 clk_fab cycles (40 ns)     AHB-Lite input budget, 1.25 ns
==========  ============================  ====================================

After rst_core_n is released the partitions sweep their row stores and the map before STATUS.RUN rises
(Piapiac-SDE specification, section 6.4). The first AHB-Lite transfer may
come in the first clk_fab cycle after rst_fab_n rises.

5 Port budgets
==============

The chip must meet the block's port budgets. Link budgets count from the
link's clock pin, because each link clock is forwarded with its data. The
clk_core and clk_fab budgets count from the mean arrival of the block's
tree, because both are balanced chip clocks. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 10 fF in the block's own timing.
The first cell of each data input is a buffer within 1.1 um of its pin, so
a data input loads the chip's driver with at most 1.3 fF. The clock inputs
load it with 2.3 fF (clk_core) to 10.8 fF (clk_fab), and scan_clk with
6.2 fF. The budgets are given in the following table.

===========================  ====================  ===========================  ====================
Ports                        Clock                 Functional mode              Shift mode
===========================  ====================  ===========================  ====================
evl_valid, evl_data          clk_evl               input 1.25 ns                input 20% of
                                                                                scan_clk (2.0 ns)
evr_valid, evr_data          clk_evr               input 1.25 ns                as above
ahb_* inputs, rst_fab_n      clk_fab               input 1.25 ns                as above
ahb_hreadyout, ahb_hresp,    clk_fab               output 1.0 ns                output 20% of
ahb_hrdata                                                                      scan_clk
map_ready                    clk_core              input 300 ps                 input 20% of scan_clk
map_valid, map_data,         clk_core              output 300 ps                output 20% of
map_last                                                                        scan_clk
scan_in, scan_out            clk_core              20% of the core period       20% of scan_clk
                                                   (138.9 ps), minimum 0
rst_core_n, rst_evl_n,       none                  maximum delay 694.4 ps       maximum delay
rst_evr_n                                                                       694.4 ps
===========================  ====================  ===========================  ====================

map_ready and the AHB-Lite inputs reach logic before a flip-flop, as the
interface document gives (Piapiac-SDE interfaces and registers, section 1),
so their budgets must be met with the chip's wire included.

6 Scan
======

The block has 20 scan chains of SDFHx1 flops with QN outputs, so each
chain inverts its data once per flop. In shift mode test_mode and scan_en
are 1 and every functional clock is replaced by scan_clk inside the block.
The chains are given in the following table.

=============  ===============================  ======  =======================
Chains         Where                            Flops   Lockup latches
=============  ===============================  ======  =======================
0 to 15        4p to 4p+3 in partition p        1,106   3 in chain 4p of each
                                                each    partition, none in the
                                                        others
16 to 19       the top's own flops              1,981   4 in chain 16, none in
                                                each    the others
=============  ===============================  ======  =======================

A chain that crosses from one clock tree to another gets a lockup latch
(DLLx1) at the crossing. Shift runs at 100 MHz on scan_clk, with scan_in
and scan_out timed to 20% of its period outside the block. The block has
no scan compression, and its chains are not balanced to one length.

7 Views
=======

``make handoff`` writes the views of both levels into build/handoff/LEVEL/
from the routed and signed-off layouts. The views are given in the
following table.

==========================  =========  ==============  ==========================
File                        Level      Corner or mode  Make target
==========================  =========  ==============  ==========================
sde_partition.gds           partition  none            handoff
sde_partition.lef           partition  none            handoff
sde_partition_ss.lib        partition  SS, func        handoff
sde_partition_tt.lib        partition  TT, func        handoff
sde_partition_ff.lib        partition  FF, func        handoff
sde_partition.v             partition  none            handoff
sde_partition.spef          partition  one RC corner   handoff
sde_partition_func.sdc      partition  func            handoff
sde_partition_shift.sdc     partition  shift           handoff
sde_top.gds                 top        none            handoff
sde_top.lef                 top        none            handoff
sde_top_ss.lib              top        SS, func        handoff, check-liberty-sde_top
sde_top_tt.lib              top        TT, func        handoff, check-liberty-sde_top
sde_top_ff.lib              top        FF, func        handoff, check-liberty-sde_top
sde_top.v                   top        none            handoff
sde_top.spef                top        one RC corner   handoff
sde_top_func.sdc            top        func            handoff
sde_top_shift.sdc           top        shift           handoff
==========================  =========  ==============  ==========================

The GDS of each level is the merged GDS of its layout, and the top's holds
the partition's. The SRAM and FIFO macros (fakeram7_256x256,
fakeram7_64x256 and fakeregfile_32x46) are abstracts in the PDK, so their
cells in the GDS are empty and must be replaced by the memory layouts. The
netlists are those of the routed layouts and contain the scan chains, the
lockup latches and every buffer of the layout.

The LEF abstract of the top blocks M6 to M9 over the whole die and M1 to M5
over the die less the PLL keep-out (section 1), and gives the supply pins
on M9. The partition's abstract blocks M1 to M6 and lists its M6 supply
straps in pieces, as the top was built with it (specification, section
7.6).

The extraction rules of the platform hold a single RC corner, so each level
has one SPEF, which serves all three timing corners. Each timing model is
written in a session that loads only its corner, from the extracted layout
and the functional constraints without the ports' driving cells. The top's
models use the partition's own models. Their setup and hold arcs include
the block's 5% on-chip variation, and their delay arcs (clock to output)
include none, because chip timing derates delays and not checks. The
partition's models were written with scan_en and test_mode left free, as
the layout was timed, and so carry arcs on those pins. The top's models
come from the functional constraints, in which both pins are held at 0.

The constraints of each mode are written from the routed layout, with
propagated clocks and with the port budgets counted from the mean clock
arrival of the trees (specification, section 7.5). The shift mode is given
only as constraints, and no timing model is written for it.

All three SRAM and FIFO macros have one Liberty view, at 0.7 V and 25 C,
which is used at every corner. Every figure of the SS and FF models on a
path into or out of a macro is therefore an estimate, and the top's map
macros take twice the on-chip variation for that reason.

``make check-liberty-sde_top`` compares each corner's model of the top with
the routed top's own timing under the same port budgets, drivers and
loads, with the same SPEF. At each input it takes the worst setup and hold
requirement at the capturing registers for each clock and transition, and
at each output the late and early clock-to-output delay. The model's
tables are read at the port slews that the layout sees. An output table is
read at the 10 fF load plus the output pin's own capacitance, because a
timer that reads the model adds that capacitance (the top's wire to the
port) to the net, as the layout's extracted net does. Every arc must agree
within 2% or 2 ps, whichever is larger, and a port or arc on one side only
fails the check. The results on the layouts of the sign-off run of
1ce2a43 are given in the following table, with the arc that differs most.

======  =============  ==================================================  ======
Corner  Arcs compared  Largest difference (ps)                             Result
======  =============  ==================================================  ======
SS      1,233          -1.39 (scan_out[10], clock to output, early rise)   pass
TT      1,233          -0.77 (scan_out[10], clock to output, early rise)   pass
FF      1,233          -0.69 (scan_out[9], clock to output, early rise)    pass
======  =============  ==================================================  ======

In release 1.2 the largest differences were 1.34, 0.78 and 0.74 ps, and
in the sign-off run of f1b408a 5.77, 2.38 and 2.83 ps at map_ready's hold
arc, within 2% of its value. The cause of that arc's difference was not
looked into, and the top's layout of 1ce2a43 no longer shows it.

The model drives each input with an ideal ramp at the port, while the
layout is timed behind the port's driving cell. Over a long wire from the
pin to the first cell the ramp leaves a slower edge at that cell, and the
model's input arcs were up to 2.13 ps off at SS while the first buffers
stood 5 to 104 um from their pins (Piapiac-SDE runs, record 17). Each data
input's first buffer is now placed within 1.1 um of its pin, so that the
model does not depend on the driver. A chip that drives an input through a
long wire of its own times that wire itself, against the small pin
capacitance of the model.

8 Hold-buffer area by level
===========================

Hold buffers must stay under 7% of the standard-cell area at each level.
The figures of the sign-off run of 1ce2a43, from the hold-buffer script
on the routed layouts, are given in the following table. The block counts
the four partition copies and the top's own cells.

===================  ===============  ==================  ==================  ======
Level                Standard cells   Area (um2)          Hold buffers        Share
                                                          (count, um2)
===================  ===============  ==================  ==================  ======
sde_partition        38,180           5,333.26            774, 65.58          1.23%
sde_top, own cells   45,870           6,579.78            1,048, 82.55        1.25%
block                198,590          27,912.82           4,144, 344.87       1.24%
===================  ===============  ==================  ==================  ======

In release 1.2 the shares were 1.37% and 1.72% (block 1.45%), and in
release 1.1 2.43% and 6.31% (block 3.35%), with 960.19 um2 of hold
buffers in the block. The hold margins are now 4 ps at the
partition and 8 ps at the top (specification, section 5.4), and most of
the top's former hold buffers stood on shift-mode paths that copies of
its clock muxes had skewed (Piapiac-SDE runs, record 23).

9 Open items and estimates
==========================

The following items are open or rest on estimates.

* The SRAM and FIFO macros have one typical Liberty view and no layout, so
  every timing figure on a macro path, the power and the IR drop are
  estimates, and the macros' GDS must be supplied by the memory provider.
* No timing model is written for the shift mode, which is handed over as
  constraints.
* The block has about 170,000 cells against the planned 290,000, with
  ROW_DEPTH at its maximum of 16.
* An asynchronously asserted reset reaches the enables of the FIFO and
  map bank clock gates, so a reset that falls in a gate's setup window can
  give that macro a short clock pulse (Piapiac-SDE design review, M-01).
* The level leakage targets of the power and area recovery are not met, because the
  macros' own leakage is fixed by their views (specification, section
  7.7).
