.. ==========================================================================
.. README.rst : run table and run records
.. ==========================================================================

=================
Piapiac-SDE runs
=================

1 Run table
===========

The following table lists the runs of the flow at full size. Slack is at
SS with 5% OCV and the specification's uncertainty. Up to run 7 it is
after placement with estimated wires and ideal clocks, and hold at FF
before the clock tree is given for reference only.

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
10   sde_partition  sign-off   59b304b  +23.1     0         +39.3    +17.0    42        5,456.9    39,763
17   sde_top        routed     529b950  -20.4     -20.4     -        +15.1    -         -          -
18   sde_top        routed     d7630b5  +0.3      0         -        +15.1    -         -          -
19   sde_top        routed     3ff6f65  -14.4     -28.6     -        +15.1    -         -          -
20   sde_top        routed     c59587c  +0.9      0         -        +15.2    -         -          -
21   sde_top        ECO        68b8c2c  +10.9     0         -        +15.3    -         -          -
22   sde_top        sign-off   working  -17.4     -26.9     +39.5    +24.8    -         -          -
23   sde_top        sign-off   working  -38.0     -175.7    +39.5    +24.9    -         -          -
24   sde_top        sign-off   working  -13.0     -22.7     +39.5    +25.3    -         -          -
25   sde_top        sign-off   ad3ae01  +26.2     0         +39.5    +17.4    236       7,125.2    53,492
26   sde_top        sign-off   ad3ae01  +26.2     0         +39.5    +17.4    236       7,125.2    53,492
27   sde_partition  placement  4b0f06f  +16.0     0         +15.8    -4.1     0.0996    5,276.8    37,568
28   sde_partition  sign-off   caa0f86  +20.6     0         +34.5    +17.0    64        5,453.6    39,816
29   sde_top        placement  caa0f86  +40.1     0         +24.2    +3.9     0.0992    6,257.6    38,285
30   sde_top        ECO        7acba93  +21.5     0         -        +17.8    126       -          -
31   sde_top        sign-off   7acba93  +28.0     0         +37.3    +17.2    126       -          -
32   sde_top        ECO        working  +11.4     0         -        +17.4    143       -          -
33   sde_top        ECO        working  +10.4     0         -        +18.1    174       -          -
34   sde_partition  sign-off   73e837a  +20.6     0         +34.5    +17.0    64        5,453.6    39,816
35   sde_top        sign-off   73e837a  +28.0     0         +37.3    +17.2    126       6,819.0    49,949
36   sde_top        ECO        c69e6ee  +21.5     0         -        +17.8    126       -          -
37   sde_top        sign-off   c69e6ee  +28.0     0         +37.3    +17.2    126       -          -
38   sde_partition  sign-off   f26d52c  +20.6     0         +34.5    +17.0    64        5,453.6    39,816
39   sde_top        sign-off   f26d52c  +28.0     0         +37.3    +17.2    126       6,819.0    49,949
===  =============  =========  =======  ========  ========  =======  =======  ========  =========  ======

Runs 28, 31 and 37 are sign-off runs of the working build (28 whole, 31
and 37 only the slack and electrical groups). Runs 34 and 35 are the whole
runs of make signoff on a clean checkout (record 15), and runs 38 and 39
those of the release (record 18). Runs 30, 32, 33 and 36 give the routed
repair's own figures after the ECO stage. Runs 32 and 33 are the trials of
record 13, built from a working tree and reverted.

Run 10 is the partition's whole sign-off run (SIGNOFF PASS; 0 router
violations, drop 0.35%). Run 17 is the top after detailed routing and one
scripted reroute, with the routed repair's own figures: one router short
is left, and its overflow is global routing's fullest area. The whole
sign-off run of the top did not finish in this session. Runs 18 to 21 are
the top after the routed repair (run 21 after the ECO stage), again with the
repair's own figures. Runs 22 to 25 give the sign-off command's setup and
hold on the layout after the ECO stage, with the working tree of each step
of record 10 (run 25 is its whole run, run 26 the whole run with --record
of record 11). Runs 8, 9, 11 to 16 and 18 to 26 are described in the
records below.

Runs 1 to 3 used the RTL of the working tree during integration, before the
whole RTL was committed, so their commit reads working. Synthesis slack is
the tool's own figure before placement and repair.
Overflow is the global placer's final density overflow (a fraction) for
placement runs, and the global router's total overflow for routed, ECO and
sign-off runs: the tracks over capacity summed over every gcell edge and
layer, from the final congestion report. It is zero where no edge is over.
For runs 17 to 20 and 22 to 24 the router's log was not kept, so the figure
is not known. The percentages that this column gave for routed runs
before were not an overflow and are withdrawn. Cell area excludes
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

6 Record: partition through routing (runs 8 to 10)
==================================================

The first routed partition (run 8) left two router violations, both on M4
at the top pin of the lower macro of a row-list pair::

  violation type: Metal Spacing
    srcs: net:_05099_ inst:u_row_store.macro_gen\[0\].u_sram.u_macro
    bbox = (33.7540, 47.3760) - (33.7900, 47.4240) on Layer M4

The two macros of each pair abutted, so the router had no room beside that
pin. The pairs now keep a gap of 0.96 um (20 M4 tracks), and run 9 routed
with no violation.

The first whole sign-off of run 9 failed five checks. Shift-mode hold
missed by up to 97.7 ps on 14 paths from the link FIFOs' Gray pointers into
the core synchronizers, because one test clock drives trees of about 50 and
190 ps and the flow times the functional mode alone. Clock slew at typical
reached 66 ps (limit 60) on 53 register pins, on leaves that also carried
an SRAM clock pin, which loads like some 30 flops. The drop at the FIFO
macros read 0.84% against the partition's 0.5%, because a 6 um macro met
only two M5 straps of each supply. scan_out[0] had no buffer of its own, and
28 crossings had no entry in the configuration. The fixes were a shift-mode
hold pass behind the tree (flow/shift_hold.tcl, 89 buffers), a buffer of
its own for each SRAM clock pin beside the nearest leaf, a slew bound of
40 ps for the tree, M5 straps four times as dense over the FIFO macros, a
buffer at each scan output, and the crossing entries. Run 10 signs off.

==========================  ===============  ===============
Partition, sign-off         Run 9            Run 10
==========================  ===============  ===============
verdict                     FAIL (5 checks)  PASS
hold, shift, SS             -97.7 ps         +39.3 ps
hold, func and shift, FF    -                +17.0 ps
setup, func, SS             +18.7 ps         +23.1 ps
clock slew at TT            66.2 ps          26.0 ps
static drop                 0.84%            0.35%
router violations           0                0
==========================  ===============  ===============

The scan chains are stitched from run 9 on: four chains of 1,106 flops,
three lockup latches in chain 0, where it passes the two link trees.

7 Record: top global route and the map region (runs 11 to 17)
==============================================================

The first routed top (run 11) stopped in global routing::

  [WARNING GRT-1285] 4555 nets must cross the edge of the area from
  (430.4, 63.8) to (446.9, 189.2) um, but at these settings the router
  counts 3387 tracks across it

The area was the 15 um bank channel between the first two columns, which
held the pipelines of six banks (6,055 cells), and the read-out words of
all six left it: the ten-way multiplexer sat at the read-out, so 1,536
read-out nets crossed the channel's edge, where only M6 passes over the
macros. A 27 um channel (run 12) still failed (3196 nets for 2916 tracks).
Run 13 took columns of three, two, three and two banks, so that each 30 um
channel serves five banks and the short west column leaves a way between
the channels. It routed globally, but detailed routing left 72 violations
at the pins of abutted banks and setup at -210 ps on detoured wires. With a
0.96 um gap between the banks of a column (run 14) the channels overflowed
again (130%), because the read-out words still left each channel five at a
time. A bank now drives zeros on its read-out word outside its return
cycle, and each channel ORs its own five banks, so one word leaves a
channel. Run 15 routed with setup at -33.7 ps and two violations: shorts on
M6 beside a bank's pin edge, where rows stood 0.5 um from the macro, and
one map pin outside the die, since 131 pins at 0.768 um did not fit above
the short column. The map pins now stand 0.576 um apart. Rows 2 um from the
macros (run 16) overflowed the channels (135%) and left 117 violations after
the first detailed route, so that run was stopped. Run 17 keeps rows 1 um
from the macros and widens the channels to 40 um, for a die of 612.144 x
255.960 um.

=======  ==============================  =================  ==========  ==========
Run      Change                          Global route       Violations  Setup (ps)
=======  ==============================  =================  ==========  ==========
11       3, 3, 2, 2 columns, 15 um       failed, 257%       -           -
12       27 um channels                  failed, 144%       -           -
13       3, 2, 3, 2 columns, 30 um       routed, 127%       72          -210.0
14       0.96 um gaps between banks      failed, 130%       -           -
15       read-out OR in each channel     routed, 115%       2           -33.7
16       rows 2 um from macros           routed, 135%       117         stopped
=======  ==============================  =================  ==========  ==========

Global route gives the fullest area as a share of what detailed routing can
fill. Setup is the routed repair's figure at SS on its own extraction.


8 Top sign-off and what was not run
===================================

The top's whole sign-off run on run 17 (excerpt in runs/sde_top_signoff.txt)
had, when this record was written, passed lock, size, design, equiv, rtl,
bench, coverage, gatesim, placement, parasitics, corners, grid and power.
lvs failed on the router short. slack failed setup in func at SS by 33.9 ps
on three SI pins behind the lockup latch of chain 16, and hold in shift by
up to 451 ps (SS), 282 ps (TT) and 194 ps (FF) on about 50 paths from the
link counters' snapshots into ahb_hrdata, which cross from the link trees
to the bus tree under the one test clock. Its structure and crossings
checks failed on entries that were added afterwards; a run of those two
checks alone then passed. The project's clock-tree script on the top's
sign-off netlist and parasitics gave 479.4 ps of insertion and 75.0 ps of
skew across the block (15.5 ps in each partition copy). The first flat
timing run gave -428 ps at a partition's FIFO pointer synchronizer, a
crossing that the top's SDC alone does not bound, so the script needs the
partition's crossing bounds in each copy before its figures stand. CI was
not run from a fresh clone after it took both levels through routing.

9 Record: top sign-off misses and their fixes (runs 18 to 21)
=============================================================

The build folder was lost with its machine, so both levels were rebuilt
from the committed files. The partition's final DEF, netlist and GDS came
out identical to those signed off at 59b304b, and its whole sign-off run
again ended SIGNOFF PASS with the same figures. CI had failed on the top's
floorplan check alone: the check still held the die to the plan's aspect
of 1.8 to 2.3 and facing banks to 15 um, which the frozen outline (2.39,
40 um bank channels) breaks. It now holds the die to the frozen outline and
the banks to the configured channel.

Run 18 took the first top misses on. The drop came almost entirely from
spreading each single feed point's current along 1.6 um M9 and M8 straps
21.6 um apart, so M8 and M9 became a mesh of 1.8 um straps 8.64 um apart,
and each bump became a 16 um pad feeding the straps under it. The scan
setup miss was a lockup latch timed as a synchronous path between clk_core
and a link clock, which now have the partitions' crossing bound at the top
too. The shift hold misses were functional D inputs between trees, which
carry no data while scan_en is 1, and got hold exceptions with that reason.
The routed repair kept 10% of slew and load in hand. Sign-off then read
the top cells' drop at under 0.84%, but the partitions' pins at 2.12%: its
analysis feeds a block at the centre of each pin rectangle, and the
partition's 26 whole-width M6 straps put all of its current on one column.

Run 19 listed those straps in pieces of the top's M7 pitch (the drop then
passed), restored the port buffers that the setup repair had dropped, and
added a shift-mode hold pass on the routed layout. Its route ended with 63
violations that two reroutes did not clear. All lay beside the pin edges
of banks 4 and 6 at the stack gap, and global routing's fullest place
(116%) was there: the 0.96 um gap runs through both middle columns as a
tunnel on M1 to M4, which the router used between the bank channels.

Run 20 closed the gaps below M5 except 4 um beside each pin edge. The route
ended clean, and the fullest place moved back to the spine (110%). A
rebuild of that commit in a second work tree gave an identical DEF. Its
sign-off run (stopped once the layout changed) passed lvs, power, crossings,
structure, bench, coverage, mutants, gatesim, equiv and rtl, and failed on
setup by 7.8 ps behind map_ready, shift hold by 0.6 ps at FF on the same
port, and slew of up to 450 ps on four nets between the bank channels. Those
nets run 264 to 352 um round the middle columns for a 75 um span, since the
placer had put both ends beside the closed gap. Run 21 adds an ECO stage on
the routed database with 10 ps of setup and 25% of slew in hand.

The whole sign-off run of run 21 (excerpt in runs/sde_top_signoff.txt)
passed 28 checks: setup +4.6 ps and hold +3.9 ps over both modes and all
three corners, drop 0.60% (4.2 mV), 0 router violations, DRC and LVS. It
failed only the record, which a run with --record writes, and left slew
open on the same four nets (worst 451.1 ps), which the ECO had not changed.
A try with every net extracted exactly in the ECO stage, in a second work
tree, brought them to three pins, worst 411.0 ps, and was not adopted.
Flat timing of run 21 (flow/flat_timing.tcl, now with the partition's
crossing bounds) met setup and hold in five of its six sessions; setup in
func at SS missed by 53.1 ps on ten endpoints at the partitions' ports
(scan_out chain ends, the map stream behind map_ready, the acceptance
grant), which sign-off through the partitions' timing views passes.
A second whole run of the same layout with --record ended SIGNOFF OPEN
(28 passed, slew open) and wrote the top's figures to runs/signoff.csv.

Both changed checks were seen to fail. The floorplan check, given a frozen
outline of 612.000 um and a 30 um bank channel on the command line, failed
die_outline and all ten banks. Flat timing in func at TT, given the
partition's shift-mode constraints (which hold no clock-to-clock bound),
failed partition_crossings with 0 bounds read and ended with exit code 2.

The following table gives the sign-off figures of the top before and after.

===========================  =====================  ==================  ==================
Item                         Run 17                 Run 18              Run 20
===========================  =====================  ==================  ==================
router violations            1 short                0                   0
setup, func, SS              -33.9 ps               met                 -7.8 ps
hold, shift, worst corner    -451 ps (SS)           -43.1 ps (SS)       -0.6 ps (FF)
slew over 320 ps             19 pins, 411.5 ps      none                4 pins, 450.1 ps
port buffers                 map_ready missing      map_ready missing   met
drop VDD / VSS               6.14% / 4.92%          2.12% / 2.12%       not read
===========================  =====================  ==================  ==================

Run 21 after the ECO stage read setup +4.6 ps, shift hold +3.9 ps at FF,
slew over the limit on the same 4 pins, and a drop of 0.60%.

10 Record: slew between the bank channels, and the partition views (runs 22 to 25)
=====================================================================================

The four slow nets of run 21 were not alone. A count of the nets with pins
on both sides of the two middle bank columns gave 914, of which 421 were
read words of single banks and 303 were nodes of the read-out's OR tree.
Over the macros only M6 runs east to west (M2 and M4 are blocked, M8
carries power), so these nets filled M6 between y = 60 and 147 um and the
router took the four 2-pin nets round that band. The read-out ORs the five
banks of each channel into one word, but synthesis had merged the two trees
and mixed banks of both channels in one gate. The channel words west_word
and east_word are now kept as nets. Global routing's total congestion fell
from 3,461 to 168 and its wire length from 885 to 747 mm, and sign-off slew
passed on every pin (run 22).

Run 22 missed setup by 17.4 ps behind map_ready, where the ECO stage had
read +11.4 ps. Two causes were found. The layout tool's timer takes an
extraction only through a SPEF (its message LPN-0014), so the ECO chose the
budgets' reference register on a tree without wires. The partition's timing
views were written the same way, without wires: their clock to scan_out arc
read 184 ps where the wired partition gives 362 ps, which is why flat timing
had missed at the partitions' ports while sign-off through the views passed.
The views now read the extraction back through a SPEF, and the ECO hooks
extract before they read the SDC.

With true views (run 23) setup missed by 38.0 ps on map_ready alone. The
port carried about 130 ps of hold buffers for shift mode, where the
read-out registers load SI and the ready input reaches only their D
inputs. A hold exception with that reason removed them (run 24). The last
miss, 13.0 ps into the map macros' address pins, came from 5,941 hold
buffers that the ECO's shift-hold pass added at its 25 ps margin, which had
made up for the stale reference. At the flow's 15 ps margin it adds none
(run 25).

The following table gives the sign-off figures of the top before and after.

===========================  ==================  ==================
Item                         Run 21              Run 25
===========================  ==================  ==================
verdict                      OPEN (slew)         all checks pass
setup, func, SS              +4.6 ps             +26.2 ps
hold, worst mode and corner  +3.9 ps (shift FF)  +17.4 ps (FF)
slew over 320 ps             4 pins, 451.1 ps    none
flat timing, setup func SS   -53.1 ps            +17.4 ps
wire length                  798 mm              648 mm
hold buffers (own script)    5.13%               6.23%
clk_core skew (own script)   66.8 ps             30.8 ps
===========================  ==================  ==================

The whole run of run 25 passed every check but levels, which failed
because the partition's sign-off report predates the read-out change (the
partition's design file lists every RTL file). The partition's sign-off
was run again, and then the top's with --record (record 11).

11 Record: both levels signed off (run 26)
==========================================

The partition's whole sign-off run, repeated because its design file lists
the changed read-out file, ended SIGNOFF PASS with the figures of run 10
(29 checks). The top's whole run with --record then ended::

    PASS  slack        39 of 39 items passed, 1141 s
    PASS  electrical   13 of 13 items passed, 1136 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv and an excerpt in
runs/sde_top_signoff.txt. The project's own checks on the same layout all
pass: hold buffers 6.23% of the standard-cell area, SLVT 11.44% of the
cells, clk_core insertion 457.0 ps and skew 30.8 ps (15.5 ps in each copy),
flat timing in all six sessions (worst setup +17.4 ps, func SS), scan shift
through all 20 chains, four-state reset, equivalence of the routed netlist
(EQUIVALENT), and the new shift-exception check, which was also seen to
fail on an SDC with an added exception to the synchronizers' second stages.

Sign-off notes that the false paths inside one clock at lines 93, 97 and
106 of the shift constraints need the project's proof. The shift-exception
check is a structural argument on the routed netlist, not a formal proof:
it holds each endpoint to a scan D input on scan_en (whose Liberty function
takes D only while SE is 0) or to a first synchronizer stage.

Four mutants survive at the top and five at the partition, within both
bars (top 28 of 30 and 18 of 20, partition 26 of 30 and 19 of 20). A trace
of every top-level output over the twelve runs, compared with the design
without the mutant, showed no difference for any of them. They are given
in the following table with the reason that no bench check was added.

========================================  ======================================================
Survivor                                  Reason
========================================  ======================================================
top 1, 108: map bank match queue selects  act only with two matches queued, which the acceptance
                                          grant never allows (queue never held two in any run)
top 14: bit 30 of a counter snapshot      needs about 2^30 busy cycles
top 106: row_valid without its reset      recomputed from reset stages from the second cycle of
                                          any reset, far shorter than the shortest reset
partition 7: core synchronizer stage 1    releases one cycle early; the FIFO read side and
without reset                             cfg_run hold the core longer, so no port shows it
partition 11: inverted pointer clock of   the pointer steps half a cycle early with the same
one row group                             values; slots start at least 3 cycles apart
partition 12: right FIFO read enable      the FIFO uses read data only after a real read
stuck at 1
partition 29: a write-pointer bit         changes the slot order only; every row still keeps its
inverted                                  16 latest events
partition 107: test_mode mask of the      shows only with scan_clk edges in test mode after a
core reset stuck                          reset, and no bench run toggles scan_clk
========================================  ======================================================


12 Record: the outline at two to one (runs 27 to 31)
====================================================

The outline kept the plan's partition aspect of 134/176, which at 35,000
cells gave a partition 116.640 um tall and a die of 612.144 x 255.960 um,
2.39 times as wide as tall. The partition was re-derived at a core aspect
of 0.98 (specification, section 7.2), which gives 138.240 x 133.920 um and
a die of 574.128 x 290.520 um (aspect 1.976, 166,796 um2). The derivation
was reviewed before the layout (design review, section 3). Its serious
finding, the top's feed points still made for the old die, was fixed by
remaking them: 66 bumps a rail, where the old file put VDD bumps at
x = 577.1 um, outside the new die, and none in its north 57 um.

The partition placed at +16.0 ps setup (run 27). Taller stacks of rows
above the row-list macros leave 38 um between the stacks and the pin edge,
where the logic behind the pins now sits. The routed partition had no
router violation and a global-route overflow of 64, and its whole sign-off
run ended SIGNOFF PASS (run 28). The top placed at +40.1 ps setup (run 29),
and was routed with no router violation and an overflow of 126 (run 30).
The 36 um above the tall bank columns now carry the west channel's word
east over the columns on M2 to M5. The top's slack and electrical groups
passed (run 31).

The following table gives the figures before and after.

===========================  ===================  ===================
Item                         Runs 25, 26 (old)    Runs 28, 31 (new)
===========================  ===================  ===================
die                          612.144 x 255.960    574.128 x 290.520
aspect                       2.39                 1.976
partition                    157.248 x 116.640    138.240 x 133.920
partition setup, func SS     +23.1 ps             +20.6 ps
partition hold, FF           +17.0 ps             +17.0 ps
top setup, func SS           +26.2 ps             +28.0 ps
top hold, FF                 +17.4 ps             +17.2 ps
top global-route overflow    236                  126
top hold buffers             6.23%                6.31%
===========================  ===================  ===================

13 Record: hold buffers at the top by class (runs 30, 32 and 33)
=================================================================

flow/hold_classes.tcl follows each hold buffer back to the first driver
that is not a hold buffer and forward to the pins that it feeds. On run 30
it gives the following classes.

=================  ========================  =======  ==========  ======
Start              End                       Buffers  Area (um2)  Share
=================  ========================  =======  ==========  ======
scan flop QN       scan flop SI              2,347    162.19      37.7%
logic              map bank pin              2,240    171.23      39.8%
logic              logic                     798      60.40       14.0%
logic              scan flop D               202      15.13       3.5%
partition pin      scan flop D               146      12.63       2.9%
scan flop QN       logic                     84       5.99        1.4%
others                                       41       2.90        0.7%
total                                        5,858    430.47      6.31% of
                                                                  the cells
=================  ========================  =======  ==========  ======

The map bank class comes from the SRAM view's hold time of 50 ps on every
input. A bank's clock pin hangs on its own copy of the nearest leaf
buffer, and after reconvergence it sees the clock 13.4 ps after the flop
that drives its data at FF and 29.7 ps after at SS. That lateness is what
gives the write paths into the banks their setup: the worst setup of the
top, +28.0 ps at SS, ends on a bank's wd_in pin. Moving the bank clocks
one tree level earlier would take some 35 ps from those paths, so the
class stays. The scan class is the chains' own paths on one tree: a
QN-to-SI path carries no logic, and with 8 ps of uncertainty and the
flow's 15 ps margin one buffer on most links is needed. Five such paths
sampled at FF in shift showed 0.4 to 16.2 ps of skew after reconvergence,
so the class is not caused by clock arrival. Paths from the partitions'
pins hold 2.9% of the buffers and paths from the input ports 0.2%, and no
path through a lockup latch has one.

Two changes were tried and dropped. Behind the clock tree the estimated
clock arrival at a bank's flop was 716.8 ps at SS in shift, where the
routed layout gives 387.1 ps in func at SS. The estimates differ in mode
and wires, so the flow's hold repair behind the tree was left out at the
top, leaving hold to the routed repair (run 32). That gave 6,180 buffers
(6.45%) instead of 5,858, so the repair behind the tree stays. Placing each
input's port buffer at its pin (run 33), tried for the timing model of
record 14, gave 6,265 buffers (6.70%) and did not clear that record's
misses. Both were reverted. Between runs 30, 32 and 33 the classes moved by
up to 640 buffers each with small changes to placement, so a count within
about 10% says little about a change.

================================  ========  ========  ========
Item                              Run 30    Run 32    Run 33
================================  ========  ========  ========
hold buffers                      5,858     6,180     6,265
share of standard-cell area       6.31%     6.45%     6.70%
routed setup after the ECO stage  +21.5 ps  +11.4 ps  +10.4 ps
global-route overflow             126       143       174
router violations                 0         0         0
================================  ========  ========  ========

14 Record: the check of the top's timing model
===============================================

The own check of the top's Liberty model (flow/liberty_check.tcl), first
run on run 30, failed five arcs at SS. Two clock-to-output arcs of
map_data[127] and scan_out[11] and scan_out[19] were 13 to 15 ps low, and
one hold arc of ahb_hwdata[6] was 2.01 ps off. The output arcs were the
check's fault. It read the model at the 10 fF load, while a timer that
reads the model adds the output pin's own capacitance (5.42 fF at
map_data[127], the top's wire to the port), as the extracted layout does.
Read at 15.42 fF the model gives 646.75 ps against the layout's 646.46 ps.
Every output arc now agrees within 1.4 ps.

The input hold arcs are the model's own error. The model drives an input's
wire with an ideal ramp of the port's slew, and the layout is timed behind
the port's driving cell. Behind a wire of 8.8 fF the ramp leaves a slower
edge at the first buffer (55.0 ps against 43.5 ps at rst_fab_n), so the
model's data path is about 2 ps slower. Placing each input buffer at its
pin (run 33) moved the misses to other clk_fab inputs (ahb_hwrite by
2.39 ps) and was dropped. The misses stand as an open item with their
figures.

15 Record: one sign-off run of both levels from a clean checkout (runs 34, 35)
==============================================================================

make signoff ran on a clean checkout of commit 73e837a with an empty
build folder. It rebuilt both levels to GDS, the ECO stages included, in
17 minutes, ran the sign-off command with --record on each level and then
every own script, in 92 minutes in all. Its last lines of each level were::

    SIGNOFF PASS sde_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable there, because no lock stood beside that
checkout; the limits files are the locked ones unchanged. The routed DEF of
each level is identical to that of the working build (same MD5).

Every own script passed but one. The check of the top's timing model failed
one arc at SS by 0.01 ps over its 2 ps tolerance (record 14); it passed at
TT and FF when run on the same build afterwards, since make stops at the
first failing corner. The results are given in the following table.

=================================  ==========================================  ======
Script                             Result                                      Status
=================================  ==========================================  ======
scan shift                         all 4 partition chains, all 20 top chains,  pass
                                   every shift-exception assertion
flat timing, 6 sessions            worst setup +19.7 ps (func SS), worst hold  pass
                                   +17.0 ps (FF)
shift exceptions (structural)      814 endpoints on 4 exceptions               pass
timing model of the top            SS: ahb_hwdata[6] hold 2.01 ps off          fail
                                   (2.00 allowed); TT, FF within 2.00 ps
hold buffers                       partition 2.43%, top 6.31%                  pass
SLVT share                         partition 18.80%, top 9.00%                 pass
clock tree, SS                     insertion 178.4 ps (partition), 432.8 ps    pass
                                   (block); skew 16.4 ps, 23.1 ps
four-state reset                   both levels                                 pass
equivalence, routed netlists       both levels EQUIVALENT                      pass
floorplan checks                   both levels, aspect 1.976                   pass
=================================  ==========================================  ======

The mutant survivors are those of record 11 (top 28 of 30 and 18 of 20,
partition 26 of 30 and 19 of 20). The partition's mutant 107, the test_mode
mask of a reset synchronizer stuck off, survives the new test-mode run: the
mask matters only in the two scan_clk edges in which the stages still hold
a reset from before test mode, and the logic behind it is already cleared
then.

The release runs (``signoff run signoff/NAME.toml --release``) were made on
the working build, whose routed DEF of each level equals that of the
closure run, with the tree of the release. They ended::

    SIGNOFF PASS sde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

16 Record: CI side by side
==========================

tests/ci.sh now runs its independent steps side by side: the bench,
mutant and coverage runs beside the flow, the partition's checks beside the
top's flow, and the top's routed sign-off groups beside its short checks.
Flows keep 8 threads. A run on a fresh clone of 73e837a with an empty HOME
passed 19 of 19 steps in 3,427 s, against 3,110 s for the serial script.
That run overlapped two whole sign-off runs of the release from its 21st
minute, and its longest step, the top's routed groups, took 2,912 s against
about 1,350 s alone (the record 11 CI), so its time says little.

The top's routed groups were then split into two sign-off runs side by
side (timing groups, and routing and clock groups). On a fresh clone of
434e1ec, which overlapped the end of the top's release run for its first
18 minutes, the steps were as given in the following table.

=====================================  ==========
Step                                   Time (s)
=====================================  ==========
flows to the routed top                513
bench, mutants, coverage (partition)   408
bench, mutants, coverage (top)         714
partition's routed groups              477
top, timing groups                     1,212
top, routing and clock groups          2,646
=====================================  ==========

The run passed 20 of 20 steps in 3,160 s. The clock group alone took
2,250 s on the new top, so the routing and clock run sets the time, and CI
stays above its 30 minute aim.

17 Record: input buffers at their pins (runs 36 to 39)
======================================================

The check of the top's timing model missed one hold arc at SS (record 14).
To find the cause, the path of ahb_hwdata[6] into
u_ahb_regs.cfg_min_score[6] was timed twice at SS on the routed top, with
the same SPEF and the same 44.5 ps falling edge at the port: once behind
the port's driving cell, as the layout is timed, and once with an ideal
ramp at the port, as the model is written. The clock path differed by
0.1 ps. The data path differed at its first cell, a buffer 62 um from the
pin, as given in the following table.

==================================  ===========  ==============
Item (SS, falling edge)             Ideal ramp   Driving cell
==================================  ===========  ==============
slew at the first buffer's input    61.3 ps      48.7 ps
wire delay from the pin             5.0 ps       6.9 ps
first buffer's delay                54.4 ps      50.9 ps
port to D of the register           199.0 ps     197.2 ps
==================================  ===========  ==============

The 1.8 ps of the data path and 0.1 ps of the clock path make up the
2.0 ps of the miss. At 123 of the 150 inputs the first cell stood over
5 um from the pin, up to 104 um, because the placer puts a port buffer
between the pin and its loads. The model's input arcs were up to 2.1 ps
off there, always with a larger setup and a more negative hold.

flow/port_buffers.tcl now opens the ECO stage. It moves the first buffer of
each data input that lies over 5 um from its pin to the nearest legal site
beside the pin, holds every other cell, and routes the nets on both sides
of each moved buffer again. Clock ports and scan_clk, which is held at 0
in the functional mode, keep their trees. A port whose first load is not a
buffer would get a new BUFx4, but none has one. The step moved 119 buffers
to within 1.1 um of their pins (run 36) and left no router violation. The
routed repair's figures after it equal those before (setup +21.5 ps, hold
+17.8 ps), and the sign-off command's slack and electrical groups on the
working build (run 37) gave setup +28.0 ps and hold +17.2 ps, as before.
The model's input pins now load a chip's driver with at most 1.3 fF, where
they had a median of 5.2 fF and up to 14.4 fF.

The check of the top's model before and after the change is given in the
following table: the largest difference of any input arc, read from a copy
of the check that prints every arc, and the number of failing arcs.

======  =========================  =========================
Corner  Before (commit 73e837a)    After (commit f26d52c)
======  =========================  =========================
SS      2.13 ps, 1 failing         0.43 ps, none failing
TT      2.00 ps, none failing      0.68 ps, none failing
FF      1.46 ps, none failing      0.60 ps, none failing
======  =========================  =========================

The output arcs did not change; their largest difference is 1.37 ps
(scan_out[11] at SS). The same commit cuts the top's abstract round the PLL
keep-out on M1 to M5 and on the threshold-voltage layers, which it had
obstructed over the whole die.

A timing model of the shift mode was tried on the same layout and is not
handed over. Written from the shift constraints, it was 17 to 42 ps off the
layout's setup at the three raw resets and 78 to 82 ps off the hold of
map_ready, whose shift-mode exception the model cannot carry, and the
layout tool warned that the model cannot know that scan_clk reaches all
three clock pins of each partition at once.

18 Record: the release run (runs 38 and 39)
===========================================

make signoff ran on a clean checkout of commit f26d52c with an empty build
folder, in a checkout that had the lock beside it. It rebuilt both levels
to GDS, the ECO stages included, in 8 minutes, ran the sign-off command
with --record on each level (17 minutes for the partition, 65 for the
top) and then every own script, in 94 minutes in all. make handoff then
wrote the views of both levels. The last lines of the sign-off runs were::

    SIGNOFF PASS sde_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed DEF, the Liberty models and the LEF abstract of each level are
identical (same MD5) to those of the working build. Against the closure
run (record 15) the partition is unchanged, and the top's figures moved
only where the moved input buffers lie on the path: setup at TT and FF,
whose worst path starts at map_ready, fell from +147.7 and +200.8 ps to
+140.8 and +195.5 ps. Setup at SS (+28.0 ps), hold (+37.3, +24.2 and
+17.2 ps), the hold buffers (5,858), the drop (0.81%) and the power
(259.9 mW) are as before. Every own script passed, as given in the
following table.

=================================  ==========================================  ======
Check                              Figure                                      Result
=================================  ==========================================  ======
scan shift, both levels            4 and 20 chains, exceptions asserted        pass
shift-mode exceptions of the top   814 endpoints                               pass
flat timing, 6 mode and corner     worst setup +19.7 ps (func SS), worst       pass
runs                               hold +17.0 ps (FF)
timing model of the top            largest difference 1.37 ps (SS), 0.89 ps    pass
                                   (TT), 0.86 ps (FF), 1,233 arcs each
hold buffers                       partition 2.43%, top 6.31%                  pass
SLVT share                         partition 18.80%, top 9.00%                 pass
clock tree, SS                     insertion 178.4 ps (partition), 433.7 ps    pass
                                   (block); skew 16.4 ps, 23.1 ps
four-state reset                   both levels                                 pass
equivalence, routed netlists       both levels EQUIVALENT                      pass
floorplan checks                   both levels                                 pass
=================================  ==========================================  ======

The release runs (``signoff run signoff/NAME.toml --release``) were made
in the same checkout, on the same layouts, with the figures that the runs
above recorded in runs/signoff.csv. The tree of the release commit differs
from that checkout only in documents, records and the CI script, and in
signoff/pending, whose row for the model check (a row of the project's own,
which the sign-off command does not judge) is removed. They ended::

    SIGNOFF PASS sde_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

19 Record: CI within its aim
============================

CI now runs the macros and grid groups at both levels, which judge an
illegal macro and an unconnected supply, and leaves the top's clock group
to make signoff. That group took 2,250 s of the 3,160 s run of record 16
and is not among the checks that CI must make. On a fresh clone of
1fc353e with an empty HOME, run alone, the steps were as given in the
following table.

=====================================  ==========
Step                                   Time (s)
=====================================  ==========
flows to the routed top                515
bench, mutants, coverage (partition)   403
bench, mutants, coverage (top)         692
partition's routed groups              459
top, timing groups                     1,168
top, routing, macros and grid groups   1,100
=====================================  ==========

The run passed 20 of 20 steps in 1,684 s. A first run in a cleared
environment (env -i) failed every flow step at synthesis, because the
synthesis script reads FLOW_HOME from the environment and the make files
do not export their default. The machine's environment sets it.
