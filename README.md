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

The current commit is signed off. One `make signoff` of commit 9702844,
from an empty build, ended SIGNOFF PASS at both levels, the partition with
28 checks and the top with 29, with setup and hold met at SS, TT and FF in
both modes and every own check passing (Piapiac-SDE runs, record 31). It
rebuilt both layouts, and every figure of the table below equals that of
the sign-off run of 1ce2a43 (record 30). Commit 9702844 adds pairs at
time_shift 0 to the bench's pairs run, 254, 255, 8,192 and 8,300 ticks
apart, which catch a score test that ignores bit 13 of the shifted time
difference; before, every run passed with that fault. The commits after
9702844 change only the documents and the run records. Commit 25ae01d lets a map bank hold two cycles of backlog,
so that both links at their nominal rate into two partitions whose matches
all fall into one bank lose no owner event, and both levels were laid out
again. `make handoff` then wrote the views of both levels from these
layouts. No release run (`signoff run --release`) was made at it, so
release 1.2 stays the latest release. The
level leakage target is not met and stands in signoff/pending (see
below).

Release 1.2, the power and area recovery, is the commit "Release 1.2:
both levels signed off from a clean run of 88979d6, block power 37% lower,
top hold buffers at 1.72%" (`git log --grep "^Release 1.2:"`), whose
figures come from the clean run of 88979d6 (record 27). Release 1.1 is the
commit "Release 1.1: both levels signed off, every own check passing; CI
of 1fc353e in 1,684 s" (12deeb2), and release 1.0 the commit "Release 1.0:
README status and table from the closure run at 73e837a, ..." (810b806).
Tags v1.0, v1.1 and v1.2 mark these commits where the repository keeps
tags, and each release is named by its commit subject, which finds it
where tags are not kept.

Against release 1.2, the current commit changes the following:

- The top grants one owner acceptance a cycle, keeps the grants of one
  partition three cycles apart and holds a request only while a match
  would wait more than two cycles at one of the map banks that it can
  write. Each partition names those banks' strips on ten new pins
  (acc_strips) and holds acc_req up while its owner event waits
  (specification, sections 3.1 and 4.1). Both links at their nominal rate
  into two or four partitions lose no event, where 131 to 468 were lost
  before (record 29), and neither do two partitions whose matches all
  fall into one bank, where 20 of 4,800 were lost with one cycle of
  backlog (record 30).
- Property checks (`make proofs`) prove the grant's wait bound of 10
  cycles, that a map bank drops no match under the grant, and that two
  partitions with a backlog of owner events keep a shared bank busy in
  every cycle. The scrub's visit bound rests on the first and on a window
  of seven time-high intervals, and allows link clocks down to 2,306 ps.
- Three testbench runs, shared_four, shared_two and shared_bank, hold the
  block to no loss with the grant shared, and the throughput figures
  cover the grant shared as well as alone.
- The clock-tree check judges clk_evl, clk_evr and clk_fab as well as
  clk_core.
- The interface document states the grant rules, acc_req's behaviour, the
  link clock range, the rate limits of a partition and of a bank, and
  seven further points that a reader of the ports had to guess.
- The partition's abstract differs from release 1.2 in the ten new pins
  and the pins east of them, which moved 3.84 um; its list in tests/cases
  was remade. The top's abstract is release 1.1's.

The outline is 574.128 x 290.520 um (aspect 1.976, 166,796 um2), with
partitions of 138.240 x 133.920 um at 62% utilization, an 11.880 um spine
and an 11.664 um vertical channel (specification, section 7). The figures
in the following table come from the release run of release 1.2 (88979d6)
and the sign-off run of 1ce2a43, whose figures the sign-off run of 9702844
repeated, with runs/signoff.csv, runs/sde_partition_signoff.txt and
runs/sde_top_signoff.txt holding the latter's sign-off figures. Power and leakage are at the power corner (TT)
with the bench's workload, which since release 1.2 also holds the shared
runs.

| Target | Limit | Partition, 1.2 | Partition, 1ce2a43 | Top, 1.2 | Top, 1ce2a43 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup, func, SS / TT / FF | met | +14.6 / +139.9 / +196.9 ps | +15.1 / +144.7 / +202.6 ps | +22.2 / +151.7 / +198.8 ps | +21.3 / +157.1 / +215.4 ps |
| setup, shift, SS / TT / FF | met | +615.6 / +643.6 / +659.2 ps | +621.3 / +647.1 / +661.1 ps | +165.4 / +328.2 / +419.6 ps | +193.2 / +342.2 / +426.4 ps |
| hold, func, SS / TT / FF | met | +18.4 / +10.4 / +5.4 ps | +16.6 / +9.3 / +4.9 ps | +21.4 / +14.6 / +5.7 ps | +11.8 / +10.7 / +4.6 ps |
| hold, shift, SS / TT / FF | met | +18.4 / +10.4 / +5.7 ps | +16.6 / +9.3 / +4.9 ps | +21.4 / +14.6 / +5.7 ps | +7.0 / +7.5 / +4.6 ps |
| flat timing, both modes, SS / TT / FF | met | | | met; worst setup +10.8 ps (func SS), worst hold +5.7 ps (FF) | met; worst setup +7.7 ps (func SS), worst hold +4.5 ps (FF) |
| clk_core insertion to any flop, SS | at most 650 ps | 183.2 ps | 183.6 ps | 418.2 ps, flat | 439.9 ps, flat |
| clk_core skew | 60 ps in a partition, 120 ps across the block | 15.4 ps | 17.9 ps | 29.3 ps | 30.3 ps |
| clk_evl, clk_evr insertion, SS | at most 650 ps | not judged | 63.0 / 55.8 ps | not judged | 370.1 / 326.0 ps |
| clk_evl, clk_evr skew | 60 ps in a partition, 120 ps across the block | not judged | 1.4 / 1.6 ps | not judged | 11.4 / 8.3 ps |
| clk_fab insertion and skew, SS | 650 ps, 120 ps | | | not judged | 234.3 ps, 5.0 ps |
| hold buffers, share of cell area | under 7%; top under 5.0% and partition no higher than 2.43% in 1.2 | 1.37% (860) | 1.23% (774) | 1.72% (1,309) | 1.25% (1,048) |
| standard-cell area | no larger than in 1.1 (5,453.6 / 6,819.0 um2) | 5,323.1 um2 | 5,333.3 um2 | 6,513.8 um2 | 6,579.8 um2 |
| SLVT share | at most 32% of cells | 8.30% | 12.08% | 1.68% | 2.06% |
| power, workload | block at least 10% below 259.9 mW | 28.4 mW | 30.3 mW | 163.7 mW, block (-37.0%) | 172.1 mW, block (-33.8%) |
| leakage, level | at least 30% below 1.1 (0.915 / 1.366 mW) | 0.857 mW (-6.3%), pending | 0.865 mW (-5.4%), pending | 1.317 mW (-3.6%), pending | 1.323 mW (-3.1%), pending |
| static IR drop | 0.5% partition, 1.5% top | 0.21% | 0.18% | 0.47% | 0.53% |
| die area | at most 19,100 / 170,000 um2 | 18,513 um2 | 18,513 um2 | 166,796 um2 | 166,796 um2 |
| abstract | as listed in tests/cases | same as 1.1 (173 pins) | as remade (183 pins) | same as 1.1 (336 pins) | same as 1.1 (336 pins) |
| router violations | 0 | 0 | 0 | 0 | 0 |
| core cycles per event, partition backlogged, grant alone and shared | at most 4.0 | 3.196 (alone only) | 3.995 (worst, shared_bank) | 3.196 (alone only) | 3.995 (worst, shared_bank) |
| burst lost events, grant alone and shared | 0 | 0 | 0 | 0 | 0 |
| events lost, both links at the nominal rate into two or four partitions, spread or on one bank | 0 | not tested | 0 | not tested | 0 |
| mutants caught, general / control | 85% / 70% | 90% / 95% | 93.3% / 95% | 90% / 90% | 86.7% / 90% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 98.75% / 99.07% |
| timing model of the top, each arc | 2% or 2 ps | | | met; largest 1.34 ps | met; largest -1.39 ps (scan_out[10], SS) |
| cells | planned 65,000 / 30,000 | 34,622 synthesized, 38,133 placed | 34,521 synthesized, 38,180 placed | 34,914 synthesized, 45,682 placed | 34,938 synthesized, 45,870 placed |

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
  in signoff/pending: the partition's is 5.4% lower and the top's own
  3.1% at 1ce2a43 (6.3% and 3.6% in release 1.2), against a bound of
  15.5% and 5.6% that the macros' leakage sets, after three runs of the
  threshold stage (records 24, 27 and 29).
- A map bank's rate, one match every two cycles, equals both links at
  their nominal rate. At that rate only two partitions that each receive
  one link's owner events are taken without loss (interfaces, section
  2.2). Other traffic at a bank's full rate, for example a partition fed
  by both links beside another or store-only copies between the owner
  events, loses events in the design review's models (design review,
  G-07), because a partition alone fills at most two of three bank cycles
  and a longer wait at the bank breaks MAP_BOUND. The documents state
  this as the limit of the block, and the bench has no pass for these
  mixes, nor one with link clocks faster than nominal; the link clock
  range rests on the proof and a trial. While a bank is saturated the
  stream waits for it, and no run bounds the frame time then (G-08).
- The collide run's three- and four-partition phases do not load one bank
  enough to fail without the grant's bank rule. The bench's runs take
  45.1 s (partition) and 42.7 s (top) together in the sign-off runs of
  9702844 (31.9 and 35.9 s at 1ce2a43 on an earlier machine), over the
  40 s that the sign-off command advises for its gate-level and mutant
  runs; the pairs run's cases at time_shift 0 add about 0.8 s of it.
- Flat timing's worst setup is +7.7 ps (func SS) at 1ce2a43. At f1b408a
  the top's timing model differed most at map_ready's hold arc (-5.77 ps
  at SS), whose cause was not looked into; at 1ce2a43 the largest
  difference is -1.39 ps.
- CI (.ci/run) on a fresh clone of 1c90b8d, in an environment cleared
  but for PATH and with an empty HOME, passed 20 of 20 steps in 2,390 s,
  over its 30 minute aim, and its routed netlists of both levels were
  identical to those that make signoff of 1ce2a43 signed off. The
  threshold stage takes most of each level's flow (596 s for the
  partition and 580 s for the top to GDS), and CI leaves the top's clock
  group to make signoff. `make ci` on a2bad35, in a build whose layout
  stages were up to date, passed 20 of 20 steps in 1,780 s on the
  machine of record 31 (1,195 s for cdfd0df on an earlier machine).
- No timing model of the shift mode is handed over, only its constraints.
  A trial model was up to 82 ps off the layout at map_ready and the raw
  resets (record 17).
- Mutants survive within the bars (records 11, 15 and 30), among them the
  partition's test_mode mask of a reset synchronizer, which the test-mode
  run does not reach, and in the top the grant's turn_due stuck at 0 and
  two of the map bank's queue mutants.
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
  met at every corner. The guard that now prevents this (record 28) ran
  in the flows of 1ce2a43, whose make signoff passed.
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
| `make check-abstract` | each level's LEF (the top's from `make handoff`) against the outline and pins listed in tests/cases (the top's are release 1.1's) |
| `make proofs` | property checks of the acceptance grant's wait bound, of a map bank under the grant and of a bank shared by two backlogged partitions (tests/formal), outside CI |
| `make ci` | the continuous-integration test (tests/ci.sh); it ends with a line `N passed, N failed` |

Results go to build/, which is not committed.
