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

TOP_STATUS

The RTL is frozen (specification, section 11). The outline is given there:
partitions of 157.248 x 116.640 um at 62% utilization, a 11.880 um spine and
a 11.664 um vertical channel, two 40 um bank channels, and a die of
612.144 x 255.960 um (156,685 um2).

The partition figures come from the sign-off run of the layout at commit
59b304b (runs/sde_partition_signoff.txt, runs/signoff.csv). TOP_FIGURES
runs/README.rst keeps the run table and the records.

| Target | Limit | Partition | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | TOP_VERDICT |
| setup, func, SS, extracted | met | +23.1 ps | TOP_SETUP |
| hold, func and shift, SS / TT / FF | met | +39.3 / +25.3 / +17.0 ps | TOP_HOLD |
| clk_core insertion to any flop, SS | at most 650 ps | 172.6 ps | TOP_INSERTION |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 15.5 ps | TOP_SKEW |
| hold buffers | under 7% of cell area | 2.47% | TOP_HOLDBUF |
| SLVT share | at most 32% of cells | 18.4% | TOP_SLVT |
| static IR drop | 0.5% partition, 1.5% top | 0.35% | TOP_IR |
| router violations | 0 | 0 | TOP_DRC |
| core cycles per event, one-sensor burst | at most 4.0 | 3.998 (bench workload) | |
| burst lost events | 0 | 0 | |
| map dropped matches | counted | 0 | |
| mutants caught, general / control | 85% / 70% | 86.7% / 95% | 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% | 98.9% / 99.3% |
| cells | planned 65,000 / 30,000 | 35,275 synthesized, 39,763 placed | TOP_CELLS |

ROW_DEPTH is 16, the largest allowed: the first synthesis at 16 gave about
34,000 cells a partition, and every smaller depth moves further from the
planned 65,000. No logic is added to reach a size, so the block is about
180,000 cells in all against the planned 290,000.

The insertion and skew figures are the project's own clock-tree script
(flow/clock_tree.tcl) on the sign-off netlist and parasitics at SS, with
derates removed. The sign-off command's own clock_skew_ns (119 ps at the
partition) is a different quantity. The SRAM views are the kit's typical
models with a 10% derate, so every SRAM timing figure is an estimate.

OPEN_ITEMS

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
