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

Release 1.2, the power and area recovery, is the current release: the
commit "Release 1.2: both levels signed off from a clean run of 88979d6,
block power 37% lower, top hold buffers at 1.72%" (`git log --grep
"^Release 1.2:"`), whose figures come from the clean run of 88979d6
(Piapiac-SDE runs, record 27). The commits from 88979d6 to the release
commit change only two own reports (hold drift and register activity) and
the documents. One `make signoff` and one `make handoff` on a clean
checkout of 88979d6 ended SIGNOFF PASS at both levels, the partition with
28 checks and the top with 29, the lock check included, with setup and
hold met at SS, TT and FF in both modes, every own check passing and the
abstracts of both levels equal to release 1.1's. On the same layouts
`signoff run signoff/NAME.toml --release` ended SIGNOFF PASS at both
levels (partition 29 checks, top 30, the lock and record checks included).
The level leakage target is not met and stands in signoff/pending (see
below).

After release 1.2, the threshold stage puts back cells whose swap took an
endpoint's hold under the level's margin (Piapiac-SDE runs, record 28).
On the release run's routed layouts this changes the flavour of one cell
at the top and none at the partition, and the top's sign-off slack and
electrical groups and flat timing gave release 1.2's figures. The flow at
this commit has not had a whole `make signoff`, so the figures below are
those of release 1.2.

Release 1.1 is the commit "Release 1.1: both levels signed off, every own
check passing; CI of 1fc353e in 1,684 s" (12deeb2), whose figures come
from the clean run of f26d52c. Release 1.0 is the commit "Release 1.0:
README status and table from the closure run at 73e837a, ..." (810b806),
whose check of the top's timing model missed one hold arc at SS by
0.01 ps. Tags v1.0, v1.1 and v1.2 mark these commits where the repository
keeps tags, and each release is named by its commit subject, which finds
it where tags are not kept.

Against release 1.1, release 1.2 changes the following:

- Each SRAM macro's clock passes a clock gate enabled by its access, which
  takes the block's workload power from 259.9 mW to 163.7 mW (Piapiac-SDE
  runs, record 22).
- The hold margins are 4 ps at the partition and 8 ps at the top, from the
  measured drift between the flow, sign-off and flat timing, and the top
  pads hold only on the routed layout (records 21 and 27, specification
  section 5.4).
- The tree builder makes no copies of the top's clock muxes, whose shift
  skew had cost most of the top's hold buffers (record 23).
- A stage after routing swaps cells to higher threshold voltages where the
  setup slack allows, except on the top's budgeted port paths (record 24,
  specification section 7.7).
- The partition's floorplan takes the frozen outline, and an own check
  holds both levels' abstracts to release 1.1's (record 25).

The outline is 574.128 x 290.520 um (aspect 1.976, 166,796 um2), with
partitions of 138.240 x 133.920 um at 62% utilization, an 11.880 um spine
and an 11.664 um vertical channel (specification, section 7), as in
release 1.1. The figures in the following table come from the release runs
of release 1.1 (f26d52c) and release 1.2 (88979d6), with runs/signoff.csv,
runs/sde_partition_signoff.txt and runs/sde_top_signoff.txt holding the
latter's sign-off figures. Power and
leakage are at the power corner (TT) with the bench's workload.

| Target | Limit | Partition, 1.1 | Partition, 1.2 | Top, 1.1 | Top, 1.2 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup, func, SS / TT / FF | met | +20.6 / +149.9 / +207.4 ps | +14.6 / +139.9 / +196.9 ps | +28.0 / +140.8 / +195.5 ps | +22.2 / +151.7 / +198.8 ps |
| setup, shift, SS / TT / FF | met | +628.0 / +648.8 / +661.5 ps | +615.6 / +643.6 / +659.2 ps | +165.0 / +328.8 / +420.0 ps | +165.4 / +328.2 / +419.6 ps |
| hold, func, SS / TT / FF | met | +34.5 / +24.1 / +17.0 ps | +18.4 / +10.4 / +5.4 ps | +37.3 / +24.2 / +17.2 ps | +21.4 / +14.6 / +5.7 ps |
| hold, shift, SS / TT / FF | met | +34.5 / +24.1 / +17.0 ps | +18.4 / +10.4 / +5.7 ps | +37.3 / +24.2 / +17.2 ps | +21.4 / +14.6 / +5.7 ps |
| flat timing, both modes, SS / TT / FF | met | | | met; worst setup +19.7 ps, worst hold +17.0 ps | met; worst setup +10.8 ps (func SS), worst hold +5.7 ps (FF) |
| clk_core insertion to any flop, SS | at most 650 ps | 178.4 ps | 183.2 ps | 433.7 ps, flat | 418.2 ps, flat |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 16.4 ps | 15.4 ps | 23.1 ps | 29.3 ps |
| hold buffers, share of cell area | under 7%; top under 5.0% and partition no higher than 2.43% in 1.2 | 2.43% (1,937) | 1.37% (860) | 6.31% (5,858) | 1.72% (1,309) |
| standard-cell area | no larger than in 1.1 | 5,453.6 um2 | 5,323.1 um2 | 6,819.0 um2 | 6,513.8 um2 |
| SLVT share | at most 32% of cells | 18.80% | 8.30% | 9.00% | 1.68% |
| power, workload | block at least 10% below 259.9 mW | 43.2 mW | 28.4 mW | 259.9 mW, block | 163.7 mW, block (-37.0%) |
| leakage, level | at least 30% below 1.1 | 0.915 mW | 0.857 mW (-6.3%), pending | 1.366 mW | 1.317 mW (-3.6%), pending |
| leakage, standard cells | | 0.142 mW | 0.085 mW (-40%) | 0.077 mW | 0.028 mW (-64%) |
| static IR drop | 0.5% partition, 1.5% top | 0.35% | 0.21% | 0.81% | 0.47% |
| die area | at most 19,100 / 170,000 um2 | 18,513 um2 | 18,513 um2 | 166,796 um2 | 166,796 um2 |
| abstract against release 1.1 | no difference | | same (173 pins) | | same (336 pins) |
| router violations | 0 | 0 | 0 | 0 | 0 |
| core cycles per event, partition backlogged | at most 4.0 | 3.196 | 3.196 | 3.196 | 3.196 |
| burst lost events | 0 | 0 | 0 | 0 | 0 |
| mutants caught, general / control | 85% / 70% | 86.7% / 95% | 90% / 95% | 93.3% / 90% | 90% / 90% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| timing model of the top, each arc | 2% or 2 ps | | | met; largest 1.37 ps | met; largest 1.34 ps (an output arc at SS) |
| cells | planned 65,000 / 30,000 | 35,275 synthesized, 39,816 placed | 34,622 synthesized, 38,133 placed | 34,520 synthesized, 49,949 placed | 34,914 synthesized, 45,682 placed |

The level leakage target cannot be met with the macros kept: their Liberty
leakage, fixed by their views, was 84.5% of the partition's leakage and
94.3% of the top's own in release 1.1, so it stands in signoff/pending
with its figures, and the cells' own leakage is given beside it. ROW_DEPTH
is 16, the largest allowed: the first synthesis at 16 gave about 34,000
cells a partition, and every smaller depth moves further from the planned
65,000. No logic is added to reach a size, so the block is about 170,000
cells in all against the planned 290,000.

The insertion and skew figures are the project's own clock-tree script
(flow/clock_tree.tcl) on the sign-off netlist and parasitics at SS, with
derates removed. The SRAM views are the kit's typical models with a 10%
derate at the top, so every SRAM timing figure is an estimate, and their
power is the specification's figure for each macro plus their Liberty
clock-pin and leakage power, so power and drop are estimates. Hold-buffer
area, power and insertion delays by level are given in the integration
notes.

What is open or not checked:

- Level leakage 30% below release 1.1 at each level is not met and stands
  in signoff/pending: the partition's is 6.3% lower and the top's own
  3.6%, against a bound of 15.5% and 5.6% that the macros' leakage sets,
  after three runs of the threshold stage (records 24 and 27).
- CI on commit 88979d6 passed every step in 2,565 s, over its
  30 minute aim. The threshold stage took the partition's flow from 106 s
  to 504 s and the top's from 305 s to 604 s, and CI leaves the top's
  clock group to make signoff. CI (.ci/run) on a fresh clone of 5b130fb,
  in an environment cleared but for PATH and with an empty HOME, passed
  20 of 20 steps in 1,765 s (record 25).
- No timing model of the shift mode is handed over, only its constraints.
  A trial model was up to 82 ps off the layout at map_ready and the raw
  resets (record 17).
- Mutants survive within the bars (records 11 and 15), among them the
  partition's test_mode mask of a reset synchronizer, which the test-mode
  run does not reach.
- The sign-off command still notes that the false paths inside scan_clk
  need the project's proof or assertion. The gate-level shift bench
  asserts them at every shift edge (specification, section 10.3).
- The partition's SS view reads its worst internal path about 8 ps below
  the flow's own timing, which the top checks as the view's minimum period
  of clk_core (record 24). The cause within the view was not found.
- Down-sizing after routing, ordering the scan chains by clock arrival and
  clock gates for register groups were not tried, because the targets
  that they serve were met without them (records 23, 24 and 27). The
  flops' clock pins draw 23.8% of the partition's power, with 16.8% of
  its flops behind a gate, while 97% of its flops change their output in
  under 5% of the core cycles of the workload.
- An asynchronously asserted reset reaches three of the memory clock
  gates' enables, so a reset in a gate's setup window can give that macro
  a short clock pulse (design review, M-01). The hold drift behind the
  margins is now measured at SS, TT and FF (record 27). In release 1.2
  the threshold stage took the top's worst hold on the flow's timing
  from 8.07 to 7.83 ps, under its 8 ps margin, while sign-off's hold is
  met at every corner. The guard that now prevents this (record 28) has
  had the top's slack, electrical and flat timing checks, but not a whole
  `make signoff`.
- The block has about 170,000 cells against the planned 290,000, with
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
| `make report-hold-drift-sde_partition`, `make report-hold-drift-sde_top` | hold slack at SS, TT and FF (DRIFT_CORNERS) from the flow, sign-off and flat timing on the same endpoints, and their drift (specification, section 5.4) |
| `make report-register-activity-sde_partition`, `make report-register-activity-sde_top` | flop output toggles by unit in the sign-off run's workload |
| `make check-abstract` | each level's LEF (the top's from `make handoff`) against release 1.1's outline and pins in tests/cases |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |

Results go to build/, which is not committed.
