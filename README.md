# Piapiac-SDE

Piapiac-SDE is the event-stereo depth engine of a robot perception SoC, in
ASAP7 at 1.44 GHz. Two rectified 320 x 240 event sensors feed it over 32-bit
event-word links. The top level (sde_top) decodes both links and steers each
event to one of four copies of one hardened partition (sde_partition), which
matches it against the other camera's recent events on the same and
neighbouring rows. Accepted matches update a disparity map of ten SRAMs,
which streams out on a 128-bit valid/ready port. An AHB-Lite port holds the
configuration and the counters.

![routed sde_partition: row-list macros on both side edges, FIFO macros at the pin edge](runs/sde_partition_routed.png)

The placed top is in runs/sde_top_placed.png. The specification is
doc/spec.rst, the ports and registers doc/interface.rst, and the design
review doc/design_review.rst.

## Status

The partition is routed to GDS and signs off: its whole sign-off run ends
SIGNOFF PASS. The top is routed to GDS with four copies of the partition
but does not sign off yet: one router short is left on M6 beside a map
bank's pin edge, setup misses by 33.9 ps on three scan endpoints, hold in
shift misses by up to 451 ps on about 50 paths between the link and bus
trees, the static drop from the M9 feed points is 6.1% against 1.5%, and
the routed repair left 579 pins at or over their slew or load limits
(signoff/pending lists the items). The design is therefore not
signed off.

The RTL is frozen (specification, section 11). The outline is given there:
partitions of 157.248 x 116.640 um at 62% utilization, a 11.880 um spine and
a 11.664 um vertical channel, two 40 um bank channels, and a die of
612.144 x 255.960 um (156,685 um2).

The partition figures come from the sign-off run of the layout at commit
59b304b (runs/sde_partition_signoff.txt, runs/signoff.csv). The top
figures come from the routed layout of commit 529b950, from the sign-off
run of that layout (whose first checks are in runs/sde_top_signoff.txt)
and the project's own scripts.
runs/README.rst keeps the run table and the records.

| Target | Limit | Partition | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | not signed off |
| setup, func, SS, extracted | met | +23.1 ps | -33.9 ps on 3 scan endpoints (sign-off) |
| hold, func and shift, SS / TT / FF | met | +39.3 / +25.3 / +17.0 ps | func met; shift -451 / -282 / -194 ps (sign-off) |
| clk_core insertion to any flop, SS | at most 650 ps | 172.6 ps | 479.4 ps, flat |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 15.5 ps | 75.0 ps across the block, 15.5 ps in each copy |
| hold buffers | under 7% of cell area | 2.47% | 4.85% |
| SLVT share | at most 32% of cells | 18.4% | 17.5% |
| static IR drop | 0.5% partition, 1.5% top | 0.35% | 6.14% VDD, 4.92% VSS |
| router violations | 0 | 0 | 1 short |
| core cycles per event, one-sensor burst | at most 4.0 | 3.998 (bench workload) | |
| burst lost events | 0 | 0 | |
| map dropped matches | counted | 0 | |
| mutants caught, general / control | 85% / 70% | 86.7% / 95% | 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% | 98.9% / 99.3% |
| cells | planned 65,000 / 30,000 | 35,275 synthesized, 39,763 placed | 34,108 synthesized |

ROW_DEPTH is 16, the largest allowed: the first synthesis at 16 gave about
34,000 cells a partition, and every smaller depth moves further from the
planned 65,000. No logic is added to reach a size, so the block is about
180,000 cells in all against the planned 290,000.

The insertion and skew figures are the project's own clock-tree script
(flow/clock_tree.tcl) on the sign-off netlist and parasitics at SS, with
derates removed. The sign-off command's own clock_skew_ns (119 ps at the
partition) is a different quantity. The SRAM views are the kit's typical
models with a 10% derate, so every SRAM timing figure is an estimate.

What is closed: the partition in full (sign-off PASS, with its own
hold-buffer, SLVT, clock-tree, scan-shift, equivalence and four-state
checks passing on the routed layout); at the top, the bench, coverage,
mutants, gate-level simulation, equivalence, RTL comparison, structure,
crossings and placement checks of the sign-off command, and the own
hold-buffer, SLVT, scan-shift (all 20 chains), equivalence and four-state
checks on the routed netlist.

What is open:

- The top's last router short, its setup miss and its slew and load
  misses. The short sits beside the same pin edge of one map bank in every
  run; rerouting its nets by script (flow/drc_eco.tcl) moved it.
- Flat timing across the hierarchy (flow/flat_timing.tcl) ran once on the
  routed top and needs the partition's crossing bounds in each copy before
  its figures mean anything; its first figures are in signoff/pending.
- The continuous-integration script now takes both levels through
  routing; it was not run from a fresh clone after that change.
- map_ready and the AHB-Lite address phase feed logic without an input
  register, against the rule of the interface document (section 1).
- The workload's core clock runs at 695 ps, about 860 ppm slow rather than
  200 ppm, because the bench's clock has a 1 ps step and may not run faster
  than the period.

## Build and test

The flow needs the tools named in tools/README.rst (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts for ASAP7, and the
sign-off command `signoff`. Only SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, placement, partition views, pictures and floorplan checks of both levels |
| `make final-sde_partition views final-sde_top` | both levels to GDS, with the partition's LEF and Liberty at SS, TT and FF |
| `make synth-sde_top`, `make cts-sde_partition`, `make route-sde_top` and so on | one stage of one level |
| `make signoff` | every level to GDS, the sign-off command on each level, and the project's own checks |
| `make scan-shift`, `make measure`, `make equiv-sde_top NETLIST=...`, `make fourstate-sde_top` | one of the project's own checks |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |

Results go to build/, which is not committed.
