.. ==========================================================================
.. spec.rst : architecture, floorplan and clocking of Piapiac-SDE
.. ==========================================================================

===========================
Piapiac-SDE specification
===========================

1 Function
==========

Piapiac-SDE is the event-stereo depth engine of the robot perception SoC.
Two rectified 320 x 240 event sensors feed it over 32-bit event-word links.
For each event it searches the other camera's recent events on the same
row and the rows beside it, picks the disparity with the best score, and
writes the match into a 320 x 240 disparity map, which it streams out on a
128-bit valid/ready port. It is built in ASAP7 at 1.44 GHz.

The block has two levels. The top (sde_top) decodes both links, steers each
event to one of four copies of one hardened partition (sde_partition), and
keeps the map. Each partition owns 60 image rows and does the matching.
The following table gives the levels.

=========  =============  ==============================  ===========  ================================
Level      Module         Instances                       Cells        Macros
=========  =============  ==============================  ===========  ================================
partition  sde_partition  u_partition_0 to u_partition_3  65,000 each  four fakeram7_64x256 (row
                                                                       lists), two fakeregfile_32x46
                                                                       (FIFOs)
top        sde_top        one                             30,000 own   ten fakeram7_256x256 (map)
=========  =============  ==============================  ===========  ================================

The block holds about 290,000 cells and 34 SRAM macros. The cell counts
are planned figures until the first synthesis (section 9).

The main figures of the block are given in the following table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
event rate of one partition        one entry every 3 cycles, 1 in 16 slots
                                   kept for the scrub (3.2 cycles an entry)
link rate                          one word every 4 core cycles
owner acceptances of the block     at most one a cycle, and one every
                                   2 cycles into one map bank on average
acceptance to match_valid          15 cycles
acceptance to latest map write     24 cycles
map                                320 x 240 pixels of {age[1:0],
                                   disparity[5:0]}
map stream                         16 pixels a beat, raster order
=================================  ==========================================

The ports, registers and protocols are specified in Piapiac-SDE interfaces
and registers.

2 Events and steering
=====================

2.1 Event word
--------------

Each link carries one 32-bit word per link cycle with no back-pressure. A
change-detection event holds its column, row, polarity, edge orientation
and the low ten bits of its timestamp. A time-high word holds timestamp
bits [15:10]. The word format and the decoding rules are in Piapiac-SDE
interfaces and registers, section 2.2.

Each link decoder (sde_link_decoder) runs in its link clock and keeps the
link's time-high bits. An event's 16-bit timestamp is the time-high bits
followed by its own ten bits. Because the time-high bits are not known after
a link reset, the decoder drops and counts change-detection events until the
first time-high word arrives. This keeps a wrong timestamp out of the row
lists, where it would match for up to 2^14 ticks. Both sensors share one
time base, and timestamps of the two cameras compare directly, modulo 2^16.

2.2 Steering and border rows
----------------------------

The steering unit (sde_event_steer), one per link, computes the owner
partition p = y / 60 and the local row y - 60p + 1, which runs from 1
to 60. A partition also stores the row above and below its own range as
local rows 0 and 61, so an event on the first or last row of a partition
is sent to the neighbour as a store-only copy. The owner matches the event
and the neighbour only stores it.

The 28-bit payload {col[8:0], ts[15:0], polarity, orientation[1:0]} is
broadcast to all four partitions. Each partition and camera has its own
valid, store_only and row[5:0], because the owner and the border copy of
one event carry different local rows. The border rows are given in the
following table.

===========  ========================  ========================
Image row    Owner (partition, row)    Store-only copy
===========  ========================  ========================
0            0, 1                      none
59           0, 60                     1, 0
60           1, 1                      0, 61
119          1, 60                     2, 0
120          2, 1                      1, 61
179          2, 60                     3, 0
180          3, 1                      2, 61
239          3, 60                     none
===========  ========================  ========================

A time-high word is sent to all four partitions as a time-only entry with
local row 63 (TIME_ROW). It carries no event and needs no match. Its only
use is to advance each partition's newest time, so that the scrub of a
partition that receives no events still sees time pass (section 3.3).

3 Partition
===========

3.1 Event FIFOs and arbiter
---------------------------

Each partition has one event FIFO per camera (sde_event_fifo) around one
fakeregfile_32x46 macro, written in the link clock and read in clk_core.
Its pointers cross in Gray code. An entry is 35 bits wide: {store_only,
row[5:0], col[8:0], ts[15:0], polarity, orientation[1:0]}. A FIFO holds
34 entries, the 32 macro words and the head and next registers. A full FIFO
drops the entry and pulses stat_evl_full or stat_evr_full.

The arbiter (sde_event_arbiter) picks between the two FIFO heads in round
robin and starts one slot every three cycles while a FIFO holds an entry.
Because the heads are registered, an accepted owner event reads its first
row at the edge after acceptance. An owner event needs an acceptance grant
from the top (section 4.1). Store-only and time-only entries and scrub
slots need none.

While the head that the turn selects is an owner event, the arbiter holds
acc_req at 1 and puts the map strips that the event's match can write on
acc_strips. A left event writes its own column, and a right event its
column plus a disparity of up to 63, so it names one to three strips. The
top grants a partition at most once in three cycles, so a grant never
finds the slot busy. No other slot starts while a request can still be
granted. From the acceptance that leaves a scrub slot due until that slot
starts, three cycles, acc_req is 0.

A link delivers at most one word every four core cycles, and the
partition takes one entry every three. The scrub keeps at least one slot in
16 (SCRUB_EVERY). Under a full backlog, with each grant in the cycle after
the partition's last slot allows it, the partition therefore takes 15
entries in 48 cycles, 3.2 cycles an entry. The 20% in hand drains the
backlog that builds up during a reset and covers a link clock faster than
nominal, within the range of section 3.3. At a full-rate input a full FIFO of 34 entries empties in about
34 / (1/3.2 - 1/4) = 544 cycles. Partitions whose matches fall into one
map bank share that bank's rate of one match every two cycles (section
4.1), so with both links at full rate into two such partitions each takes
exactly one entry every four cycles, the rate of its link. The bank then
has no rate in hand, and a backlog left by a reset drains only in cycles
that the links leave the bank free.

3.2 Row store
-------------

The row store (sde_row_store) keeps, for each camera and each of the 62
local rows, the ROW_DEPTH latest events (16 planned, 8 to 16 allowed). A
slot is 29 bits wide: {valid, orientation[1:0], polarity, ts[15:0],
col[8:0]}. Each camera has two fakeram7_64x256 macros. Row r sits at word
address r in both, and slot j is in macro j / (ROW_DEPTH/2) at bits
[29 (j mod ROW_DEPTH/2) + 28 : 29 (j mod ROW_DEPTH/2)]. One read of both
macros of a camera thus returns a whole row. A write pointer per row and
camera, held in flops and reset to 0, names the slot that the next insert
replaces, and steps round robin.

The macros have no write mask. An insert is therefore a read-modify-write
of the one macro that holds the slot. An event slot lasts three cycles.
Edges are counted from the acceptance edge E0, at which the event leaves the
registered FIFO head into the slot registers. The schedule of an owner
slot is given in the following table.

=======  ==================================  ==================================
Edge     Other camera, both macros           Own camera, macro holding the slot
=======  ==================================  ==================================
E0       address of row r-1 set up           address of row r set up
E1       row r-1 read                        insert read of row r
E2       row r read                          idle
E3       row r+1 read                        write of the modified word
=======  ==================================  ==================================

The read data of the row read at edge Ek is on the macro output in cycle k
and goes straight into the candidate array. The next slot can be accepted
at E3 at the earliest, and from either camera it reads no earlier than E4,
so it sees the insert. An event never meets itself, because it is inserted
into its own camera's lists only.

A store-only entry does the insert and no reads. A time-only entry makes no
macro access and only updates the newest time, the timestamp of the latest
accepted entry of any kind. Its slot can serve the scrub.

After a core reset the row store writes 0 to all 64 words of its four
macros, one word a cycle, before the first acceptance.

3.3 Scrub
---------

A scrub slot reads one row of all four macros at E1 and writes it back at
E3 with every slot cleared (valid 0) whose timestamp is 24,576 to 32,767
ticks older than the newest time, which is when bits [15:13] of
(newest - ts) mod 2^16 are 011. The scrub walks rows 0 to 61 in turn. It
takes each slot in which no entry is accepted, and at least one slot in
every 16 while a FIFO holds entries, so traffic cannot starve it.

Match results do not depend on when the scrub visits a row, provided that
no owner event is more than 8,192 ticks older than the partition's newest
time. The two sensors share one time base and their links deliver within
microseconds of each other, so this holds in operation. A cleared slot is
then at least 24,576 - 8,192 = 16,384 ticks from the event, and a
candidate 2^14 or more ticks from the event scores 0 at any time_shift
(section 3.4). The clear thus changes no bin, and because the write
pointer does not look at the valid bit, it changes no later insert either.

The scrub must reach each stored slot inside its 8,192-tick window, before
the 16-bit difference wraps and the slot looks recent again. A time-high
word that changes the time must come at least 512 link cycles after the
previous one (Piapiac-SDE interfaces and registers, section 2.2), and each
moves the time by 1024 ticks. A slot is in the clearing range at the
latest from the time-high word after the one that makes it 24,576 ticks
old, and can leave it just after the seventh word from there, so the
window lasts at least 7 x 512 = 3,584 link cycles, 14,336 core cycles at
the nominal link rate. A partition's acceptances are at most 12 cycles
apart while it waits for grants (section 4.1), so a full walk of the 62
rows takes at most 62 x 16 x 12 = 11,904 cycles. The walk fits the window
while the link period is at least 11,904 / 3,584 = 3.32 core periods
(2,306 ps), which bounds how much faster than nominal a link clock may
run. Time-only
entries reach all four partitions, and a partition without events still
clears its old slots.

3.4 Scoring
-----------

The candidate array (sde_candidate_array) scores the ROW_DEPTH slots of one
row of the other camera every cycle. For a left event at column xe and a
candidate at xc the disparity is d = xe - xc, and for a right event
d = xc - xe. A candidate counts when it is valid, 0 <= d <= 63 and the
polarities are equal.

The time difference dt is the magnitude of the signed 16-bit difference of
the two timestamps and runs from 0 to 32,768. The magnitude is taken
because the arbiter's order between the cameras is not timestamp order,
and a right event can be accepted before its left partner. The score of a
counting candidate is 0 when dt is 16,384 (AGE_LIMIT) or more, whatever
time_shift is, and otherwise 255 - min(255, dt >> time_shift). It is
halved when the orientations differ and halved again on rows r-1 and r+1.

Bin b holds the sum of the scores with d = b. A bin receives at most
16 x 255 + 2 x 16 x 127 = 8,144 at ROW_DEPTH 16, which a 13-bit bin holds.

3.5 Accumulate, winner and ratio test
-------------------------------------

The accumulator (sde_disparity_accumulator) forms each bin's partial sum of
one row in two register stages, then adds it in one cycle as
``bin <= (first row ? 0 : bin) + partial``. The accumulate must stay one
cycle, because the next event's first row follows the last row directly.

The winner (sde_winner) finds the best bin b1 with the sum S1, lowest index
on ties, and the runner-up S2, the largest sum outside bins b1-1 to b1+1
(0 if there is none). Each node of its comparison tree carries its best,
its best outside the best's neighbours and its best without each end bin.
For example, sums of 4000, 3000 and 1000 in bins 20, 21 and 45 give
S2 = 1000, not 3000. The match is kept when S1 > 0, S1 >= min_score and
16 x S1 > ratio x S2, with ratio an unsigned Q4.4 value. The strict
comparison rejects two equal peaks at ratio 1.0. The tree takes four
register stages and the 14 x 8 multiply and decision take two.

The disparity is b1. The map column is xe for a left event and xe + b1 for
a right event, which puts the map in the left camera's frame. A column
above 319 drops the match.

Each owner event is tagged at acceptance with the configuration set in
force (cfg_set as registered at the boundary). Scoring and the ratio test
read only the tagged set, and no event sees a mix of two configurations.

3.6 Pipeline
------------

All stages are fully pipelined, because a slot can start every three cycles
and the first row of one event follows the last row of the one before. The
pipeline of the last row (r+1) is given in the following table.

=======================================  ==============  ======
Stage                                    Register edge   Cycle
=======================================  ==============  ======
acceptance                               E0              0
row r+1 read, data on the macro output   E3              3
scoring, three stages                    E4 to E6        6
partial sums, one stage                  E7              7
accumulate                               E8              8
winner tree, three stages                E9 to E11       11
ratio multiply and decision              E12             12
decision delay, two stages               E13, E14        14
match output register (match_valid)      E15             15
=======================================  ==============  ======

Three paths set the stage counts. The first scoring stage starts from the
macro output, whose clock-to-output is about 220 ps at TT, so it holds only
the column tests. That figure comes from the abstract macro model and is an
estimate. The partial sums group, in each half row, the slots that share a
disparity, so each bin adds at most one group sum from each half, and the
accumulate adds both to the bin (or to zero on the first row) in exactly one
cycle. A bin is 13 bits, because its largest sum is
16 x 255 + 2 x 16 x 127 = 8,144. The winner tree and the multiply need LVT
cells at SS, which count against the 32% SLVT share only where SLVT is used.
The latency from acceptance to match_valid stays 15 cycles.

3.7 Border pairs
----------------

At a partition border the owner and the store-only copy of one event are
handled by two arbiters, which can order a pair of events differently. A
pair of events across a border can therefore match in neither partition.
This is a limit of the partitioning and is not corrected.

4 Top
=====

4.1 Acceptance grant
--------------------

Two partitions alone can overload one map bank. Partition 0 with matches on
row 30, strip 1 and partition 1 with matches on row 90, strip 0 both write
bank 1 (section 4.2). Each partition can accept an event every three
cycles. Bank 1 would then receive two matches every three cycles while it
serves one every two, and about a quarter of those matches would be
dropped at the 24-cycle bound.

The top therefore grants each owner acceptance (sde_accept_grant). With
acc_req, a partition names the strips that its event's match can write
(section 3.1), and the top turns them into banks by the table of
section 4.2. The top sends acc_gnt to at most one partition in a cycle
under the following rules:

* A partition is granted at most once in three cycles, the length of its
  slot.
* A match takes two cycles of its bank. For each bank the top keeps the
  backlog of the matches already granted into it, counting every bank
  that a request names, and holds a request while one of its banks would
  make its match wait more than two cycles (BANK_WAIT). In any n
  consecutive cycles a bank is thus named by at most floor((n + 3)/2)
  grants.
* The requests are granted in round-robin order, except that a partition
  granted three cycles before goes first. Its backlog would otherwise lose
  a cycle for good, and a partition that waits for other partitions loses
  none.
* When the first request in round-robin order is held by its banks, no
  partition is granted in that cycle. After such a cycle, or after a grant
  out of turn, the next grant goes in round-robin order. A grant out of
  turn leaves the round-robin order where it is, and after a core reset
  the order starts at partition 0.

A request that stays up then waits at most 10 cycles, so a partition's
acceptances are at most 12 cycles apart while it waits for grants. A
property check of sde_accept_grant with free requests and strips proves
the bound and finds a counterexample for 9 (make proofs), and an assertion
checks it in the testbench runs.

A grant seen in cycle t leads to the acceptance at E(t+2). All matches have
the same latency, so the map update receives at most one match a cycle, and
a match finds at most two cycles of earlier matches ahead of it at its bank.
A property check of sde_map_bank proves that a bank then drops no match
and writes each within MAP_BOUND, whatever read-out and aging requests it
gets, and finds a drop with a wait of three cycles and once the per-bank
rule is removed (make proofs). The port rules are in Piapiac-SDE
interfaces and registers, section 3.5.

Two partitions whose matches all fall into one bank need that bank in
every cycle when both links run at full rate. Each partition leaves one
slot in 16 for the scrub, and partitions that count their slots in step
reach their scrub slots within two cycles of each other. Neither then
requests for about two cycles, which a backlog of one cycle cannot cover.
The backlog of up to two cycles keeps the bank busy across that gap, and
the two partitions, which together can take two entries every three
cycles, fill it again before their next scrub slots. A property check of
sde_accept_grant with two sde_event_arbiter instances and no other
requests covers this. Each arbiter sees free traffic of every kind until a
free cycle, and from then on owner events without end, from the left
link, the right link or both, whose matches begin in the bank's strip of
its partition. The check proves that from the 24th cycle of that backlog
the bank has a granted match in every cycle, for every ordered pair of
partitions, and finds an idle bank cycle with a BANK_WAIT of one (make
proofs).

The grant limits the block to one owner acceptance a cycle, a partition to
one every three cycles and a map bank to one match every two cycles
(720 million a second). Where the matches spread over the banks, a request
is held only where its banks are busy, so each partition keeps nearly its
own rate of section 3.1 (3.216 cycles an entry in the testbench's
shared_two run, against 3.196 alone). Where every match of both links
falls into one bank, each of the two partitions takes one entry every four
cycles (3.995 in the shared_bank run, Piapiac-SDE runs, record 30).

The two links at their nominal rate bring at most one owner event every
two cycles, which is one bank's rate. The limit of the block is therefore
the rate of a bank: the owner events whose requests name one bank must not
arrive faster than one every two cycles together. A bank cycle left idle
is never made up, and a partition alone fills at most two of every three
bank cycles, so at that rate every event is taken only where each of two
partitions receives the events of one link, the case above. Where one
partition receives owner events of both links beside another, or
store-only copies come between the owner events, one partition can run
out of entries while the other waits for the bank, and events can then be
lost. A link clock faster than nominal can exceed the rate, and the excess is then
lost at the FIFOs once a burst outlasts them (Piapiac-SDE interfaces and
registers, section 2.2).

4.2 Map, bank mapping and update rule
-------------------------------------

A pixel is {age[1:0], disparity[5:0]}. A map word holds one strip of 32
columns (32s to 32s + 31) of one row y, pixel x - 32s in bits
[8(x - 32s) + 7 : 8(x - 32s)], at word address y of bank
k = (s + y / 60) mod 10. Because y / 60 is the partition, the four
partitions' rows of one strip fall into four different banks, and the ten
strips of one row into ten different banks. The bank of each partition
and strip is given in the following table.

=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Partition  s0  s1  s2  s3  s4  s5  s6  s7  s8  s9
=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0          0   1   2   3   4   5   6   7   8   9
1          1   2   3   4   5   6   7   8   9   0
2          2   3   4   5   6   7   8   9   0   1
3          3   4   5   6   7   8   9   0   1   2
=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Each bank (sde_map_bank) holds one fakeram7_256x256 and its
read-modify-write pipeline. A bank takes one operation every two cycles on
average, in order, with forwarding between back-to-back operations on one
word. The
map update (sde_map_update) routes each match to its bank. A match writes
{0, disparity} when the stored age is 3 or the stored and new disparities
differ by at most one. Otherwise the pixel is left as it is. A match that
cannot reach its write by cycle 24 after acceptance is dropped and counted
in MAP_DROPPED.

The macro of a bank does one access a cycle. An operation issues with its
read in a cycle whose access is free. A match or an aging read then writes
its word two cycles later, and that write takes the access of its cycle,
so operations issued in two following cycles block the two cycles after
them. Matches issue first, oldest first, then read-out and aging reads,
which never issue in two following cycles or while a match waits, because
only matches have a deadline. With the grant, a match finds at most two
cycles of earlier matches ahead of it, so it waits for those and for the
writes of operations already under way, within the four cycles allowed
(section 4.4). The proof of section 4.1 covers this, and the assertion in
each bank checks every map write against MAP_BOUND in the testbench
runs.

After a core reset each bank writes {3, 0} into its 256 words, one word a
cycle, outside the read-modify-write pipeline.

4.3 Aging and read-out
----------------------

The read-out (sde_map_stream) sends the map in raster order while
CTRL.STREAM_EN is 1, 20 beats a row and 16 pixels a beat, and marks the
last beat of a frame with map_last. One map word feeds two beats. A beat
waits while map_ready is 0.

When CTRL.AGE_PERIOD is N (not 0), every N-th frame is an aging frame, in
which each word is also written back with every age incremented, saturating
at 3. Because the write-back goes through the bank pipeline, a match to the
word between its read and its write-back is kept and not aged.

Matches issue before read-out reads (section 4.2). While the owner events
whose requests name one bank arrive at the bank's full rate, the bank has
no access free, and the read-out waits at that bank's next word until the
burst ends.

The read-out restarts at row 0 after a core reset without sending map_last
for the cut frame, so the consumer of the stream must share rst_core_n.

4.4 Latency
-----------

An event's match must reach the map within 24 cycles of its acceptance
(MAP_BOUND). The bound and the one-cycle accumulate are requirements of the
block, and neither can be pipelined away. The budget from the acceptance
edge E0 is given in the following table.

======================================  =====  ==============================
Step                                    Cycle  Note
======================================  =====  ==============================
acceptance                              0      event leaves the FIFO head
ratio decision registered               14     section 3.6
match_valid at the partition boundary   15     MATCH_LATENCY
top input register                      16     in the spine, beside the pins
spine register                          17     at the east end of the spine
bank read                               18     bank macro samples the address
read data register                      19
merge and write                         20     earliest map write
allowed wait for the bank               21-24  four cycles
latest map write                        24     MAP_BOUND
======================================  =====  ==============================

An assertion in the map bank checks each map write against its event's
acceptance.

4.5 Configuration transfer and hold
-----------------------------------

The configuration (time_shift, min_score and ratio) is kept in two sets in
the core domain. A transfer from the registers loads the set not in force
and then switches cfg_set (Piapiac-SDE interfaces and registers, section
5.3). The core side acknowledges the switch CONFIG_HOLD = 20 cycles after
it, and only then can a new transfer overwrite the old set.

The hold is derived as follows. cfg_set passes two registers on its way to
the arbiter (the top's output register and the partition's boundary
register), so an event accepted up to two cycles after the switch can still
carry the old tag. That event takes its ratio decision 14 cycles after
acceptance, so the old set is read for the last time 16 cycles after the
switch. The acknowledgement at 20 cycles leaves four cycles of margin, and
a new value written after it passes the same two registers before a
partition can read it.

After a core reset or a fab reset ends, the core side requests a transfer
of the current register values. After a fab reset these are the reset
values, and the configuration returns to its defaults once that transfer
switches. Matching goes on with the set in force until then.

4.6 Registers and counters
--------------------------

The AHB-Lite subordinate (sde_ahb_regs) runs in clk_fab with no wait
states. The register map, reset values and counter addresses are in
Piapiac-SDE interfaces and registers, section 6.

A status pulse from a partition can come every three core cycles, faster
than a pulse synchronizer into clk_fab can pass it. Each counter therefore
counts in the clock of its pulse, and software reads a snapshot taken in
that clock on a write to SNAP, moved to clk_fab with a handshake.

5 Clocking
==========

5.1 Clocks
----------

The block has two modes, functional (func) and scan shift (shift). In func
all clocks are asynchronous to each other. The clocks are given in the
following table.

=========  ==========  ===============  =================  =================================
Clock      Period      Uncertainty      Source             Drives
                       (setup, hold)
=========  ==========  ===============  =================  =================================
clk_core   694.4 ps    20.8 ps, 8 ps    core PLL, south    partition core logic, FIFO read
           (1.44 GHz)                   edge beside the    sides, map, read-out
                                        keep-out
clk_evl    2,777.8 ps  83.3 ps, 8 ps    left sensor        left decoder and steering, left
           (360 MHz)                    receiver, west     FIFO write sides
                                        edge
clk_evr    2,777.8 ps  83.3 ps, 8 ps    right sensor       right decoder and steering, right
           (360 MHz)                    receiver, west     FIFO write sides
                                        edge
clk_fab    2,500 ps    75 ps, 8 ps      fabric, north      AHB-Lite subordinate, registers,
           (400 MHz)                    edge               snapshots
scan_clk   10,000 ps   300 ps, 8 ps     test pin, south    every flop, in shift only
           (100 MHz)                    edge
=========  ==========  ===============  =================  =================================

Setup uncertainty is 3% of each period. Setup is timed at SS (0.63 V,
100 C) with OCV, and hold at SS, TT and FF. Because each link clock is
forwarded with its data, link input budgets count from the clock pin. clk_core
and clk_fab are balanced chip clocks, and their budgets count from the mean
clock arrival.

5.2 Clock muxes and scan_clk
----------------------------

The top has one clock mux (sde_clock_mux) for each of clk_core, clk_evl,
clk_evr and clk_fab. Each selects scan_clk while test_mode is 1 and feeds
that clock's tree at the top and the partitions' clock pins. The partition
has no mux of its own. In shift, test_mode and scan_en are held at 1 by
case analysis, and in func both are held at 0.

At RTL, test_mode has the following effects, and scan_en and the scan ports
have no others. The chains exist only in the netlists, so scan_in is not
read and scan_out is 0.

* While test_mode is 1, clk_core, clk_evl, clk_evr and clk_fab are each
  replaced by scan_clk, in both levels.
* While test_mode is 1, the output of every reset synchronizer is 0,
  whatever the reset pin and the synchronizer's stages hold. This covers
  the synchronizers of rst_core_n, rst_evl_n and rst_evr_n in each domain
  that they clear, and the copies of rst_fab_n that reach the core and link
  domains. A pin asserted in test mode does not clear the stages of an
  asynchronously asserted synchronizer, which load the released value on
  each scan_clk edge.
* When test_mode falls back to 0, each synchronizer output follows its
  stages again. Where a reset pin is still asserted, the domain's reset is
  1 at once. Where it was released in test mode, the domain leaves test
  mode out of reset, with its state as scan_clk left it.
* rst_fab_n itself still clears the AHB-Lite subordinate and the register
  file in test mode, in step with scan_clk. Its copies in the core and link
  domains are held inactive, so the counter snapshots keep their values.
* scan_en drives the test enable of every clock gate, so a gated register
  loads on each edge of its clock while scan_en is 1.

A functional run after test mode must therefore begin with a reset of every
domain.

In shift, one clock drives trees that were built for different clocks and
have different insertion delays, and the chains cross the link and core
trees in each partition. For that reason the partition's shift
constraints create scan_clk on each of its clock pins, clk_core, clk_evl
and clk_evr, so that its chains are timed across all three trees.

5.3 Clock-tree plan
-------------------

The clk_core root is beside the PLL keep-out in the southwest corner. The
far map banks are about 660 um of route away, which costs about 350 ps at
SS even on repeated M6 and M7 wire. Matching the partition pins to a
common value near 300 ps therefore cannot work, and the tree is balanced at
the leaves instead. The split of insertion and skew between the levels is
given in the following table.

=====================================  ==================================  ==========
Item (SS, extracted layout)            Target                              Limit
=====================================  ==================================  ==========
insertion to every clk_core sink       about 520 ps                        650 ps
insertion of a partition's own tree    about 250 ps, pin to flop
arrival at each partition clock pin    520 ps less that partition's
                                       measured insertion
skew within a partition                60 ps, the partition's own share    60 ps
skew across the block                  60 ps more, the top's share         120 ps
=====================================  ==================================  ==========

A partition is hardened once, and its own tree of about 250 ps is fixed
before the top's tree is built. The top then drives each partition's clock
pin at the leaf target less that partition's measured insertion, and
balances its own sinks (the map banks, the spine registers and the read-out)
to the same target. The 130 ps between the target and the 650 ps limit
covers the spread of the extracted result. The 60 ps that the block limit
leaves above the partition's own skew is the top's share, for the spread of
the partition pin arrivals and its own sinks around the target.

The trunk runs on M6 in the spine and M7 over the partitions, with a
non-default rule (double width and spacing), and the tree builder is given
those layers' RC. SRAM clock pins hang on the register tree, not on a tree
of their own. The tree builder makes no copy of a clock mux: in shift each
copy would take scan_clk over a wire of its own, and one functional tree
would then reach its registers up to about 270 ps apart. The link clocks
reach the partitions from the west edge across at most about 420 um and
are built in the same way, to the same limits. Insertion and skew are
judged at SS on the extracted layout.

5.4 Hold margins
----------------

The layout flow repairs hold at SS and FF to a margin above the 8 ps
uncertainty, on its own extraction of the routed layout. Sign-off then
times the same endpoints on its own extraction, and the top is timed flat
with the partitions' routed parasitics as well as against their views. The
margin of each level must therefore cover the largest amount by which the
flow reads a hold slack above sign-off, plus the largest amount by which
flat timing reads it below the level's own sign-off. Both differences were
measured at FF on the release 1.1 layouts, over every endpoint whose hold
slack is below 30 ps in either source, in func and shift (Piapiac-SDE
runs, record 21). The margins follow in the next table.

=========  ====================  ======================  =====  ======
Level      Flow over sign-off    Flat under the level    Sum    Margin
=========  ====================  ======================  =====  ======
partition  2.57 ps               0.03 ps                 2.6    4 ps
top        5.37 ps               2.46 ps                 7.8    8 ps
=========  ====================  ======================  =====  ======

In shift the partition's synchronizer first stages are left out of the
flat comparison, because the top's shift constraints give them no hold
check (section 8). On the release 1.1 layouts the top's near endpoints
drifted by less than 0.01 ps in flat timing, so its flat figure is taken
over all its endpoints. Measured again at FF on the layouts of the release
run at commit 03d34c4, with the memory clock gates and the threshold
swaps, the sums were 3.64 ps at the partition and 7.78 ps at the top, the
latter with 2.44 ps of flat drift on near endpoints, so both margins
still hold. On the layouts of release 1.2 the drift was measured at SS, TT
and FF (Piapiac-SDE runs, record 27). The sums at SS and TT, at most
2.21 ps at the partition and 5.60 ps at the top, stay below those at FF,
which are unchanged, so FF sets both margins.

The partition repairs to its margin before and after routing. Before
routing the top mends only the endpoints that miss by more than 1 ps,
leaving the rest to the routed repair, and takes its margin on the routed
layout, in both modes. A margin on the estimated wires there padded the
map bank inputs to 25 to 60 ps above it once routed. The routed
repair adds delay only to endpoints below the margin, and it leaves every
other endpoint as it is.

5.5 Memory clock gates
----------------------

Each SRAM macro draws most of its power on its clock edges, whether it is
accessed or not, so every macro clock passes a clock gate (sde_clock_gate)
in its wrapper. The enables are given in the following table.

====================  ===============  ======================  ==========
Macro                 Clock pin        Gate enable             Instances
====================  ===============  ======================  ==========
fakeram7_64x256       clk              chip enable (ce)        16
fakeregfile_32x46     wclk             write enable (wen)      8
fakeregfile_32x46     rclk             read enable (ren)       8
fakeram7_256x256      clk              chip enable (ce)        10
====================  ===============  ======================  ==========

The gate passes the edge that ends a cycle with its enable set, which is
the edge at which the macro samples that access, so each macro sees the
same accesses as with a free clock. Read data holds while the clock is
stopped. scan_en drives each gate's test enable, as for every other gate.

Each gate stands in for a leaf buffer of the clock tree. The tree is built
with every macro clock pin off its net, and each pin is then hung on the
tree at the depth of a leaf buffer, beside the nearest leaf (section 5.3).
A macro with a gate keeps it there: the gate is sized to ICGx5, placed at
the macro's clock pin and driven from the net that drives the nearest
leaf's buffer. The insertion and skew of section 5.3 are judged on the
built tree with the gates in it.

6 Resets
========

6.1 Reset scheme
----------------

Each domain has its own active-low reset pin. rst_core_n, rst_evl_n and
rst_evr_n are asserted asynchronously and released through a reset
synchronizer (sde_reset_sync) in each level and each domain that uses them,
so the partition takes the raw pins. One synchronized copy of each reset
serves a whole domain of a level, and two units cannot see one release in
different cycles. rst_fab_n is the fabric's bus reset (HRESETn), asserted
and released in step with clk_fab, and is used without a synchronizer so
that the subordinate accepts a transfer in the first cycle after it. All
other flops have a synchronous reset, because ASAP7 has no scan flop with
an asynchronous one. In shift, test_mode holds all synchronizer outputs
inactive. All clocks run during a reset.

Where a reset enters the logic of another domain (a FIFO side, the
configuration synchronizer or a snapshot handshake), its assertion as well
as its release passes a two-flop synchronizer of that domain
(sde_reset_sync with ASYNC_ASSERT = 0). An asynchronous assertion would
reach the synchronous reset inputs of a running domain at an arbitrary
point in its cycle, so that some flops of one pointer clear and others do
not.

A FIFO treats itself as empty on both sides while either side is in
reset, and neither pointer is cleared until the other side is known to be
in reset. Each side learns this through the synchronized assertion or
through an acknowledgement from the other side. A pointer cleared earlier
would be seen by the running side as a jump of its Gray code.

6.2 Reset of one domain alone
-----------------------------

A reset of one domain alone clears that domain and both sides of each
FIFO and handshake that it touches, while the other domains run on. The
effect of each reset is given in the following table.

==========  ================================  ==========================  ================================
Reset       Clears                            Runs on                     After release
==========  ================================  ==========================  ================================
rst_core_n  core logic of both levels, both   link decoders (their time   row-store and map sweeps, a
            sides of all eight event FIFOs,   is kept), steering,         configuration reload, then
            both sides of the configuration   registers                   cfg_run. The read-out starts
            synchronizer, core counters                                   again at row 0.
rst_evl_n   left decoder (time unknown) and   right link, core,           left events are dropped and
            steering, both sides of the four  registers. Stored left      counted until the first
            left FIFOs, left counters         events are kept and still   time-high word
                                              match.
rst_evr_n   as rst_evl_n, right               as rst_evl_n                as rst_evl_n
rst_fab_n   registers (to reset values),      matching with the set in    reload of the reset values into
            snapshot handshakes, both sides   force, links                the idle set, then a switch
            of the configuration
            synchronizer
==========  ================================  ==========================  ================================

FIFO entries written before a reset are lost without a count. Entries that
reach a FIFO while its write side is in reset are dropped and counted in
stat_evl_reset or stat_evr_reset. A grant whose event sat in a FIFO that
was reset leaves its slot empty. Matches in flight at a core reset are
lost.

6.3 Minimum reset lengths
-------------------------

A reset must stay asserted until all synchronizers that it passes and
all handshakes that it starts has finished, so that nothing is left half
cleared at the release. A two-flop synchronizer passes an edge within
three cycles of its clock (two flops and up to one cycle of phase). With
Tc = 0.694 ns, Tl = 2.778 ns and Tf = 2.5 ns, the longest chain of each
reset is given in the following table.

==========  =============================================  ===========  ============
Reset       Longest chain while asserted                   Time         Minimum
==========  =============================================  ===========  ============
rst_core_n  assertion into a link domain (3 Tl), write     7 Tl + 4 Tc  50 ns
            side acknowledges (1 Tl), acknowledge into     = 22.2 ns
            the core (3 Tc), read pointer cleared
            (1 Tc), cleared pointer into the link
            domain (3 Tl)
rst_evl_n   assertion into the core (3 Tc), read side      7 Tc + 4 Tl  50 ns
            acknowledges (1 Tc), acknowledge into the      = 16.0 ns
            link domain (3 Tl), write pointer cleared
            (1 Tl), cleared pointer into the core (3 Tc)
rst_evr_n   as rst_evl_n                                   16.0 ns      50 ns
rst_fab_n   request toggle cleared (1 Tf), toggle and      5 Tf + 4 Tl  16 clk_fab
            assertion into a link domain (3 Tl), last      = 23.6 ns    cycles
            seen register loaded (1 Tl), a late            (9.4 Tf)     (40 ns)
            acknowledge into clk_fab (3 Tf), loaded
            there (1 Tf)
==========  =============================================  ===========  ============

The minimum lengths are 1.7 to 3 times these chains. Shorter chains, such
as the configuration synchronizer's fab side under rst_core_n
(4 Tf = 10 ns) and the flush of the decoder and steering pipelines (1 Tl),
fall inside them. The sweeps after a core reset run after
the release and need no reset length.

6.4 Start after a core reset
----------------------------

The sequence after rst_core_n rises is given in the following table, in
core cycles.

=======================  ================  =====================================
Step                     Cycle             Note
=======================  ================  =====================================
synchronizers release    2 to 3            one copy per level and domain
row-store sweep          to about 66       64 words, one a cycle
configuration reload     to about 25       crosses to clk_fab and back
map sweep                to about 258      256 words a bank, one a cycle
cfg_run = 1              about 259         both sweeps and the reload done
first owner acceptance   about 264         boundary register, acc_req, acc_gnt,
                                           then two cycles to the acceptance
=======================  ================  =====================================

The FIFO write sides leave reset on the second link-clock edge after the
core release and collect entries from then on. At a full-rate input a FIFO fills
before cfg_run rises, and about half of the roughly 60 words that arrive
in that time are dropped and counted in stat_evl_full or stat_evr_full.

The top's ports accept as Piapiac-SDE interfaces and registers, section 7,
states. The cycle from which each port of both levels accepts after its
reset is given in the following table.

=======================  ===============================================  =============================
Port                     First accepted transfer                          Before that
=======================  ===============================================  =============================
AHB-Lite                 first clk_fab cycle after rst_fab_n rises        no transfer is taken
link words (top)         first link cycle after the top's synchronizer    words are ignored
                         releases, 2 link cycles after the reset rises.
                         Events also wait for a time-high word.
map stream               once cfg_run is 1 and STREAM_EN is 1, about      map_valid is 0
                         259 cycles after rst_core_n rises
partition event inputs   first link cycle after the FIFO's write side     entries are dropped and
                         leaves reset, 2 link cycles after a link or      counted in stat_evl_reset or
                         core reset rises                                 stat_evr_reset
acc_gnt                  only after acc_req, which stays 0 until cfg_run  no grant is given
                         is 1 and the row-store sweep has ended
cfg_*                    registered in every cycle, and used by an event
                         only through its tag
=======================  ===============================================  =============================

The top's decode and steering pipeline is at least two link cycles deep, so
a partition's own link-reset synchronizer has always released when the
first entry after a link reset reaches it.

7 Floorplan
===========

7.1 Die and regions
-------------------

The die is a rectangle about twice as wide as tall. The data flow runs one
way across it. Events enter on the west edge, run east along a central
horizontal channel (the spine) past the four partitions, and their matches
continue east to the map banks, whose stream leaves on the east edge. The
regions, as the floorplan script derives them from the partition outline
of section 7.2, are given in the following table.

==============  ======================  ===============================================
Region          Size (um)               Contents
==============  ======================  ===============================================
west strip      60.048 x 290.520        PLL keep-out of 50 x 50 at the southwest
                                        corner, link decoders and steering above it
partitions      288.144 x 279.720       four partitions of 138.240 x 133.920 in a
                                        2 x 2 array, the spine (11.880) and the
                                        vertical channel (11.664)
east region     225.936 x 290.520       ten map banks in four columns (3, 2, 3, 2),
                                        read-out and AHB-Lite logic above the short
                                        columns
margins         5.4 north, 5.4 south    pin wiring along the edges
die             574.128 x 290.520       166,796 um2, aspect 1.976
==============  ======================  ===============================================

The widths west to east are the strip, two partitions, the vertical
channel, the east region and the core margin: 60.048 + 2 x 138.240 +
11.664 + 225.0 + 0.54 = 573.732 um, rounded up to the top's 0.432 um
placement step. The
height is two partitions, the spine and the two edge margins: 2 x 133.920 +
11.880 + 2 x 5.4 = 290.520 um. With the partition area fixed near
18,400 um2, the die is two to one when a partition is about 139 um wide and
133 um tall (section 7.2).

The placement of the partitions is given in the following table. The lower
partitions are placed R0 with their pins on their north edge, and the upper
ones mirrored (MX) with the same pins on their south edge. All partition
pins thus face the spine.

=============  ===========  ==================  ===========  ==========
Instance       Position     Origin (um)         Orientation  Pin edge
=============  ===========  ==================  ===========  ==========
u_partition_0  south-west   (60.048, 5.400)     R0           north
u_partition_1  south-east   (209.952, 5.400)    R0           north
u_partition_2  north-west   (60.048, 151.200)   MX           south
u_partition_3  north-east   (209.952, 151.200)  MX           south
=============  ===========  ==================  ===========  ==========

The east region holds 4 x 33.25 um of bank columns, two bank channels of
40 um and a 12 um gap to the partitions, 225 um in all. The columns hold
three, two, three and two banks from the west, each pair facing across a
bank channel that holds the read-modify-write pipelines of its five banks.
The tall columns are 3 x 84.0 um high with two gaps of 0.96 um, and the
die height leaves 36 um above them. Stacked macros keep that gap because the router
cannot reach the top pins of the lower one when they abut. Below M5 each
gap is blocked except for 4 um beside the pin edge, because the router
otherwise used the gaps through the two middle columns as a tunnel between
the bank channels and left violations at its mouths. Above each short
column (169 um high) 121 um remain: above the east one for the read-out and
the AHB-Lite logic, and above the west one for wires between the two
channels. The west channel's word reaches the read-out over the west short
column and then over the east tall column, where the 36 um above it give
the router M2 to M5 as well as M6.

A bank drives zeros on its read-out word except in the cycle in which it
returns one, so the read-out selects the word with an OR, and each channel
ORs its own five banks. One 256-bit word therefore leaves each channel. The
two channel words are kept as nets through synthesis, which otherwise mixes
banks of both channels in one gate: over the middle columns only M6 runs
east to west, and the 914 nets that then crossed there pushed long nets
round the columns and over the slew limit. With
the three tall and two short columns of the first floorplan and a
selecting multiplexer at the read-out, six banks shared one 15 um channel,
and the top's global route overflowed there. Channels of 30 um still left
detailed routing short of room beside the bank pins, so they are 40 um
(run records in runs/).

Macros are placed only N or FS (pins west) or FN or S (pins east), because
their pins are on M4 on one vertical edge. The partition routes M1 to M6
and the top M1 to M7. M8 and M9 carry only power.

7.2 Partition outline
---------------------

A partition is sized for 62% utilization, counted as standard cells and
macros over the core area. The floorplan script measures the standard-cell
area of the synthesized netlist and derives the outline at a core aspect
ratio (height over width) of 0.98, with the height snapped to 4.32 um and
the width rounded up to 1.728 um so that the top places every copy with its
pins on track. The derivation is given in the following table.

============================================  ================  =====================
Item                                          Area (um2)        Basis
============================================  ================  =====================
four fakeram7_64x256, 33.25 x 46.8 um         6,224.4           exact
two fakeregfile_32x46, 6.08 x 16.8 um         204.3             exact
macros                                        6,428.7
standard cells, about 35,000                  4,736.4           synthesized netlist
core at 62%: (6,428.7 + 4,736.4) / 0.62       18,008
core, height on 31 steps of 4.32 um           18,220            137.160 x 132.840 um
outline                                       18,513            138.240 x 133.920 um
============================================  ================  =====================

The aspect is set by the die (section 7.1). Its width is the fixed strips
and channels (297.3 um) plus two partition widths w, and its height is the
margins and the spine (22.7 um) plus two partition heights h. A die of two
to one needs w = 2h - 126 um, and with w x h near 18,400 um2 this gives
h = 132.6 um and w = 139 um. The height snaps to 133.920 um, and the width
that keeps the core area is 138.240 um. The core is then 61.3% full. The
first estimate of the plan (65,000 cells, 176 x 134 um) is replaced by
these figures, because the synthesized partition has about half the
planned cells at ROW_DEPTH 16 (section 9). The first layouts used the
plan's aspect of 134/176, which at this cell count gave a partition of
157.248 x 116.640 um and a die of 612.144 x 255.960 um (aspect 2.39).

Inside a partition, each camera's two
row-list macros are stacked on one side edge (33.25 x 93.6 um) with their
pins facing the centre, the left camera's on the west and the right
camera's on the east. The two FIFO macros sit at the pin edge. The stacks stand on the
south edge and are 94.56 um tall, so 38 um of rows lie between their tops
and the pin edge. The candidate array, accumulator and winner lie between
the stacks in a column about 67 um wide, and the logic behind the pins uses
the rows across the whole width above the stacks.

A partition has 181 pins: 16 for clocks, resets and test, 72 for
events, 54 for configuration, 12 for the grant and 27 for matches and
status. They take 80 um of the pin edge (52.8 to 132.7 um from the west
corner) at one pin every 0.384 um, with 1.92 um between groups, which uses
a small part of the M5 tracks there. The core clock's group is centred on
the edge, over the FIFO pair, so the span lies east of the centre.

7.3 Channels
------------

Channels between partitions may be at most 12 um wide. A top signal
that runs east or west must use the spine, because the top's only routing
layer over a partition is M7, which is vertical. At the busiest cut of the
spine, between the two columns, the following nets cross: 88 event nets to
the east partitions (two 28-bit payloads and 8 own bits for each of two
partitions and cameras), 54 configuration nets to the west partitions, 44
match nets and 10 status nets from them, 24 grant nets and about 20 reset
and test nets, about 240 in all.

A 12 um spine offers 250 M4 and 187 M6 tracks (pitches 48 and 64 nm), about
400 after the clock trunk and the power straps. At 12 um the cut is about
60% full, which leaves the global route room without detours, while at
8 um it would be over 80%. The spine is therefore 11.88 um, the widest
whole number of 0.27 um rows under the 12 um limit. It also holds the top input and spine registers for the matches
and the flops that drive the partition inputs.

The vertical channel between the two columns carries no signals, because all
partition pins face the spine and north-south top wires cross the partitions
on M7. It is 11.664 um wide, a whole number of the top's 0.432 um placement steps under
the 12 um limit. The floorplan script places the taps in the bank channels
itself.

7.4 PLL keep-out and pins
-------------------------

The core PLL sits in a keep-out of 50 x 50 um at the southwest corner of
the die. No cell is placed there, and routing on M1 to M5 is blocked, so
nothing below M6 crosses it. clk_core and rst_core_n enter on the south
edge beside it. The top pins are placed by edge as given in the following
table.

=========  ===========================================  ====  =====================
Edge       Ports                                        Pins  Budget
=========  ===========================================  ====  =====================
west       evl_valid, evl_data, evr_valid, evr_data,    70    input 1.25 ns from
           clk_evl, clk_evr, rst_evl_n, rst_evr_n             the link clock pin
north      ahb_*, clk_fab, rst_fab_n                    88    input 1.25 ns,
                                                              output 1.0 ns
east       map_valid, map_ready, map_data, map_last     131   input and output
                                                              0.3 ns
south      scan_clk, scan_en, test_mode, scan_in,       45    20% of the scan_clk
           scan_out, clk_core, rst_core_n                     period
=========  ===========================================  ====  =====================

The map pins sit on the east edge above the short bank columns, where
121 um hold the 131 pins at a pitch of 0.576 um. Port drivers are
BUFx4_ASAP7_75t_R and output loads are 10 fF. rst_evl_n, rst_evr_n and
rst_core_n are asynchronous inputs with a maximum delay of one core period.

The first cell of every top input other than a clock is a buffer within
5 um of its pin. The top's timing model drives an input with an ideal ramp
at the port, and a longer wire ahead of the first cell makes its arcs
depend on the driver (Piapiac-SDE runs, record 17). The ECO stage moves
each input's first buffer there after routing.

7.5 Partition port budgets
--------------------------

Each partition input is driven by a top flop in the spine, about 20 to
150 um of wire away, and each output goes to such a flop. Because the
partition captures its inputs in flops and drives its outputs from flops,
it needs only a small share of the period. The
derivation at SS for setup and FF for hold uses the clock-to-output of a
DFFHQNx1 (65 ps SS, 32 ps FF), a BUFx4 into 150 um of M4 (87 ps into
30 fF, plus 43 ps of wire RC), a setup time of 30 ps, a hold time of 7 ps
at FF, and 60 ps of clock offset between a spine flop and the partition's
mean arrival (the top's share of the block skew).

The budgets, counted from the partition's mean clock arrival, are given
in the following table.

==================  ==========  =========  ===========================================
Budget              Share of    Value      Derivation (ps)
                    694.4 ps
==================  ==========  =========  ===========================================
input delay, max    40%         277.8 ps   60 offset + 65 clock-to-output + 87 driver
                                           + 43 wire = 255
input delay, min    0           0          hold is judged from the partition's own
                                           input flop, with no credit for the top
output delay, max   40%         277.8 ps   60 offset + 43 wire + 30 setup = 133, with
                                           room for repeaters and the skew between
                                           the levels
output delay, min   0           0          as the input minimum
==================  ==========  =========  ===========================================

The same values in picoseconds apply to the ports in the link clocks (evl_*,
evr_*, stat_evl_*, stat_evr_*), where they are a smaller share of the
period, because the wire and the cells are the same. After the 20.8 ps setup
uncertainty, a partition keeps 396 ps for an input path and for an output
path. Output loads are 10 fF and drivers are BUFx4_ASAP7_75t_R, as at the
top's ports. Flat timing of the whole block, planned with the clock tree,
checks the hold side that these minimums leave to the top. scan_in and scan_out keep 20% of the scan_clk period
(2.0 ns) with a minimum of 0. The raw resets have a maximum delay of one
core period. These budgets are the project's own, derived from this
floorplan, and flat timing of the whole block checks them.

7.6 Power grid and IR drop
--------------------------

The partition grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top grid adds M8 and M9 straps over the whole die,
joined to the partitions' M6 and to the macros' pins by via stacks through
M7. The top's drop is judged from feed points on M9 at a 50 um pitch for
each rail (11 x 6 over the die), like flip-chip bumps, not from all
straps. Each bump is taken as a 16 um square pad, which feeds the M9 straps
of its net that lie under it at points 2 um apart along them; the VSS
array sits 25 um east of the VDD array, so neighbouring pads keep 9 um
apart. M8 and M9 carry no signal, so they form a dense mesh: straps of
1.8 um with one strap of each rail every 8.64 um on both layers, below the
layers' 2.0 um maximum width and the 1.805 um width above which a via needs
two cuts. With single feed points on straps of 1.6 um every 21.6 um, the
first routed top dropped 6.1%, nearly all of it in spreading each bump's
current along M9 and M8.

The drop analysis of the top attaches a partition's current at the centre
of each rectangle of its supply pins. The partition's abstract therefore
lists each M6 strap in pieces of the top's M7 pitch (10.88 um), cut 4.4 um
into each pitch, where no top M7 strap lies over either partition column.
With whole straps, the current entered along the partition's middle column
and its pins read 2.1% while no top cell read over 0.84%.

Static IR drop must stay within 2% per rail, and the drops of the two
levels add. The partition takes 0.5% (3.5 mV at 0.7 V) and the top 1.5%
(10.5 mV). A partition's current reaches each cell from its own M6 pins
over at most half a strap pitch, while the top carries the current of all
four partitions and ten banks from feed points 50 um apart down through
M7. The top therefore gets the larger share. The macro power counted in the
analysis is given in the following table.

==========  ==================  =====  ======  ========
Level       Macro               Count  Each    Total
==========  ==================  =====  ======  ========
partition   fakeram7_64x256     4      1.5 mW  6.0 mW
partition   fakeregfile_32x46   2      0.4 mW  0.8 mW
top         fakeram7_256x256    10     3.0 mW  30.0 mW
block       all 34 macros                      57.2 mW
==========  ==================  =====  ======  ========

The cell power comes from the activity of the workload run (section 10.2).

7.7 Threshold voltages and leakage
----------------------------------

Synthesis maps the logic to RVT, LVT and SLVT cells, and SLVT cells must
stay at most 32% of a level's cells. After routing, a stage on the routed
database swaps each cell that is not part of a clock tree to a higher
threshold voltage, first SLVT to LVT and then LVT to RVT, wherever the
setup slack on the flow's own extraction stays at or above a margin. A
swapped cell that then sits on or loads a path under the margin goes back.
Tree buffers, clock gates and clock muxes keep their flavour, so that
insertion and skew stay as built. A swap keeps the cell's footprint and
pins, so the routed wires stay as they are, and the stage fails if any slew
or load violation is added. The margins are given in the following table.

=========  ======  ==========================================================
Level      Margin  Reason
=========  ======  ==========================================================
partition  10 ps   the partition's SS view reads its worst internal path
                   about 8 ps below the flow, and the top checks the view's
                   minimum period of clk_core against the period
top        25 ps   sign-off read the top's worst setup at SS 12.4 ps below
                   the flow's after swaps at a 10 ps margin
=========  ======  ==========================================================

A path that is already under the margin before the swaps keeps its slack.
After the swaps, an endpoint whose hold slack on the flow's extraction ends
under the level's hold margin (section 5.4), and under its own slack before
the swaps, gets back the flavour of its capturing cell and of the swapped
cells that load the nets of its path. A swapped cell on the path only
slows it, so it keeps its flavour. The stage fails if such an endpoint is
left.
At the top, the cells between a register and a map, AHB-Lite or scan port
keep their flavour as well. Those ports' budgets count from the mean
arrival of their clock, which flat timing takes from a register inside a
partition, up to about 32 ps earlier than the top's own timing. The
figures behind the margins and this rule are given in Piapiac-SDE runs,
records 24 and 26.

The macros' own leakage is fixed by their Liberty views. In release 1.1 it
was 0.773 mW of the partition's 0.915 mW of leakage and 1.289 mW of the
top's 1.366 mW (the top's own cells and banks, without the partitions).
With no cell leakage at all, a level's leakage would therefore fall by at
most 15.5% at the partition and 5.6% at the top, and the swaps act on the
standard cells' part only.

8 Test
======

The block has 20 scan chains. Chains 4p to 4p+3 pass through partition p,
and chains 16 to 19 are the top's own. The flops are swapped for SDFHx1
(QN output only, so the chains invert) by a database script after the
floorplan, and stitched by location after the first global placement.
A chain that crosses from one clock tree to another gets a lockup latch
(DLLx1) at the crossing. Clock gates are ICGx1 cells behind the clock-gate
wrapper (sde_clock_gate), and the memory clock gates of section 5.5 are
sized to ICGx5 after the clock tree. Every gate has scan_en on its test
enable. No chain ends on the first stage of a synchronizer, and scan_en gets a buffer tree.

In the shift mode every tree runs on scan_clk, so functional paths between
domains become paths of one clock. Only the chain's own paths (into SI, the
lockup latches and scan_out) carry shift data: with scan_en at 1 an SDFHx1
loads SI, since its Liberty function takes D only while SE is 0. The held
link-counter snapshots into the bus read-data register, and the held
configuration and control words into the core registers that take them,
therefore have no hold check in shift (the first routed top missed it by up to 451 ps at SS
there); in the functional mode they are crossings with a bound of one core
period. Nor have the synchronizers' first stages, which are on no chain and
whose second stages feed nothing that loads in shift (test_mode holds the
reset synchronizers' outputs inactive, and the scan flops behind the
others load SI), nor the paths from map_ready
to the read-out registers' D inputs: the core tree ends about 100 ps behind
the test clock's mean arrival, and padding them for shift cost the
functional ready path its setup at SS. A shift-mode hold pass
runs on the routed top as well as behind its clock tree, because the
routed repair times the functional mode alone.
The scan shift simulation of section 10.3 shifts every chain through the
routed netlist with these D inputs free, and the shift-exception check of
that section holds every endpoint of these exceptions on the routed top to
a scan flop's D input whose SE follows scan_en, or to a synchronizer's
first stage that feeds only its second stage.

9 Sizing
========

ROW_DEPTH is the sizing parameter, planned at 16 and allowed from 8 to 16.
The first synthesis counts the partition's cells at 16, and ROW_DEPTH is
then set in that range to come nearest 65,000 cells a partition. The
macros stay at four 64x256 and two 32x46 in each partition and ten 256x256
at the top at every depth. At 8 a partition loses over a third of its
cells, because the candidate array scores half as many slots, and it keeps
its event rate, because a row is still scored in one cycle. Sign-off fits
about 110,000 synthesized cells in one level. ROW_DEPTH may go below 8
only if the first synthesis of a partition comes out above that.

10 Verification
===============

10.1 Model and testbench
------------------------

A SystemVerilog reference model is written from this specification before
the RTL. One self-checking testbench of sde_top, written from the
specification by someone other than the RTL's author, serves both levels
(the partition is checked as dut.u_partition_0). It compares all matches,
map writes, stream beats and counters with the model. An assertion in each
map bank holds each map write to 24 cycles after its event's acceptance.

Each reset run holds its reset for exactly the minimum length of section
6.3 and makes an access in the first cycle after the release. The areas,
delays and power figures in this document are estimates until synthesis
and layout measure them, and the results of all runs are recorded with
the runs.

10.2 Testbench runs
-------------------

Every run starts with all four resets asserted, reads every register and
counter snapshot in the first clk_fab cycles after rst_fab_n rises, and
loads its configuration before the core and links are released. It then
checks that map_valid stays 0 for the map sweep and that STATUS.RUN rises no
earlier than the end of the sweep. The reference model checks its own worked
cases before the run begins. Each run prints its clock periods. The
testbench keeps time to 1 fs, so the core runs at 694.4 ps and the links at
2777.778 ps. Throughout a run the
testbench checks that map_data and map_last hold while map_ready is 0, that
map_last marks the last beat of every frame and no other, and that every
AHB-Lite data phase outside reset completes at once with OKAY. The design's
assertions, which check the grant protocol in each arbiter and in the
top's grant and MAP_BOUND in each map bank, are enabled from the first core release. At its checkpoints a
run compares a streamed frame with the model's map and reads every counter
through a snapshot, compared with the model's count. Where the order of the
two links could change a result, the testbench first checks with the model
that both extreme interleavings of the queued words give the same map.

The testbench has sixteen runs, each selected by +test=NAME. The sign-off
command takes at most twelve entries, so one entry runs workload,
shared_four, shared_two and shared_bank in turn
(+test=workload+shared_four+shared_two+shared_bank), and another runs ahb
and then test_mode (+test=ahb+test_mode). A simulation prints
FIGURE core_cycles_per_event and FIGURE burst_lost_events once, as the worst
of its measurements, so that the figures cover the grant used alone and
shared. The runs are given in the following table.

===========  ================================================================
Run          Contents
===========  ================================================================
workload     The core period is 200 ppm above nominal (694.539 ps). After
             matches in partitions 0 and 2 from both cameras, a full-rate
             burst of 1,512 left events goes into partition 1, and for its
             first part 48 right events at full rate go into rows 53 to 57
             of the same partition, so that both FIFOs back up. ACCEPTED
             must rise by exactly the left burst and the right events,
             EVL_FULL must not rise, and every burst event must be in the
             map. FIGURE core_cycles_per_event is the rise of BUSY over the
             rise of ACCEPTED between two snapshots taken while at least
             four entries wait, with stat_busy at 1 throughout; it is
             checked between 3.0 and 4.0. The run also prints FIGURE
             map_dropped_matches (checked 0 with the other counters) and
             measures the burst events lost (0).
shared_four  Both links at full rate spread over the four partitions: the
             left link's k-th event on rows 5 to 14 of partition k mod 4, the
             right link's on rows 35 to 44 of partition (k + 2) mod 4, beside
             candidates so that every event matches. Ten passes of 1,200
             events a link: eight phases of clk_evl and clk_evr against
             clk_core, with each link clock exactly four core periods, then
             two with clk_evr 1.5 ps and 3 ps slower. In each pass ACCEPTED
             must rise by exactly the events sent to each partition, and no
             EVL_FULL, EVR_FULL or MAP_DROPPED count may rise. Then a
             backlogged partition 0 beside three others that share the grant:
             a full-rate left burst into partition 0, with the right link's
             first 48 events also there and the rest spread over partitions
             1 to 3, measured as in workload over a window of 60 left link
             cycles.
shared_two   Both links at full rate into two partitions, 3,000 events a link
             with random columns, polarities, orientations and low time bits
             on random rows, beside random candidates: pairs (0,2), (1,3),
             (1,0) and (2,3), the last with clk_evr 3 ps slower, each with
             the checks of shared_four. Then a backlogged partition 1 that
             shares the grant with partition 2, measured as in shared_four.
shared_bank  Both links at full rate into two partitions whose every
             acceptance request names one map bank k: 2,400 events a link,
             left events of partition pl in strip (k - pl) mod 10 and right
             events of partition pr in strip (k - pr) mod 10, on random rows
             60p + 1 to 60p + 58 and columns of the strip, beside random
             candidates in the same rows and strips. Three passes (k, pl,
             pr) of (0,1,0), (3,0,3) and (7,2,3) at phases 0, 3 and 6, each
             with the checks of shared_four and its lost events counted in
             FIGURE burst_lost_events. Then a backlogged partition 0 beside
             partition 3 on bank 3, with the right link's first 24 events in
             partition 0, measured over a window of 400 left link cycles.
             BUSY may exceed four cycles an accepted event by 8 cycles in
             that window, because the bank leaves the partition exactly the
             link rate.
border       Words that the decoders drop (kinds 10 and 11, a column or row
             out of range), a time-high word with reserved bits set, events
             on both sides of each border and on rows 0 and 239 that need the
             border copies or must not see them, and twenty inserts into one
             row of each camera, of which the last sixteen must remain. A
             pair across each border may match in its owner or in neither.
             Under a set with time_shift 0 and min_score 85, every slot of
             both cameras in every partition is then probed alone over
             disparities -1 to 64 in its own row and at four disparities from
             each row beside it, each once just under min_score and once at
             it. Two inserts into every row of both cameras check that the
             write pointer steps per row.
pairs        Directed winner cases (no candidate, two equal peaks at ratio
             1.0, peaks of 255 and 254, equal neighbour bins, a runner-up
             beside and below the best bin at ratio 2.0). A walk of 65
             time-high steps at the minimum spacing carries right-first and
             left-first pairs, pairs 15 steps long, pairs across the wrap, a
             pair 20,000 ticks apart, candidates 16,383 and 16,384 ticks old,
             and a quiet partition 0 whose old slot must be gone after a
             whole wrap while a fresh pair beside it matches. After a right
             link reset the age limit is checked at time_shift 7 and 15.
             Runner-up cases at ratio 17/16, each with the largest rejected
             best sum and with one more, move the best bin through every
             position of the comparison tree. At time_shift 0, pairs 254 and
             255 ticks apart must match and must not, and pairs 8,192 and
             8,300 ticks apart, with the right link eight time-high steps
             ahead and the event newer or older than its candidate, must not
             match.
config       Template events in partitions 0 and 2 and single candidates in
             partitions 1 and 3. After set A, one COMMIT in full traffic
             transfers set B while the registers are rewritten with set C,
             and a second COMMIT follows as soon as CFG_BUSY clears.
             STATUS.SET must toggle twice, single candidates must show the
             minimum score of set A before and of set C after, and the
             outcome of every event must fit one of the three sets, in order,
             with each set used.
reset_core   Two passes of rst_core_n alone at the minimum length in
             mid-traffic with the read-out stalled, the registers holding a
             set that was never committed. The first pass cuts a COMMIT and
             takes a SNAP in the reset, which must finish after it with core
             counters of 0. The second fills every row store first. In both,
             probes check that the sweep left no slot behind. Eight words per
             link sent inside the reset must raise EVL_RESET and EVR_RESET of
             partition 1 by exactly 8. An event on each link right after the
             release must be stored. STATUS.RUN must be 0 in the reset and
             rise only after the map sweep, the reloaded set must decide
             matches, and the read-out must restart at row 0. A burst of 40
             words into one FIFO before cfg_run must give exactly 34 to
             ACCEPTED (the 32 macro words and the head and next registers)
             and 6 to the full count. The run then cuts, with rst_core_n at
             its minimum length, a SNAP, a COMMIT and an event crossing its
             FIFO in each of the 41 core cycles from the start of the
             transfer to its acknowledgement. A cut snapshot must hold all
             old core counts or all zeros, the register set must be reloaded,
             exactly one word a link must count as dropped in reset, and an
             event in the first cycle after the release must be stored.
reset_fab    Four passes of rst_fab_n alone at the minimum length, each
             cutting a configuration transfer 0, 1, 3 or 6 clk_fab cycles
             after its COMMIT while matching runs in all four partitions,
             then twelve cuts of a SNAP and a COMMIT together, one in each
             clk_fab cycle from the write to the acknowledgement (11 cycles
             for a COMMIT, 7 for a SNAP, as measured through STATUS).
             Each makes a write and a read, in four orders, starting in the
             first clk_fab cycle after the release, and checks the reset
             values, the cleared snapshot, the reload of the reset values and
             a new transfer. The outcome of every event must fit the sets in
             force, in order.
reset_link   Six link resets at the minimum length, three of each link at
             three phases of its clock, while that camera sends at full rate
             and the other at half rate into the same partition. Of the
             events near a reset, none may be accepted after an earlier one
             was lost, nor one driven after the reset asserted. ACCEPTED may
             exceed the model by at most one grant a reset, and events before
             the first time-high word are counted as without time. A SNAP in
             the first reset must wait for it. Then each link's reset cuts an
             event crossing its FIFO and a SNAP in each of the 13 link cycles
             from the word to 12 cycles later: the event must be matched or
             lost, once one cut lets it through every later cut must, a
             dropped word sent in the reset must not count and one sent in
             the first cycle after the release must. For each camera in turn, the
             scrub edge then places sixteen slots in every partition exactly
             24,576 ticks before the newest time, and probes at their own
             time must find nothing.
reset_all    Three passes of random words, register writes and read-out
             stalls, then all four resets together at their minimum lengths
             with a COMMIT or SNAP in flight. The reset values are read in
             the first clk_fab cycles after the release, a time-high word
             follows on each link right after it, and matches under the
             reset-value set follow in every pass.
collide      Three and then four partitions on one bank, where each dropped
             match must leave its own pixel stale and the stale pixels must
             equal MAP_DROPPED, which the run prints. Two partitions on bank
             1 (row 30, strip 1, then row 90, strip 0) must drop none.
             Partitions 0 and 1 then write every bank in turn while aging
             frames stream the rows of partitions 2 and 3, so that matches
             wait behind aging write-backs, and none may be dropped.
overflow     Both links at full rate into partition 2, so that both FIFOs
             overflow. EVL_FULL must equal the left events missing from the
             map and EVR_FULL the right words not accepted, and the two links
             may lose at most 8 words more than each other. Traffic in
             partitions 2 and 3 afterwards must match the model, with no
             further drop. Equal bursts into partition 0 must have every word
             accepted or counted, within the same skew of 8. The run prints
             the counts of each burst.
map_rule     The update rule (a stale pixel, a disparity within one, two
             apart, the ends 0 and 63), aging every second frame under random
             back-pressure and every frame until pixels are stale, matches
             made while an aging frame is stalled at row 100, which must be
             kept, and CTRL.STREAM_EN stopping the stream at the end of a
             frame. Every frame is compared, and FRAMES must equal the frames
             seen.
ahb          Every register field with ones and patterns, unused bits reading
             0, read-only ID, STATUS and counters, byte and halfword writes
             and reads, a COMMIT or SNAP byte 1 that starts nothing, fifteen
             unmapped addresses, pipelined transfers with a read straight
             after a write, a transfer held in its address phase by another
             subordinate's data phase, and a COMMIT or SNAP written while
             busy, which is ignored. A snapshot must hold until the next
             SNAP. With test_mode at 1 and scan_clk at rest, an AHB-Lite
             write and link words are not taken and the map stream holds.
test_mode    The statements of section 5.2 with scan_clk running and scan_en
             at 0. Reset pins pulsed in test mode leave every domain running,
             with STATUS.RUN, the frame, the counters and each link's time
             kept. Test mode entered with all reset pins low lets the domains
             run on scan_clk (STATUS.RUN rises, words and matches are taken).
             rst_fab_n still clears the registers. Leaving test mode with the
             pins low puts the domains in reset at once, and a full reset
             then restores operation, checked by a frame and the counters.
===========  ================================================================

The findings of the design review and the run that covers each are listed
in Piapiac-SDE design review.

10.3 Layout checks
------------------

The checks that the sign-off command does not make are done by the
project's own scripts on the final layouts (``make signoff``), given in the
following table.

================================  =========================================  =====================
Script                            Check                                      Limit
================================  =========================================  =====================
scan shift simulation             a pattern shifted through every chain on   every chain, both
                                  the netlist in shift mode                  levels
four-state reset simulation       no control output unknown after reset      none unknown
flat timing                       setup and hold across the partition        met at SS, TT and FF,
                                  boundary with every level's parasitics     both modes
insertion and skew                insertion to every flop, skew in a         650 ps, 60 ps,
                                  partition and across the block, at SS      120 ps
hold-buffer area                  hold buffers' share of the standard-cell   under 7% a level
                                  area
SLVT share                        SLVT cells' share of the cells             at most 32% a level
shift exceptions                  endpoints of the top's shift-mode hold     every endpoint
                                  exceptions: scan D inputs on scan_en, or
                                  synchronizer first stages
timing model of the top           each corner's Liberty model against the    2% or 2 ps an arc,
                                  routed top's port timing under the same    every port
                                  budgets
abstract against release 1.1      outline, pin names, layers and shapes of   no difference
                                  each level's LEF against release 1.1's
                                  list (after make handoff)
================================  =========================================  =====================

The scan shift simulation of the top also asserts the shift-mode hold
exceptions of section 8. Their endpoints are found in the routed netlist by
the shift constraints' own patterns, and the run fails if a pattern matches
nothing. Every excepted scan flop must load SI at every shift edge (QN after
the edge is the complement of SI before it), and its D must differ from its
SI at one edge or more, so that a capture of D would have been seen. The
data inputs, map_ready included, take random values in every cycle for that
purpose. Every synchronizer first stage is held unknown through the run, and
once the chains have filled, its second stage must be unknown while every
scan flop and macro pin behind that second stage stays known and every clock
gate there has its test enable at 1.

11 RTL freeze
=============

The RTL is frozen from commit f3f46ba, whose last change made each map bank
drive zeros on its read-out word outside its return cycle so that the
read-out selects the word with an OR in each bank channel (section 7.1).
A later RTL change needs a reason from a report, a review or a failing test.
The first change since then keeps the two channel words as nets (section
7.1), because the top's routing report showed the banks' words crossing the
middle columns. It changes no function. The second puts each SRAM macro's
clock behind a clock gate in its wrapper (section 5.5), because the
workload's power breakdown of release 1.1 gave the macros' clock pins
25.2 mW of the partition's 43.2 mW and 38.7 mW of the top's own power. It
changes no function at the ports, each macro sees the same accesses, and
the bench runs unchanged on it.
The outline was re-derived after the freeze, because the plan's
partition aspect gave a die 2.39 times as wide as tall (section 7.2). The
outline now in force is given in the following table.

====================================  ====================================
Item                                  Value
====================================  ====================================
partition outline                     138.240 x 133.920 um
partition utilization at the outline  61.3% of the core (62% targeted)
spine (horizontal channel)            11.880 um
vertical channel between partitions   11.664 um
bank channels                         two of 40 um
gap from partitions to map banks      12 um
die                                   574.128 x 290.520 um
die area                              166,796 um2
die aspect                            1.976
====================================  ====================================
