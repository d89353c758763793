.. ==========================================================================
.. README.rst : run table and run records
.. ==========================================================================

=================
Piapiac-SDE runs
=================

1 Run table
===========

The following table lists the runs of the flow at full size. Slack is at
SS with 5% OCV and the specification's uncertainty, after placement with
estimated wires and ideal clocks. Hold at FF before the clock tree is
given for reference only. No level is routed yet, so there is no router
DRC count.

===  =============  =========  =======  ========  ========  =======  =======  ========  =========  ======
Run  Level          Stage      Commit   WNS (ps)  TNS (ps)  Hold SS  Hold FF  Overflow  Cell area  Cells
===  =============  =========  =======  ========  ========  =======  =======  ========  =========  ======
1    sde_partition  synthesis  working  -55.8     -13,173   -        -        -         -          33,886
2    sde_partition  placement  working  +12.0     0         +16.2    -6.3     0.0999    5,222.6    37,061
3    sde_top        placement  working  -583.7    -         +28.4    +2.4     0.0982    6,382.8    40,429
4    sde_partition  synthesis  14e6a9f  -112.5    -         -        -        -         -          35,281
5    sde_partition  placement  14e6a9f  +11.6     0         +16.1    -5.5     0.0990    5,271.8    37,623
6    sde_top        synthesis  14e6a9f  -62.5     -         -        -        -         -          34,105
7    sde_top        placement  14e6a9f  -8.6      -8.6      +28.5    +2.4     0.0989    6,420.6    40,675
===  =============  =========  =======  ========  ========  =======  =======  ========  =========  ======

Runs 1 to 3 used the RTL of the working tree during integration, before the
whole RTL was committed, so their commit reads working. Synthesis slack is
the tool's own figure before placement and repair.
Overflow is the global placer's final density overflow. Cell area excludes
macros, taps and end caps. Placed utilization is 64.8% in the partition
(61.6% at the outline, 62% targeted) and 75.3% at the top with macros.
SLVT cells are 12.1% of the partition's and 8.7% of the top's own cells.

2 First synthesis and ROW_DEPTH
===============================

The first synthesis of the partition at ROW_DEPTH 16 gave 33,886 cells
(run 1), about half of the planned 65,000. The counts at the other depths,
from the same RTL, are given in the following table.

==========  ======  ======  ======  ======
ROW_DEPTH   8       12      14      16
==========  ======  ======  ======  ======
Cells       25,179  29,884  31,634  34,436
==========  ======  ======  ======  ======

Every depth below 16 moves further from 65,000, so ROW_DEPTH stays at 16.
The accumulator is the main reason for the difference: 64 masked adder
trees came to about 34,000 cells on their own and missed the clock by
245 ps, and grouping equal disparities in each half row brought them to
about 15,500 cells. The top's own logic is 34,105 cells against the planned
30,000. No logic is added to reach a size.

3 Record: crossing bound of the bus reset (runs 3 and 7)
========================================================

Run 3 placed the top with clk_core at -20.9 ps but the worst path of all
at -583.7 ps. It ran from the port rst_fab_n into the three synchronizers
that carry the bus reset into clk_core, clk_evl and clk_evr::

  rst_fab_n (input delay 1250 ps) -> u_fab_reset_at_core ... slack -598 ps

The crossing is bounded at one core period (694.4 ps), and that bound
counted the port's 1.25 ns input delay, so no layout could meet it. The
bus reset now passes one clk_fab register first, and the three
synchronizers start from that flop. Run 7 has no such path, and the worst
path of the top is on clk_core.

===============  ==========  ==========
Top, placed      Run 3       Run 7
===============  ==========  ==========
WNS, all         -583.7 ps   -8.6 ps
WNS, clk_core    -20.9 ps    -8.6 ps
Hold at FF       +2.4 ps     +2.4 ps
===============  ==========  ==========

4 Record: testbench build time and the last two runs
====================================================

The first build of the testbench did not finish: the simulator expanded
every helper call inline into one process, and its compiler spent over an
hour on one 36 MB source file. Each run first became its own process, which
brought the build to about two minutes, and the helpers then moved into a
class, which brings it to about one. With the full RTL ten of the twelve
runs passed at first. The run reset_core read STATUS.RUN only after its
256-cycle stream window had passed; it now reads it 80 cycles after the
release. The runs collide and reset_link failed at the bench's own plan
checks: the two-partition bank case was planned so that its map depended on
the interleaving of the two links, and the link-reset windows inferred lost
events that the design had in fact accepted. Both plans were rewritten, and
all twelve runs now pass at both levels (about 10.5 s together).

==================  ============  ============
Bench, sde_top      First build   Now
==================  ============  ============
runs passing        9 of 12       12 of 12
build time          over 1 h      about 1 min
==================  ============  ============

5 Record: continuous integration from a fresh clone
===================================================

The CI script ran on a fresh clone of commit 8b4cc95 with an empty home
folder. It rebuilt both levels from the committed files and ended with
``11 passed, 0 failed`` in about ten minutes. Runs 4 to 7 came out the same
to the last figure, so the flow repeats exactly at its fixed thread count.
Both bench steps end SIGNOFF PARTIAL, with the two open runs listed, and
both early sign-offs end SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing.

6 Not run yet
=============

Clock trees, scan stitching, routing, GDS, the partition's routed views,
the whole sign-off run, mutants, coverage, gate-level simulation,
equivalence and the project's own layout scripts (insertion and skew,
hold-buffer area, SLVT share, flat timing, scan shift) have not been run.
The partition views used by the top are written from the placed partition
with ideal clocks.
