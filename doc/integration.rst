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

1 Views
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

The LEF abstract of the top blocks every layer from M1 to M9 over the whole
die and gives the supply pins on M9. The partition's abstract blocks M1 to
M6 and lists its M6 supply straps in pieces, as the top was built with it
(specification, section 7.6). Note that the top's abstract also blocks M1
to M5 over the PLL keep-out.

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
fails the check. The results on the current layouts are given in the
following table.

======  ===============  ========================  ======================
Corner  Arcs compared    Largest difference (ps)   Result
======  ===============  ========================  ======================
SS      1,233            2.89 (rst_fab_n)          fail, 4 hold arcs
TT      1,233            2.68 (rst_fab_n)          fail, 4 hold arcs
FF      1,233            2.09 (rst_fab_n)          fail, 1 hold arc
======  ===============  ========================  ======================

Every output arc agrees within 1.4 ps at SS. The failing arcs are hold
arcs of clk_fab inputs (rst_fab_n, ahb_haddr[4] and ahb_hwdata[5]), on
which the model is 2.0 to 2.7 ps more negative than the layout. The cause
is the model's input stimulus. The model drives each input's wire to its
first cell with an ideal ramp of the port's slew, while the layout is
timed with the port's driving cell. Behind a long port wire the ramp
leaves a slower edge at the first cell, so the model's data path is
slower than the layout's, which makes its setup arcs larger and its hold
arcs more negative. At rst_fab_n (8.8 fF on the port net) the edge at the
first buffer is 55.0 ps in the model's timing and 43.5 ps in the layout's,
for the same 39.3 ps at the port, and the data path is 2.25 ps slower. The
clock port adds about 0.25 ps, and linear interpolation in the model's
table about 0.15 ps, to the 2.65 ps found on that arc at SS. Rounding of
the printed values to 0.01 ps accounts for at most 0.005 ps.
