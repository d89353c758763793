# Piapiac-SDE

Piapiac-SDE is the event-stereo depth engine of a robot perception SoC, in
ASAP7 at 1.44 GHz. Two rectified 320 x 240 event sensors feed it over 32-bit
event-word links. The top level (sde_top) decodes both links and steers each
event to one of four copies of one hardened partition (sde_partition), which
matches it against the other camera's recent events on the same and
neighbouring rows. Accepted matches update a disparity map of ten SRAMs,
which streams out on a 128-bit valid/ready port. An AHB-Lite port holds the
configuration and the counters.

![sde_top after placement: link logic and the PLL keep-out on the west, four partitions, ten map banks on the east](runs/sde_top_placed.png)

The placed partition is in runs/sde_partition_placed.png.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
and the design review doc/design_review.rst.

## Status

The design is placed at full size at both levels. It is not routed and not
signed off. The placement figures below come from commit 14e6a9f and the bench figures from commit d6f67e9 (RTL, bench and flow
as committed there); runs/README.rst keeps the run table and records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core cycles per event, one-sensor burst | at most 4.0 | 3.998 | bench workload, sde_top |
| burst lost events | 0 | 0 | bench workload, sde_top |
| map dropped matches | (counted) | 0 | bench workload, sde_top |
| partition cells (ROW_DEPTH 16) | planned 65,000, ceiling 130,000 | 35,281 synthesized, 37,623 placed | synthesis and placement, sde_partition |
| top cells of its own | planned 30,000, ceiling 60,000 | 34,105 synthesized | synthesis, sde_top |
| partition setup slack on clk_core at SS, placed | about -35 ps or better | +11.6 ps | placement, sde_partition |
| partition utilization | 62% | 64.8% placed (61.6% at the outline) | placement, sde_partition |
| SLVT share | at most 32% | 12.1% placed (partition) | placement, sde_partition |
| top setup slack on clk_core at SS, placed | about -35 ps or better | -8.6 ps (one endpoint) | placement, sde_top |
| top SLVT share | at most 32% | 8.7% of its own cells | placement, sde_top |
| hold at SS, TT, FF in func and shift | met | not judged: no clock tree yet | |
| insertion, skew, hold buffers, IR drop | requirements | not judged: no clock tree or routing yet | |

ROW_DEPTH is 16, the largest allowed: the first synthesis at 16 gave about
34,000 cells a partition, and every smaller depth moves further from the
planned 65,000 (25,179 at 8, 29,884 at 12, 31,634 at 14). No logic is added
to reach the planned size, so the block is about 175,000 cells in all,
against the planned 290,000.

What is closed: the lock, design and bench checks of the sign-off command
pass at both levels, with all twelve bench runs passing, both levels are
placed within the placed-timing target, the early sign-off (constraints and
taps) and the floorplan checks pass on both placed layouts, and the CI
script passes on a fresh clone.

What is open (signoff/pending lists the sign-off items with their reasons):

- mutants: 16 of 30 caught at the partition and 19 of 30 at the top,
  against 85%; control mutants pass at both levels. The survivors need
  sharper tests. Coverage is not run yet.
- map_ready and the AHB-Lite address phase feed logic without an input
  register, against the rule of the interface document (section 1). Both
  meet timing after placement; the rule or the design still has to be
  settled.
- The workload's core clock runs at 695 ps, about 860 ppm slow rather than
  200 ppm, because the bench's clock has a 1 ps step and may not run faster
  than the period.
- clock trees, scan stitching, routing, GDS, the hand-off views and the
  whole sign-off run are the next stage of the flow.

## Build and test

The flow needs the tools named in tools/README.rst (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts for ASAP7, and the
sign-off command `signoff`. Only SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, placement, partition views, pictures and floorplan checks of both levels |
| `make synth-sde_partition`, `make place-sde_partition` and so on | one stage of one level |
| `make early` | early sign-off of both placed levels |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |
| `signoff run signoff/sde_top.toml --only lock,design,bench` | bench at the top level |

Results go to build/, which is not committed.
