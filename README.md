# Piapiac-SDE

Piapiac-SDE is the event-stereo depth engine of a robot perception SoC, in
ASAP7 at 1.44 GHz. Two rectified 320 x 240 event sensors feed it over 32-bit
event-word links. The top level (sde_top) decodes both links and steers each
event to one of four copies of one hardened partition (sde_partition), which
matches it against the other camera's recent events on the same and
neighbouring rows. Accepted matches update a disparity map of ten SRAMs,
which streams out on a 128-bit valid/ready port. An AHB-Lite port holds the
configuration and the counters.

![routed sde_top: four partitions in a 2 x 2 array around the spine, ten map banks in four columns to the east](runs/sde_top_routed.png)

The specification is doc/spec.rst, the ports and registers
doc/interface.rst, the integration notes doc/integration.rst, and the
design review doc/design_review.rst. runs/README.rst keeps the run table
and the records.

## Status

Release 1.1 is the commit tagged v1.1, whose message names the release.
Its figures come from one `make signoff` and one `make handoff` on a clean
checkout of commit f26d52c (the release run, runs/README.rst records 17
and 18). After f26d52c the release commit changes only documents, records
and the CI script, and removes the model check's row from signoff/pending.
On the layouts of that run, `signoff run signoff/NAME.toml --release`
ended SIGNOFF PASS at both levels (partition 29 checks, top 30, the lock
and record checks included).

Both levels end SIGNOFF PASS in the release run: the partition with 28
checks and the top with 29, the lock check included, with setup and hold
met at SS, TT and FF in both modes. Every one of the project's own checks
passes on both routed levels, the check of the top's timing model
included, so the block is signed off. `make handoff` builds the hand-off
views (integration notes, section 7).

Release 1.0 (tag v1.0, commit 810b806) had the same partition and the
same top but for its input buffers. Its check of the top's timing model
missed one hold arc at SS by 0.01 ps, so it was not fully signed off.
Release 1.1 places the first buffer of each data input beside its pin,
which brings every input arc of the model within 0.7 ps of the layout,
and opens the PLL keep-out below M6 in the top's abstract (record 17).

The outline is 574.128 x 290.520 um (aspect 1.976, 166,796 um2), with
partitions of 138.240 x 133.920 um at 62% utilization, an 11.880 um spine
and an 11.664 um vertical channel (specification, section 7). The figures
in the following table come from the release run (runs/signoff.csv,
runs/sde_partition_signoff.txt, runs/sde_top_signoff.txt) and the own
scripts in the same run. In both modes the worst hold path of each level is
the same scan-chain path into an SI pin, which is timed in both modes on
the same tree, so func and shift give the same hold figures.

| Target | Limit | Partition | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS |
| setup, func, SS / TT / FF | met | +20.6 / +149.9 / +207.4 ps | +28.0 / +140.8 / +195.5 ps |
| setup, shift, SS / TT / FF | met | +628.0 / +648.8 / +661.5 ps | +165.0 / +328.8 / +420.0 ps |
| hold, func, SS / TT / FF | met | +34.5 / +24.1 / +17.0 ps | +37.3 / +24.2 / +17.2 ps |
| hold, shift, SS / TT / FF | met | +34.5 / +24.1 / +17.0 ps | +37.3 / +24.2 / +17.2 ps |
| flat timing, both modes, SS / TT / FF | met | | met; worst setup +19.7 ps (func SS), worst hold +17.0 ps (FF) |
| clk_core insertion to any flop, SS | at most 650 ps | 178.4 ps | 433.7 ps, flat |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 16.4 ps | 23.1 ps across the block, 16.4 ps in each copy |
| hold buffers | under 7% of cell area | 2.43% (1,937) | 6.31% (5,858); block 3.35% |
| SLVT share | at most 32% of cells | 18.80% | 9.00% |
| static IR drop | 0.5% partition, 1.5% top | 0.35% | 0.81% (estimate: SRAM power) |
| die area | at most 19,100 / 170,000 um2 | 18,513 um2 | 166,796 um2 |
| router violations | 0 | 0 | 0 |
| power, workload | | 43.2 mW | 259.9 mW (estimate: SRAM power) |
| core cycles per event, partition backlogged | at most 4.0 | 3.196 | 3.196 |
| burst lost events | 0 | 0 | 0 |
| mutants caught, general / control | 85% / 70% | 86.7% / 95% | 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% |
| timing model of the top, each arc | 2% or 2 ps | | met; largest 1.37 ps (an output arc at SS), inputs 0.68 ps |
| cells | planned 65,000 / 30,000 | 35,275 synthesized, 39,816 placed | 34,520 synthesized, 49,949 placed |

ROW_DEPTH is 16, the largest allowed: the first synthesis at 16 gave about
34,000 cells a partition, and every smaller depth moves further from the
planned 65,000. No logic is added to reach a size, so the block is about
174,000 cells in all against the planned 290,000.

The insertion and skew figures are the project's own clock-tree script
(flow/clock_tree.tcl) on the sign-off netlist and parasitics at SS, with
derates removed. The SRAM views are the kit's typical models with a 10%
derate at the top, so every SRAM timing figure is an estimate, and their
power is the specification's figure for each macro, so power and drop are
estimates. Hold-buffer area by level and the hand-off views are given in
the integration notes.

What is open or not checked:

- No timing model of the shift mode is handed over, only its constraints.
  A trial model was up to 82 ps off the layout at map_ready and the raw
  resets (record 17).
- Nine mutants survive within the bars (records 11 and 15), among them the
  partition's test_mode mask of a reset synchronizer, which the new
  test-mode run does not reach.
- The sign-off command still notes that the false paths inside scan_clk
  need the project's proof or assertion. The gate-level shift bench now
  asserts them at every shift edge (specification, section 10.3).
- CI leaves the top's clock group, which alone takes 37 minutes, to make
  signoff. CI (.ci/run) on a fresh clone of 1fc353e with an empty HOME
  passed 20 of 20 steps in 1,684 s, within its 30 minute aim (record 19).
- The block has about 174,000 cells against the planned 290,000, with
  ROW_DEPTH at its maximum.

The sign-off command `signoff` is a tool that this project needs; only its
SIGNOFF PASS counts as signed off. The tools for each step are listed in
tools/README.rst.

## Build and test

The flow needs the tools named in tools/README.rst (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts for ASAP7, and the
sign-off command `signoff`. Only SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan, placement, partition views, pictures and floorplan checks of both levels |
| `make final-sde_partition views final-sde_top` | both levels to GDS, with the partition's LEF and Liberty at SS, TT and FF |
| `make synth-sde_top`, `make cts-sde_partition`, `make route-sde_top` and so on | one stage of one level |
| `make signoff` | every level to GDS, the sign-off command with --record on each level, and the project's own checks |
| `make handoff` | the hand-off views of both levels in build/handoff/ (integration notes, section 7) |
| `make scan-shift`, `make measure`, `make check-liberty-sde_top`, `make check-shift-exceptions-sde_top`, `make equiv-sde_top NETLIST=...`, `make fourstate-sde_top` | one of the project's own checks |
| `make report-hold-classes-sde_top` | the top's hold buffers by the class of path |
| `make report-power-sde_partition`, `make report-power-sde_top` | a level's workload power by group, kind, unit and flavour, from its sign-off run, in build/measure/LEVEL/power_breakdown.rpt |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |

Results go to build/, which is not committed.
