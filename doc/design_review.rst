.. ==========================================================================
.. design_review.rst : design review findings and their fixes
.. ==========================================================================

===========================
Piapiac-SDE design review
===========================

The architecture was reviewed before any design work. Each finding below
was shown with a concrete failing case, worked step by step through the
architecture, which was corrected for each before the specification was
written. Work that later changed the architecture was reviewed in the same
way (section 2). The status of a row names the testbench run or layout
script that covers it, and changes to the result once that run or script
has been made.

1 Review of the architecture
============================

The findings of the first review are given in the following table.

=====  ========  ===================================  ===================================  ===========  ===========================
ID     Severity  Failing case                         Fix                                  Covered by   Status
=====  ========  ===================================  ===================================  ===========  ===========================
DR-01  serious   A left event on row 60 must reach    The 28-bit payload is shared, and    border       passes, run border   
                 partition 1 as local row 1 and       valid, store_only and row[5:0] are
                 partition 0 as store-only local      sent for each partition and camera.
                 row 61. One broadcast store_only
                 and row field carries only one of
                 the two.

DR-02  serious   A right event with timestamp 1001,   dt is the magnitude of the signed    pairs        passes, run pairs   
                 accepted before its left partner     16-bit difference.
                 at 1000, gives an unsigned
                 difference of 65,535 and scores 0,
                 so about half the true pairs are
                 lost.

DR-03  serious   With three to five events in flight  Two configuration sets in the core   config       passes, run config   
                 in every cycle, a single shadow      domain, and each event tagged at
                 update either mixes two              acceptance with the set in force.
                 configurations within one event or
                 never lands during a burst.

DR-04  minor     Sums of 4000, 3000 and 1000 in bins  Each node of the winner tree also    pairs        passes, run pairs   
                 20, 21 and 45 at ratio 2.0 must      carries its best outside the best's
                 keep the match (S2 = 1000), but a    neighbours and its best without
                 plain best-and-second tree gives     each end bin.
                 S2 = 3000 and rejects it.

DR-05  minor     An event with no candidate has       S1 > 0 is required, the ratio        pairs        passes, run pairs   
                 every bin at 0 and writes disparity  comparison is strict, and min_score
                 0 when min_score is 0. Two equal     resets to a non-zero value (128).
                 peaks pass at ratio 1.0.

DR-06  minor     Two matches and a read-out read on   Each bank serves matches first,      collide      passes, run collide
                 one bank can push a match past the   then aging write-backs, then
                 24-cycle bound.                      read-out reads.

DR-07  serious   A map sweep through the bank         After the release each bank writes   reset_core,  passes, run reset_core   
                 pipeline takes 512 cycles after a    one word a cycle (256 cycles), and   four-state
                 core reset, while the first matches  cfg_run holds the arbiters and the   reset
                 arrive about 90 cycles after the     read-out until both sweeps and the   simulation
                 release.                             first configuration load end.

DR-08  serious   A synchronizer on rst_fab_n keeps    rst_fab_n is the bus reset,          reset_fab    passes, run reset_fab   
                 the subordinate in reset two cycles  released in step with clk_fab, and
                 after the manager, so a transfer in  is used without a synchronizer.
                 the first cycle is lost with an
                 OKAY response.

DR-09  serious   A core reset alone returns the core  Either reset clears both sides of    reset_core,  both runs pass            
                 sets to defaults while the           the configuration synchronizer, and  reset_fab                              
                 registers keep their values. A fab   after either ends the core side
                 reset during a handshake can load a  requests a full reload.
                 word that is changing.

DR-10  serious   After a link reset alone the         Events are dropped and counted       reset_link,  both runs pass            
                 time-high bits are 0 until the next  until the first time-high word       pairs                                  
                 time-high word, so events are        after a link reset, and a scrub
                 stored with wrong timestamps. A      clears slots 24,576 or more ticks
                 slot a full wrap old aliases to a    old.
                 difference near 0.

DR-11  serious   One event every four cycles equals   The arbiter takes an entry every     workload     passes, run workload   
                 the link rate exactly, so a link     three cycles while a FIFO holds
                 clock 100 ppm fast overflows the     entries.
                 32-entry FIFO after about 300,000
                 events, and the backlog after a
                 reset never drains.

DR-12  minor     The two partitions at a border can   None, because each partition has     border       passes, run border   
                 order the events of a pair           its own arbiter. The limit is
                 differently, so the pair matches in  stated in Piapiac-SDE
                 neither.                             specification, section 3.7.

DR-13  minor     Two synchronized copies of one       One synchronized copy of each reset  reset_link   passes, run reset_link    
                 reset in one domain can release one  for each domain and level.
                 link cycle apart and lose an event
                 without a count.

DR-14  minor     A core reset in mid-frame ends the   None in the design. The read-out     reset_core   passes, run reset_core   
                 frame without map_last.              restarts at row 0, and the stream's
                                                      consumer must share rst_core_n.

DR-15  serious   The far map banks are about 750 um   Balance at the leaves to about       insertion    partition passes (172.6
                 of route from the southwest root,    520 ps at SS, hold each partition    and skew     ps, 15.5 ps); top not
                 about 400 ps at SS, so partition     tree to about 250 ps, and drive      script,      measured yet
                 pins matched at 300 ps cannot be     each partition pin at the target     flat
                 met, and bank flops would lead       less its measured insertion, on M6   timing
                 partition flops by more than         and M7 with a non-default rule.
                 120 ps.

DR-16  serious   The map write came at cycle 21,      The rows are read from a registered  collide      passes, run collide
                 leaving three cycles of wait, fewer  FIFO head at acceptance and the
                 than one collision of three matches  winner has four stages, which
                 needs.                               brings the write to cycle 20 and
                                                      leaves four cycles of wait. An
                                                      assertion checks every map write.

DR-17  minor     Six compare-select levels and a      Four winner stages and two multiply  routed       passes: partition setup
                 14 x 8 multiply do not fit three     stages, with LVT or SLVT cells       timing at    +23.1 ps at SS, SLVT
                 and one stages in RVT at SS.         counted against the 32% share.       SS and the   18.4% (partition) and
                                                                                           SLVT share   17.5% (top)
                                                                                           script

DR-18  minor     A status pulse can come every three  Each counter counts in the clock of  workload     passes, run workload   
                 core cycles, faster than a pulse     its pulse, and software reads a
                 synchronizer into clk_fab passes     snapshot through a handshake.
                 it.
=====  ========  ===================================  ===================================  ===========  ===========================

2 Review of the changed architecture
====================================

The cases found when the changed architecture was reviewed are given in
the following table.

=====  ====================================  ====================================  ===========  ===========================
ID     Failing case                          Outcome                               Covered by   Status
=====  ====================================  ====================================  ===========  ===========================
C-01   Stored timestamps alias after a       Fixed. Time-high words go to all      pairs        passes, run pairs   
       quiet period, because time does not   partitions as time-only entries,
       reach a partition that receives no    time-high words come at a bounded
       events.                               interval, and the scrub owns at
                                             least one slot in 16.

C-02   A reset of one domain, asserted       Fixed. Where a reset enters another   reset_link   passes, run reset_link    
       asynchronously, reaches the           domain, its assertion is
       synchronous logic of a running        synchronized too, and a FIFO pointer
       domain at an arbitrary point in its   is cleared only once the other side
       cycle.                                is known to be in reset.

C-03   Two partitions alone overload one     Fixed. The top grants every owner     collide      passes, run collide
       map bank (row 30, strip 1 and row     acceptance, so acceptances of all
       90, strip 0 on bank 1) and drop       partitions are at least two cycles
       about 30 accepted matches.            apart. The run allows no drop.

C-04   At a large time_shift, match results  Fixed. A candidate 2^14 or more       pairs        passes, run pairs   
       depend on when the scrub last         ticks old scores 0 at every
       visited a row.                        time_shift.

C-05   A second configuration update         Fixed. The core side acknowledges a   config       passes, run config   
       overwrites the set that events in     switch 20 cycles after it, and a
       flight still use.                     COMMIT before that is ignored.
=====  ====================================  ====================================  ===========  ===========================

3 Review of the re-derived outline
==================================

The partition outline was re-derived so that the die is about twice as wide
as tall (specification, section 7.2), and the derivation was reviewed before
the layout. The review recomputed the outline arithmetic and snapping, the
pin fits on the partition and top edges, the macro stacks and halos, the
partition positions, the spine cut, the clock distances and the phase of the
partition's supply pin pieces against the top's M7 straps, and found them to
hold. Its findings are given in the following table.

=====  ========  ===================================  ===================================  ==================  ===========================
ID     Severity  Failing case                         Fix                                  Covered by          Status
=====  ========  ===================================  ===================================  ==================  ===========================
F-01   serious   The bump file of the top's drop      Bumps remade from the new top        top sign-off, IR    fixed, bumps remade
                 analysis was made from the old die.  floorplan (11 x 6 a rail), and       drop check
                 Feed points fall outside the new     section 7.6 updated.
                 574.128 um die (VDD at x 577.1),
                 and the north 57 um have none.

F-02   moderate  The partition width is 0.23% of      The partition outline is frozen as   floorplan check,    fixed
                 cell area above a snap step: about   a setting beside the die, and since  outline
                 80 fewer cells give a partition      release 1.2 the floorplan takes it
                 136.512 um wide and a die that       in place of the derived one.
                 fails its frozen outline. 6.8% more
                 cells snap the height up and give a
                 die of 170,722 um2, over the
                 170,000 um2 goal. Release 1.2's
                 gates gave the narrow partition.

F-03   minor     Comments and text still gave old     Corrected: the M7 strap positions    none                fixed
                 sizes: the M7 straps over the east   over the east column (8.9 to
                 column, the map pin comment, the     10.5 um), the pin comment, the
                 README outline, the route to the     README, 660 um in section 5.3, the
                 far banks (750 um), the partition    pin span of 52.8 to 128.8 um in
                 pin span and the channel's step.     section 7.2 and the 0.432 um step
                                                      in section 7.3.
=====  ========  ===================================  ===================================  ==================  ===========================

4 Review of the landed design
=============================

A review of the design as it had landed gave the findings in the following
table.

=====  ========  ===================================  ===================================  ==================  ====================
ID     Severity  Failing case                         Fix                                  Covered by          Status
=====  ========  ===================================  ===================================  ==================  ====================
RV-01  serious   The die was 612.144 x 255.960 um,    Partition re-derived at a core       floorplan check,    fixed
                 2.39 times as wide as tall, against  aspect of 0.98 (138.240 x 133.920    records 12 and 15
                 an outline of about two to one,      um), die 574.128 x 290.520 um
                 because the partition kept the       (1.976), aspect bound in the
                 plan's aspect at half the planned    floorplan check, outline reviewed
                 cells.                               (section 3), both levels laid out
                                                      again.

RV-02  serious   Both levels had passed on layouts    make signoff rebuilds both levels    record 15           SIGNOFF PASS at both
                 built at different commits, and the  from a clean checkout, runs the                          levels at 73e837a;
                 table gave one hold slack for both   sign-off command with --record on                        all own scripts pass
                 modes.                               each and every own check. The                            but the model check
                                                      README gives each mode and corner                        (one arc, 0.01 ps
                                                      its own worst slack from the                             over), listed
                                                      report's items.

RV-03  moderate  Hold buffers at the top were 6.23%   Buffers counted by class             record 13           explained, under 7%
                 of the cell area against a limit     (flow/hold_classes.tcl). The two
                 under 7%, with no breakdown by the   large classes come from the SRAM
                 cause of the paths.                  view's 50 ps hold time and from the
                                                      scan chains' own paths, not from
                                                      clock arrival. Two changes tried
                                                      and dropped.

RV-04  moderate  The shift-mode false paths inside    The gate-level shift bench asserts   make scan-shift     fixed
                 scan_clk rested on a structural      at every shift edge that each
                 check and the Liberty function, not  excepted scan flop loads SI with D
                 on a proof or an assertion.          seen apart from SI, and that
                                                      nothing behind a synchronizer's
                                                      second stage loads an unknown. Seen
                                                      to fail with one SE tied low.

RV-05  moderate  The bench core clock ran 860 ppm     1 fs time step, acceptance rate      workload,           fixed
                 slow, the throughput figure          measured while events wait (3.196),  reset_core,
                 measured the link rate, resets cut   cuts in every cycle of each          reset_fab,
                 transfers in four cycles only, no    transfer by each reset, a test-mode  reset_link,
                 run toggled scan_clk, and the FIFO   run, the split checked at exactly    test_mode
                 split was checked as at least 32.    34.

RV-06  moderate  map_ready and the AHB-Lite address   The interface document lists the     interface, section  fixed in the
                 phase reach logic before a flip-     inputs that reach logic first        1                   document
                 flop, against the interface rule.    (map_ready, the address phase and
                                                      ahb_hwdata), why, and the budget
                                                      that times each. A skid buffer
                                                      would keep map_ready on its output
                                                      register's enable.

RV-07  minor     The run table's overflow column      The column gives the placer's        run table           fixed
                 gave 108% to 119% for routed runs,   overflow for placement runs and the
                 which is not a global-route          global router's overflow count for
                 overflow.                            routed runs, and unknown figures
                                                      are withdrawn.

RV-08  minor     CI took 3,110 s against its 30       Bench, mutants and coverage run      record 16           side by side; 3,160 s,
                 minute aim.                          beside the flow, and the                                 over the aim
                                                      partition's checks beside the top's
                                                      flow.
=====  ========  ===================================  ===================================  ==================  ====================

5 Review of the release 1.2 changes
===================================

The memory clock gates, the hold margins and the threshold swaps of
release 1.2 (specification, sections 5.4, 5.5 and 7.7) were reviewed from
the requirements, the specification, the RTL and the flow scripts, with no
part in the changes. The review found no cycle in which a gate loses or
adds a macro access in operation, and checked the enables' clock domains,
read data across a stopped clock, scan shift and the power and leakage
figures. Its findings are given in the following table.

=====  ========  ===================================  ===================================  ==================  ====================
ID     Severity  Failing case                         Fix                                  Covered by          Status
=====  ========  ===================================  ===================================  ==================  ====================
M-01   minor     An asynchronously asserted reset     Take each gate enable from a flop,   none                open
                 reaches three gate enables: the      as the row store's sweep enable
                 FIFO write and read gates through    already is, and correct the
                 link_rst and held, and the map       constraint comments that say the
                 bank gate through !rst. A reset      raw resets reach only their
                 asserted in the gate's setup window  synchronizers.
                 can give the macro a truncated
                 clock pulse, where before it only
                 broke the setup of a data pin.
M-02   minor     Section 5.4 said that the top mends  Text corrected: before routing the   none                fixed in the
                 every missing endpoint before        top leaves misses under 1 ps to the                      document
                 routing, while its margin there is   routed repair.
                 -1 ps.
M-03   minor     The hold drift was measured at FF    Measure the drift again on the       runs, records 21,   SS, TT and FF
                 on release 1.1's layouts, which had  release 1.2 layouts at each corner,  27 and 28           measured, within
                 no memory gates and no threshold     and let the threshold stage put                          the margins; guard
                 swaps, and the threshold stage only  cells back, or fail, when an                             in the flow after
                 prints the worst hold after the      endpoint's hold drops under the                          release 1.2, not
                 swaps. A swap lightens its driver's  margin.                                                  yet in a release run
                 load, so an unswapped load of that
                 driver can lose hold slack.
=====  ========  ===================================  ===================================  ==================  ====================

6 Review of the acceptance grant rework
=======================================

Both links at their nominal rate into several partitions lost owner events
at the FIFOs, because the grant carried exactly the two links' rate and a
waiting partition's request fell into step with the others' (Piapiac-SDE
runs, record 29). The grant was reworked (specification, sections 3.1,
3.3, 4.1 and 4.2), and the rework was reviewed from the requirements, the
specification and the interface document alone, with models of the
review's own that worked the cases below. Its findings are given in the
following table.

=====  ========  ===================================  ===================================  ==================  ====================
ID     Severity  Failing case                         Fix                                  Covered by          Status
=====  ========  ===================================  ===================================  ==================  ====================
G-01   serious   The documents did not say whether a  A grant out of turn leaves the       make proofs,        fixed in the
                 grant out of turn moves the          round-robin order where it is, as    assertion in the    documents; the RTL
                 round-robin order. If it does, with  the RTL does, and the order starts   grant, all runs     already did so
                 four partitions requesting on        at partition 0 after a core reset.
                 different banks, the grants run      The wait bound (10 cycles) is
                 P0, P1, P2, P0 out of turn, P1, P2,  proved for any requests.
                 ... and P3 is never granted.
G-02   moderate  The scrub window is seven time-high  Window of 3,584 link cycles. The     make proofs         fixed
                 intervals (3,584 link cycles,        proved bound gives acceptances at
                 14,336 core cycles at nominal), not  most 12 cycles apart, a walk of
                 eight. The walk bound of 14,880      11,904 cycles, and a link period of
                 cycles (15-cycle slots) missed it    at least 2,306 ps.
                 even at the nominal link rate.
G-03   moderate  Section 4.2 did not give the bank's  Section 4.2 gives the macro's        make proofs         fixed
                 use of the macro closely enough to   accesses, and a property check of
                 prove that a match stays within the  the bank proves no drop and
                 four cycles allowed.                 MAP_BOUND under the grant's rule.
G-04   minor     "acc_req falls for two cycles        acc_req is 0 from the acceptance     grant_on_free_slot  fixed in the
                 before a scrub slot" lets the top    that leaves a scrub slot due until   assertion, all      documents; the RTL
                 grant 3 cycles after the 15th        that slot starts, as the RTL does.   runs                already did so
                 acceptance, into the scrub slot.
G-05   minor     A right event at columns 288 to 319  "one to three strips"                none                fixed in the
                 names one strip, not "two or                                                                  document
                 three".
G-06   minor     The collide run allowed map drops    collide requires MAP_DROPPED to      collide             passes; with the
                 with three and four partitions on    stay 0 in every phase.                                   bank rule removed
                 one bank, which the grant now                                                                 only the
                 rules out.                                                                                    two-partition phase
                                                                                                               fails
=====  ========  ===================================  ===================================  ==================  ====================


7 Review of the bank backlog of two cycles
==========================================

Both links at their nominal rate into two partitions whose matches all
fall into one map bank lost owner events, because the partitions took
their scrub slots in step and the bank's backlog of one cycle covered only
half of the gap (Piapiac-SDE runs, record 30). The grant now lets a match
wait up to two cycles at its bank (specification, section 4.1). The
change was reviewed from the requirements, the specification and the
interface document alone, with cycle models of the review's own of the
arbiter, the grant and the bank. With a wait of one cycle the models lost
events in 14 of 16 link phases, and with two in none of the 16, with and
without time-high words every 512 words. Its findings are given in the
following table.

=====  ========  ===================================  ===================================  ==================  ====================
ID     Severity  Failing case                         Fix                                  Covered by          Status
=====  ========  ===================================  ===================================  ==================  ====================
G-07   serious   The documents said that both links   The documents state the bank's rate  make proofs         open as a limit of
                 at the nominal rate lose no event    as the limit, and that at that rate  (bank_busy) for     the block; no fix,
                 wherever their matches fall. The     every event is taken only where      the case that is    because a partition
                 left link into P0, every eighth      each of two partitions receives one  taken without loss  alone fills at most
                 right word into P0 and the rest      link's owner events (interfaces,                         two of three bank
                 into P1, all matches in bank 1,      section 2.2). Store-only copies, or                      cycles and a wait of
                 lost 139 events in 40,000 cycles in  a partition fed by both links                            three cycles breaks
                 the model: when P1 waits for its     beside another, can lose events at                       MAP_BOUND (make
                 next word, P0 alone cannot fill the  that rate.                                               proofs, deeper)
                 bank, and an idle bank cycle is
                 never made up. Store-only copies of
                 row 59 into P1 lost 92.
G-08   moderate  At a bank's full rate the bank has   Specification 4.3 and interfaces     none                fixed in the
                 no access free for a read-out read   5.2 state that the stream waits at                       documents
                 (from cycle 2,000 to 59,900 in the   that bank's word until the burst
                 model), so the stream stops, which   ends, and that no word is lost.
                 the documents did not say.
G-09   minor     In the one-bank case a backlog left  Specification 3.1 states that the    none                fixed in the
                 by a core reset does not drain,      bank has no rate in hand there, and                      document
                 against "the 20% in hand drains the  a backlog drains only in cycles
                 backlog".                            that the links leave the bank free.
G-10   minor     Interfaces 3.5 used "held by its     Interfaces 3.5 defines it by the     make proofs         fixed in the
                 banks" without defining it, and      bound of floor((n + 3)/2) grants,    (bank_bound)        document
                 BANK_WAIT was not among the          which the review showed equal to
                 constants.                           the backlog rule, and lists
                                                      BANK_WAIT.
G-11   minor     The rate limits were stated "on      Interfaces 2.2 states the limits     none                partly fixed: no
                 average", with no burst allowance,   with the FIFOs as the only burst                         burst envelope is
                 and "2,777.8 ps at 694.4 ps" is not  allowance, and the nominal link                          derived
                 four periods of 694.4 ps.            period as exactly four clk_core
                                                      periods.
=====  ========  ===================================  ===================================  ==================  ====================

The review found no fault in the bank's latency (an exhaustive search of
one bank with adversarial read-out and aging reads waited at most four
cycles, the four allowed), in the wait bound of 10 cycles and the scrub
walk bound (acceptances at most 12 cycles apart with either wait), in the
bound of floor((n + 3)/2) grants, or in three and four partitions on one
bank and right events that name three banks at the nominal rate.
