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

The routed top is in runs/sde_top_routed.png and the placed top in runs/sde_top_placed.png. The specification is
doc/spec.rst, the ports and registers doc/interface.rst, and the design
review doc/design_review.rst.

## Status

Both levels sign off. The partition is routed to GDS and its whole sign-off
run ends SIGNOFF PASS. The top is routed to GDS with four copies of the
partition, and its whole sign-off run with --record ends SIGNOFF PASS (29
checks), with hold met at SS, TT and FF in both modes. The project's own
checks pass on both routed levels.

The RTL is frozen (specification, section 11). The outline is given there:
partitions of 157.248 x 116.640 um at 62% utilization, a 11.880 um spine and
a 11.664 um vertical channel, two 40 um bank channels, and a die of
612.144 x 255.960 um (156,685 um2).

The partition figures come from its sign-off run on the layout recorded at
commit 59b304b (runs/sde_partition_signoff.txt, runs/signoff.csv); rebuilds
at bf92121 and 3ff6f65 gave an identical DEF, netlist and GDS, and its
whole sign-off run on the tree of ad3ae01 again ended SIGNOFF PASS with the same
figures. The top figures come from the whole sign-off run, with --record,
of the layout built at commit ad3ae01 (runs/sde_top_signoff.txt,
runs/signoff.csv), and the project's own scripts on that layout and that
run's netlist and parasitics. runs/README.rst keeps the run table and the
records.

| Target | Limit | Partition | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| setup, func, SS, extracted | met | +23.1 ps | +26.2 ps |
| hold, func, SS / TT / FF | met | +39.3 / +25.3 / +17.0 ps | +39.5 / +27.2 / +17.4 ps |
| hold, shift, SS / TT / FF | met | +39.3 / +25.3 / +17.0 ps | +39.5 / +27.2 / +17.4 ps |
| flat timing, both modes, SS / TT / FF | met | | met; worst setup +17.4 ps (func SS), worst hold +17.0 ps (FF) |
| clk_core insertion to any flop, SS | at most 650 ps | 172.6 ps | 457.0 ps, flat |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 15.5 ps | 30.8 ps across the block, 15.5 ps in each copy |
| hold buffers | under 7% of cell area | 2.47% | 6.23% |
| SLVT share | at most 32% of cells | 18.4% | 11.4% |
| static IR drop | 0.5% partition, 1.5% top | 0.35% | 0.59% (estimate: SRAM power) |
| slew | at most 320 ps | met | met |
| router violations | 0 | 0 | 0 |
| power, workload | | 43.5 mW | 260.8 mW (estimate: SRAM power) |
| core cycles per event, one-sensor burst | at most 4.0 | 3.998 (bench workload) | 3.998 |
| burst lost events | 0 | 0 | 0 |
| map dropped matches | counted | 0 | 0 |
| mutants caught, general / control | 85% / 70% | 86.7% / 95% | 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% |
| cells | planned 65,000 / 30,000 | 35,275 synthesized, 39,763 placed | 34,520 synthesized, 53,492 placed |

ROW_DEPTH is 16, the largest allowed: the first synthesis at 16 gave about
34,000 cells a partition, and every smaller depth moves further from the
planned 65,000. No logic is added to reach a size, so the block is about
174,000 cells in all against the planned 290,000.

The insertion and skew figures are the project's own clock-tree script
(flow/clock_tree.tcl) on the sign-off netlist and parasitics at SS, with
derates removed. The sign-off command's own clock_skew_ns is a different
quantity. The SRAM views are the kit's typical models with a 10% derate, so
every SRAM timing figure is an estimate, and their power is the
specification's figure for each macro, so power and drop are estimates.

What is closed: both levels, with sign-off PASS and the project's own
hold-buffer, SLVT, clock-tree, flat-timing, scan-shift (all 20 chains at
the top), equivalence, four-state and shift-exception checks passing on
the routed layouts.

What is open or not checked:

- The shift-mode hold exceptions inside one clock rest on the scan flop's
  Liberty function and a structural check of their endpoints, not on a
  formal proof.
- Nine mutants survive within the bars (runs/README.rst, record 11). One
  of them (the test_mode mask of the core reset) needs a bench run that
  toggles scan_clk, which no run does.
- The continuous-integration script passed on a fresh clone of commit
  77b55ce with an empty HOME (19 passed, 0 failed), but took 3,110 s
  against its 30 minute aim.
- map_ready and the AHB-Lite address phase feed logic without an input
  register, against the rule of the interface document (section 1).
- The workload's core clock runs at 695 ps, about 860 ppm slow rather than
  200 ppm, because the bench's clock has a 1 ps step and may not run faster
  than the period.
- The block has about 174,000 cells against the planned 290,000, with
  ROW_DEPTH at its maximum.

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
| `make scan-shift`, `make measure`, `make check-shift-exceptions-sde_top`, `make equiv-sde_top NETLIST=...`, `make fourstate-sde_top` | one of the project's own checks |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |

Results go to build/, which is not committed.
