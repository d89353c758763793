.. ==========================================================================
.. interface.rst : ports, registers and protocols of Piapiac-SDE
.. ==========================================================================

=====================================
Piapiac-SDE interfaces and registers
=====================================

This document gives every port, register and protocol of the two levels of
Piapiac-SDE, sde_top and sde_partition, fully enough to verify the block
from its ports. The architecture, pipeline and floorplan are in the
Piapiac-SDE specification.

1 Conventions
=============

Signals are active high unless the name ends in ``_n``. A "cycle" without
a clock name is a clk_core cycle. Every output of both levels is driven
from a flip-flop. Every input of both levels is captured in a flip-flop
before any logic, except clocks, resets, scan_en, test_mode and the inputs
in the table below. A synchronous reset or a load enable in front of the
capturing flip-flop counts as part of it.

The following inputs of sde_top reach logic before a flip-flop, because
their protocol requires an answer in the cycle in which they are seen. Each
is timed by its port budget, given here for the functional mode.

========================  ============================================  ==================
Input                     Logic before the first flip-flop              Budget
========================  ============================================  ==================
map_ready                 load enable of the map_data register (one     input 300 ps of
                          clock gate) and of map_valid, map_last and    clk_core
                          the read-out's control registers. A sender
                          must act on ready in the cycle in which it
                          is seen, and a skid buffer would move this
                          enable to its own output register, not
                          remove it.
ahb_hsel, ahb_hready,     transfer decode, write strobes and the        input 1.25 ns of
ahb_htrans, ahb_hwrite,   read-data multiplexer in front of             clk_fab
ahb_hsize, ahb_haddr      ahb_hrdata. With no wait states, read data
                          is selected in the address phase and
                          registered at its end.
ahb_hwdata                byte merge into the register written, and     input 1.25 ns of
                          the COMMIT and SNAP bits, in the data         clk_fab
                          phase
========================  ============================================  ==================

The following table gives the constants used below.

============================  =======  ==========================================
Name                          Value    Meaning
============================  =======  ==========================================
ROW_DEPTH                     16       events kept per row and camera (8 to 16)
LOCAL_ROWS                    62       rows per partition (60 owned, 2 border)
TIME_ROW                      63       local row code of a time-only entry
FIFO_DEPTH                    34       entries an event FIFO holds before it drops one
SLOT_CYCLES                   3        core cycles per event slot
SCRUB_EVERY                   16       the scrub owns at least one slot in 16
GRANT_TO_ACCEPT               2        cycles from acc_gnt to the acceptance
BANK_WAIT                     2        cycles a granted match may wait at its map bank
MATCH_LATENCY                 15       acceptance to match_valid at the partition
MAP_BOUND                     24       acceptance to the latest map write
CONFIG_HOLD                   20       cycles an old configuration set stays intact
AGE_LIMIT                     16384    dt at or above this scores 0
============================  =======  ==========================================

2 Top-level ports (sde_top)
===========================

2.1 Clocks and resets
---------------------

The following table lists the clock and reset pins.

=============  =====  ==========================================================
Port           Dir    Description
=============  =====  ==========================================================
clk_core       in     core clock, 1.44 GHz (694.4 ps)
rst_core_n     in     core reset, asserted asynchronously
clk_evl        in     left link clock, 360 MHz, forwarded with evl_data
rst_evl_n      in     left link reset, asserted asynchronously
clk_evr        in     right link clock, 360 MHz, forwarded with evr_data
rst_evr_n      in     right link reset, asserted asynchronously
clk_fab        in     AHB-Lite clock, 400 MHz
rst_fab_n      in     AHB-Lite bus reset (HRESETn), asserted and released
                      synchronously to clk_fab
=============  =====  ==========================================================

2.2 Event links
---------------

Each link carries one 32-bit word per link clock cycle in which valid is 1.
There is no back-pressure. Data is sampled on the rising edge of the link
clock. The link ports are given in the following table.

==============  =====  =========================================================
Port            Dir    Description
==============  =====  =========================================================
evl_valid       in     left word valid
evl_data[31:0]  in     left word
evr_valid       in     right word valid
evr_data[31:0]  in     right word
==============  =====  =========================================================

The word format is given in the following table.

=========  ================================  ================================
Bits       Change-detection event (kind 00)  Time-high word (kind 01)
=========  ================================  ================================
[31:30]    2'b00                             2'b01
[29]       polarity                          reserved, 0
[28:27]    edge orientation                  reserved, 0
[26:18]    column x, 0 to 319                reserved, 0
[17:10]    row y, 0 to 239                   reserved, 0
[9:0]      timestamp bits [9:0]              [5:0] timestamp bits [15:10],
                                             [9:6] reserved, 0
=========  ================================  ================================

Decoding rules, per link:

* A time-high word sets the link's timestamp bits [15:10] and marks the
  time as known. It is also sent to all four partitions as a time-only
  entry (section 3.3). Reserved bits are ignored.
* A change-detection event with x > 319 or y > 239 is dropped and counted
  in LINK_L_DROPPED or LINK_R_DROPPED. If it arrives while the time is not
  known, it is counted in LINK_L_DROPPED or LINK_R_DROPPED only. A word of
  kind 10 or 11 is dropped and counted in the same counter.
* A change-detection event that arrives while the time is not known is
  dropped and counted in LINK_L_NOTIME or LINK_R_NOTIME. The time is not
  known after the link's reset until the first time-high word.
* The event's timestamp is {time-high bits, word bits [9:0]}.
* The sensor must send a time-high word every time bits [15:10] change,
  so at least once every 1024 ticks. Two time-high words that change the
  time must be at least 512 link cycles apart, which lets the scrub visit
  every row while a stored slot is 24,576 to 32,767 ticks old.
  Timestamps of both links share one time base and compare modulo 2^16.

A link clock may run slower than nominal, and faster down to a period of
2,306 ps (3.32 clk_core periods at 694.4 ps). Below that period the scrub
is no longer sure to visit every stored slot within its window
(Piapiac-SDE specification, section 3.3).

A partition takes an entry every 3.2 clk_core cycles under a backlog, and
a map bank one match every two. The entries for one partition, from both
links together, must therefore arrive at no more than one every 3.2
clk_core cycles, and the owner events whose acceptance requests name one
bank (section 3.5) at no more than one every two. A burst above either
rate is absorbed only as far as the FIFOs hold it (FIFO_DEPTH entries
each), and the excess is dropped and counted in EVL_FULL and EVR_FULL. One
link at any period of the range above stays within both limits.

A bank cycle left idle is never made up, and a partition alone fills at
most two of every three cycles of a bank. At a bank's full rate every
owner event is therefore taken only where each of two partitions receives
the owner events of one link, with each link clock at exactly four
clk_core periods (2,777.8 ps at 1.44 GHz) or slower. This covers both
links at their nominal period with every match of both in one bank. A
link clock faster than nominal then exceeds the bank's rate. Other
traffic that names one bank at its full rate, for example one partition
that receives owner events of both links beside another partition, or
store-only copies beside the owner events, can leave one partition
without an entry while the other waits, and owner events are then lost.
Such traffic must stay below the bank's rate.

2.3 AHB-Lite subordinate
------------------------

The subordinate follows AMBA 3 AHB-Lite in clk_fab. It has no wait states
(ahb_hreadyout is always 1 outside reset) and always answers OKAY. Its
ports are given in the following table.

===================  =====  ====================================================
Port                 Dir    Description
===================  =====  ====================================================
ahb_hsel             in     subordinate select
ahb_haddr[11:0]      in     byte address
ahb_htrans[1:0]      in     transfer type (NONSEQ and SEQ start a transfer)
ahb_hwrite           in     write
ahb_hsize[2:0]       in     size: byte, halfword or word
ahb_hwdata[31:0]     in     write data, in the data phase
ahb_hready           in     previous transfer complete
ahb_hreadyout        out    1: transfer complete
ahb_hresp            out    always 0 (OKAY)
ahb_hrdata[31:0]     out    read data, in the data phase
===================  =====  ====================================================

A transfer is taken in the address phase when ahb_hsel, ahb_hready and
ahb_htrans[1] are 1. Byte and halfword writes update only the addressed
bytes (little endian). Reads return the whole word. A read of an unmapped
address returns 0, and a write to one is ignored. A read that directly
follows a write to the same register returns the written value. A
transfer is accepted in the first clk_fab cycle after rst_fab_n is
released.

2.4 Map stream
--------------

The map stream ports are given in the following table. They are in
clk_core.

=================  =====  =====================================================
Port               Dir    Description
=================  =====  =====================================================
map_valid          out    beat valid
map_ready          in     consumer accepts the beat
map_data[127:0]    out    16 pixels, pixel k in bits [8k+7:8k]
map_last           out    1 on the last beat of a frame
=================  =====  =====================================================

A beat is transferred in a cycle where map_valid and map_ready are both 1.
Once map_valid is 1, it stays 1 until the beat is transferred, and while
map_ready is 0, map_data and map_last hold. A
pixel is {age[1:0], disparity[5:0]}. Beats run in raster order, row 0 to
239, with 20 beats a row. Beat b of a row holds columns 16b to 16b+15.

2.5 Test
--------

The test ports are given in the following table.

===================  =====  ====================================================
Port                 Dir    Description
===================  =====  ====================================================
scan_clk             in     scan shift clock, 100 MHz
scan_en              in     1: scan shift
test_mode            in     1: every functional clock is scan_clk, every
                            reset synchronizer output is inactive
scan_in[19:0]        in     chain inputs (chains 4p to 4p+3 pass through
                            partition p, chains 16 to 19 are the top's own)
scan_out[19:0]       out    chain outputs, driven 0 until the chains are
                            stitched
===================  =====  ====================================================

In functional operation scan_en and test_mode are 0.

3 Partition ports (sde_partition)
=================================

All partition ports sit on one edge. The partition takes the raw reset
pins and synchronizes them itself.

3.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of the partition are given in the
following table.

=============  =====  ==========================================================
Port           Dir    Description
=============  =====  ==========================================================
clk_core       in     core clock
clk_evl        in     left link clock
clk_evr        in     right link clock
rst_core_n     in     raw core reset
rst_evl_n      in     raw left link reset
rst_evr_n      in     raw right link reset
scan_en        in     scan shift enable
test_mode      in     test mode
scan_in[3:0]   in     chain inputs
scan_out[3:0]  out    chain outputs, 0 until stitched
=============  =====  ==========================================================

3.2 Event inputs
----------------

There is one group per camera, in that camera's link clock. The payload is
shared by the four partitions, and valid, store_only and row are the
partition's own. The event inputs are given in the following table.

===================  =====  ===================================================
Port                 Dir    Description
===================  =====  ===================================================
evl_valid            in     left entry valid (clk_evl)
evl_store_only       in     store the event, do not match it
evl_row[5:0]         in     local row 0 to 61, or 63 for a time-only entry
evl_event[27:0]      in     {col[8:0], ts[15:0], polarity, orientation[1:0]}
evr_valid            in     right entry valid (clk_evr)
evr_store_only       in     as evl_store_only
evr_row[5:0]         in     as evl_row
evr_event[27:0]      in     as evl_event
===================  =====  ===================================================

3.3 Steering and entry kinds
----------------------------

For a decoded event at image row y and column x, the owner partition is
p = y / 60, and its local row is y - 60p + 1 (1 to 60). The event is also
sent as store-only:

* to partition p-1 as local row 61 when y = 60p and p > 0,
* to partition p+1 as local row 0 when y = 60p + 59 and p < 3.

A time-high word is sent to all four partitions as a time-only entry:
valid 1, store_only 0, row 63, and evl_event = {9'd0, ts, 3'd0} with
ts = {time-high bits, 10'd0}.

The kinds of entry are given in the following table.

=============  =========================================  =====================
Kind           Encoding                                   Action
=============  =========================================  =====================
owner          store_only 0, row 1 to 60                  insert and match
store-only     store_only 1, row 0 or 61                  insert only
time-only      row 63                                     advance the scrub's
                                                          time only
=============  =========================================  =====================

3.4 Configuration inputs
------------------------

Every configuration input is in clk_core and comes from a flip-flop of the
top. The partition registers them once at its boundary. The configuration
inputs are given in the following table.

======================  =====  ================================================
Port                    Dir    Description
======================  =====  ================================================
cfg_run                 in     1: the partition may accept entries
cfg_set                 in     configuration set in force (0 or 1)
cfg_time_shift0[3:0]    in     set 0: time shift
cfg_min_score0[13:0]    in     set 0: minimum best sum
cfg_ratio0[7:0]         in     set 0: ratio, Q4.4
cfg_time_shift1[3:0]    in     set 1: time shift
cfg_min_score1[13:0]    in     set 1: minimum best sum
cfg_ratio1[7:0]         in     set 1: ratio, Q4.4
======================  =====  ================================================

Each owner event is tagged with cfg_set (as registered at the boundary) at
its acceptance, and every later step of that event reads only the tagged
set. The top never changes a set that is not in force while an event
tagged with it can still read it (section 5.3).

3.5 Acceptance grant
--------------------

An owner event is accepted only with a grant from the top, so that no map
bank receives matches faster than it can write them. The grant ports are
given in the following table.

=================  =====  ======================================================
Port               Dir    Description
=================  =====  ======================================================
acc_req            out    1: an owner event can be accepted GRANT_TO_ACCEPT
                          cycles after a grant in the next cycle
acc_strips[9:0]    out    with acc_req = 1, bit s set for each map strip s
                          (columns 32s to 32s + 31) that the event's match
                          can write; 0 while acc_req is 0
acc_gnt            in     one-cycle grant pulse
=================  =====  ======================================================

Rules:

* acc_req is 1 in every cycle in which the head that the turn selects
  (section 4) holds an owner event, the partition runs (cfg_run is 1 and
  the row-store sweep has ended), and the next slot need not be a scrub
  slot. Each such cycle is a request for the head that the turn selects in
  that cycle, so a rise after a fall requests the head selected in the
  cycle of the rise. acc_req stays 1 across a grant when the next head
  that the turn selects is also an owner event. It is 0 from the cycle of
  the acceptance that leaves a scrub slot due (t + GRANT_TO_ACCEPT for a
  grant in cycle t) until the cycle in which that scrub slot starts, three
  cycles.
* acc_strips names one strip for a left event (its column x) and the
  strips of columns x to min(x + 63, 319) for a right event.
* The top asserts acc_gnt of partition p in cycle t only if acc_req of p
  was 1 in cycle t-1, only to one partition in a cycle, and never to p in
  cycle t-1 or t-2.
* A request's strips name banks k = (s + p) mod 10. In any n consecutive
  cycles the top asserts at most floor((n + 3)/2) grants whose requests
  name one bank. A request is held by its banks in a cycle in which a
  grant to it would break this bound for one of the banks that it names,
  which is when a match granted then would wait more than BANK_WAIT
  cycles behind the matches already granted into that bank.
* The top grants the requesting partitions in round-robin order, except
  that a partition granted in cycle t-3 goes first in cycle t. When the
  first request in round-robin order is held by its banks, no partition is
  granted in that cycle. After such a cycle, or after a grant out of turn,
  the next grant goes in round-robin order. A grant out of turn leaves the
  round-robin order where it is, and after a core reset the order starts
  at partition 0. A request that stays up waits at most 10 cycles. The
  order can move the cycle of a
  match, never its result, because the partitions write different map
  rows.
* A partition that sees acc_gnt = 1 in cycle t accepts an owner event in
  cycle t + GRANT_TO_ACCEPT exactly, from the FIFO whose head the granted
  request named, unless that FIFO was reset in between, in which case the
  slot stays empty.
* While a request can still be granted, the partition starts no other slot
  that would overlap the acceptance.
* Store-only and time-only entries and scrub slots need no grant.

3.6 Outputs
-----------

The outputs of the partition are given in the following table.

======================  =====  ================================================
Port                    Dir    Description
======================  =====  ================================================
match_valid             out    one-cycle match pulse (clk_core)
match_row[5:0]          out    local row, 1 to 60
match_col[8:0]          out    map column, 0 to 319
match_disparity[5:0]    out    disparity, 0 to 63
stat_busy               out    1 while either event FIFO holds an entry
                               (clk_core)
stat_evl_full           out    pulse: left entry dropped, FIFO full (clk_evl)
stat_evl_reset          out    pulse: left entry dropped, FIFO in reset
                               (clk_evl)
stat_evr_full           out    as stat_evl_full (clk_evr)
stat_evr_reset          out    as stat_evl_reset (clk_evr)
======================  =====  ================================================

match_valid rises exactly MATCH_LATENCY cycles after the owner event's
acceptance. A match whose map column is above 319 is not sent.

An event FIFO holds FIFO_DEPTH entries, the 32 words of its register-file
macro and the head and next registers. The read side moves the two oldest
entries out of the macro into those registers as soon as they are free,
also while cfg_run is 0, and the write side counts only the words still in
the macro. An entry that arrives while the FIFO holds FIFO_DEPTH entries is
dropped and counted in stat_evl_full or stat_evr_full. The write side sees
the read pointer through a two-flop synchronizer, up to three link cycles
late, so while the arbiter takes entries a drop can also occur with fewer
than FIFO_DEPTH entries held.

4 Matching rules
================

A partition keeps, for each camera and local row, the ROW_DEPTH latest
events. An insert replaces the slot after the one last written (round
robin per row and camera). Every slot starts invalid after a core reset.

For an owner event E of camera c at local row r, the candidates are the
valid stored events of the other camera in rows r-1, r and r+1, as they are
after every entry accepted before E has been inserted. E is inserted into
its own camera's row r after the match reads; E is never its own candidate.

The order of acceptance between the two cameras is set in each partition by
a round-robin arbiter between the heads of its two event FIFOs, as follows:

* After a core reset the turn is with the left FIFO, so when both heads
  hold an entry the left one is taken first.
* Every entry taken, of any kind, passes the turn to the other FIFO. A scrub
  slot leaves the turn as it is. When only one FIFO holds an entry, its head
  is taken whatever the turn.
* An owner entry waits for a grant. acc_req is raised for the head that the
  turn selects, and the acceptance takes the head of the FIFO for which the
  granted request was raised. No other slot starts while a request can still
  be granted, so an owner head that has the turn also holds back the other
  FIFO.
* A slot of any kind starts at most once every SLOT_CYCLES cycles. With
  entries in both FIFOs and every grant given as soon as the rules of
  section 3.5 allow, a slot starts every SLOT_CYCLES cycles, and the
  entries are taken from the two FIFOs alternately.
* At most SCRUB_EVERY - 1 owner and store-only slots follow each other. The
  next slot is then a scrub slot or a time-only entry, which also serves the
  scrub.

For a left event at column xe and a right candidate at xc, d = xe - xc.
For a right event, d = xc - xe. A candidate counts when 0 <= d <= 63 and
the polarities are equal. Its score is formed as follows.

* dt is the magnitude of ts_E - ts_C, with the difference taken as a
  signed 16-bit value (so dt is 0 to 32768).
* The score is 0 if dt >= AGE_LIMIT, else 255 - min(255, dt >> time_shift).
* It is halved (shift right by one) if the orientations differ.
* It is halved again if the candidate's row is r-1 or r+1.

Bin b is the sum of the scores of the candidates with d = b (13 bits at ROW_DEPTH 16).
The best bin b1 has the largest sum S1, lowest index on ties. S2 is the
largest sum among bins outside b1-1 to b1+1 (0 if there is none). The match
is kept when S1 > 0, S1 >= min_score and 16 * S1 > ratio * S2, with the
event's tagged set. The disparity is b1. The map column is xe for a left
event and xe + b1 for a right event, and the match is dropped if the
column is above 319.

The background scrub clears every stored slot whose timestamp is 24,576
to 32,767 ticks older than the partition's newest time (the timestamp of
the latest accepted entry of any kind), and owns at least one slot in
every SCRUB_EVERY slots. Each scrub slot visits one local row, rows 0 to 61
in turn, and clears the slots of both cameras that are in that range,
taken modulo 2^16, at the visit. Because of the scoring limit at AGE_LIMIT,
the scrub has no visible effect on matches as long as no owner event is
more than 8,192 ticks older than its partition's newest time.

When an owner event is more than 8,192 ticks older than the newest time, a
slot in the clearing range can be less than AGE_LIMIT from the event. Its
score then depends on whether the scrub has visited its row since the slot
entered the range, which the ports do not show. Each such candidate may
therefore count or not count, and the match may come out either way. A
cleared slot changes no later insert, because the write pointer does not
look at the valid bit. A slot that the scrub does not visit while it is in
the clearing range stays valid, and once the 16-bit difference has wrapped
it scores again for events 49,153 to 65,535 ticks after it. Under the
time-high rule of section 2.2 the scrub visits every slot while the slot is
in the range.

At a partition border, the owner and the border copy of one event can be
processed in a different order in the two partitions, so a pair of events
across a border can match in neither. This is a limit of the partitioning.

5 Top-level behaviour
=====================

5.1 Map and update rule
-----------------------

The map holds 320 x 240 pixels {age[1:0], disparity[5:0]}. A match at
image row y = 60p + match_row - 1 and column x writes {0, disparity} when
the stored age is 3 or the stored and new disparities differ by at most 1.
Otherwise it leaves the pixel unchanged. A match that cannot be written by
cycle MAP_BOUND after its acceptance is dropped and counted in
MAP_DROPPED. After a core reset every pixel is {3, 0}.

Matches to one map word are applied in the order of their acceptance, each
to the result of the one before. A match and a read-out read of one word in
the same cycle are served match first, so the read returns the updated
word.

5.2 Read-out and aging
----------------------

While CTRL.STREAM_EN is 1, the read-out streams frame after frame. Clearing
STREAM_EN stops the stream at the end of the current frame. The read-out
looks at STREAM_EN, as transferred to clk_core, only when a frame ends, so
the stream stops only if STREAM_EN is 0 when the frame ends. A core reset
restarts it at row 0 without map_last. When CTRL.AGE_PERIOD = N is not 0, a
frame is an aging frame when at least N - 1 frames have started since the
last aging frame, or since the core reset, with N as set at the start of
the frame. With N unchanged these are frames N-1, 2N-1, ... counted from 0
after a core reset. In an aging frame each word is streamed as read and then
written back with every age incremented, saturating at 3. A match to a word
between its aging read and write-back is kept and its age is not
incremented.

Matches take a bank's accesses before the read-out does. While owner
events whose requests name one bank arrive at the bank's full rate
(section 2.2), that bank has no access free, so the stream waits at its
next word of that bank for as long as such a burst lasts. No word is
lost, and the stream goes on when the burst ends.

5.3 Configuration transfer
--------------------------

Software writes MATCH_CFG and MIN_SCORE, then writes COMMIT. The values are
captured in clk_fab and loaded into the set not in force. cfg_set then
switches. STATUS.CFG_BUSY stays 1 until the core side acknowledges, which
it does CONFIG_HOLD cycles after the switch, so a later transfer cannot
overwrite a set that in-flight events still read. A COMMIT while
CFG_BUSY is 1 is ignored.

After a core reset, or a fab reset, ends, the core side requests a
transfer of the current register values. A fab reset does not stop
matching: the set in force stays in use until that transfer switches.

cfg_run becomes 1 once, after a core reset, when the map sweep (256 cycles)
has ended and the first transfer has loaded, and stays 1 until the next
core reset. A partition also waits for its own 64-word row-store sweep.

6 Registers
===========

The registers are 32 bits wide at word addresses, in clk_fab. Reset values
apply after rst_fab_n. The registers and their fields are given in the
following table.

=============  =========  ====  ======  ==========  ===========  ==================================
Address        Register   Type  Bits    Field       Reset        Description
=============  =========  ====  ======  ==========  ===========  ==================================
0x000          ID         RO    [31:0]  ID          0x5DE0_0001  block identifier
0x004          CTRL       RW    [0]     STREAM_EN   1            1: the read-out streams frames
0x004          CTRL       RW    [15:8]  AGE_PERIOD  1            aging frame every N frames, 0: no
                                                                 aging (section 5.2)
0x008          MATCH_CFG  RW    [3:0]   TIME_SHIFT  6            time shift of the score
0x008          MATCH_CFG  RW    [15:8]  RATIO       0x18         ratio, Q4.4
0x00C          MIN_SCORE  RW    [13:0]  MIN_SCORE   128          minimum best sum
0x010          COMMIT     WO    [0]     COMMIT                   write 1 to start a configuration
                                                                 transfer
0x014          STATUS     RO    [0]     CFG_BUSY                 1 until the core side
                                                                 acknowledges a transfer
0x014          STATUS     RO    [1]     RUN                      cfg_run, through a synchronizer
0x014          STATUS     RO    [2]     SNAP_BUSY                1 until every domain has copied
                                                                 its counters
0x014          STATUS     RO    [3]     SET                      cfg_set, through a synchronizer
0x018          SNAP       WO    [0]     SNAP                     write 1 to snapshot every counter
0x100 - 0x19C  counters   RO    [31:0]                           partition p at 0x100 + 0x20 p,
                                                                 then link and map (table below)
=============  =========  ====  ======  ==========  ===========  ==================================

Unused bits read 0, and COMMIT and SNAP read 0. CFG_BUSY and SNAP_BUSY
read 1 from the transfer that directly follows the write of COMMIT or SNAP.

The counters are 32 bits, wrap, and are cleared by the reset of the domain
that counts them. They are read from a snapshot. A write to SNAP copies
every counter in its own clock, and SNAP_BUSY is 1 until every domain has
done so. A domain in reset finishes its copy after its reset ends. A write
to SNAP while SNAP_BUSY is 1 is ignored. A counter read while SNAP_BUSY
is 1 returns an undefined value, because each counter's copy is loaded in
its own clock while the bus may read it. A pulse in the cycle in which its
domain makes the copy can fall on either side of the snapshot (the order
is free). The counters are given in the following table.

========================  =========  ===========================================
Address                   Domain     Counts
========================  =========  ===========================================
0x100 + 0x20 p            clk_core   ACCEPTED: owner events accepted (grants)
0x104 + 0x20 p            clk_core   BUSY: cycles with stat_busy = 1
0x108 + 0x20 p            clk_core   MATCHES: match_valid pulses
0x10C + 0x20 p            clk_evl    EVL_FULL: stat_evl_full pulses
0x110 + 0x20 p            clk_evl    EVL_RESET: stat_evl_reset pulses
0x114 + 0x20 p            clk_evr    EVR_FULL: stat_evr_full pulses
0x118 + 0x20 p            clk_evr    EVR_RESET: stat_evr_reset pulses
0x180                     clk_evl    LINK_L_DROPPED
0x184                     clk_evl    LINK_L_NOTIME
0x188                     clk_evr    LINK_R_DROPPED
0x18C                     clk_evr    LINK_R_NOTIME
0x190                     clk_core   MAP_WRITTEN: matches written
0x194                     clk_core   MAP_REJECTED: matches refused by the rule
0x198                     clk_core   MAP_DROPPED: matches dropped at MAP_BOUND
0x19C                     clk_core   FRAMES: frames streamed (map_last beats)
========================  =========  ===========================================

7 Resets
========

Each reset clears its own domain. rst_core_n, rst_evl_n and rst_evr_n are
released through a synchronizer in each level. Where a reset enters
another domain, both its assertion and its release pass a two-flop
synchronizer of that domain. The minimum length and the effect of each
reset are given in the following table. The lengths are derived in
Piapiac-SDE specification, section 6.3.

=============  ==============  =============================================
Reset          Minimum length  Effect
=============  ==============  =============================================
rst_core_n     50 ns           core logic of both levels, both sides of all
                               eight event FIFOs and the configuration
                               synchronizer, followed after the release by
                               the sweeps and a reload
rst_evl_n      50 ns           left decoder and steering, both sides of the
                               four left FIFOs
rst_evr_n      50 ns           as rst_evl_n, right
rst_fab_n      16 clk_fab      registers, snapshot and the configuration
                               synchronizer, followed after the release by
                               a reload
=============  ==============  =============================================

Every clock runs during a reset. An event FIFO treats itself as empty, on
both sides, while either side is in reset, and neither pointer is cleared
until the other side is known to be in reset. Entries written before the
write side is held in reset are lost uncounted.

The write side of an event FIFO is held in reset by its link reset and by
rst_core_n, each through a two-flop synchronizer in its link clock, and the
partition's input register of that link is cleared by the link reset only.
The write side's timing at the partition's event inputs is given in the
following table. Edges are rising edges of the link clock, numbered from the
first edge after the reset pin changes. A change that falls within the
setup window of a synchronizer's first flop passes one edge later than the
table gives.

===========  ====================  ===========  ==========================  ================================
Reset        Write side held from  Released on  First entry written         Entries while held
===========  ====================  ===========  ==========================  ================================
rst_core_n   edge 2 after the      edge 2       sampled by the input        dropped and counted in
             fall                  after the    register on edge 2,         stat_*_reset
                                   rise         written on edge 3
rst_evl_n,   the fall, at once     edge 2       sampled by the input        ignored, because the input
rst_evr_n                          after the    register on edge 3,         register is held clear. An
                                   rise         written on edge 4           entry held in it at the fall is
                                                                            dropped and counted.
===========  ====================  ===========  ==========================  ================================

Ports accept transfers as follows:

* AHB-Lite in the first clk_fab cycle after rst_fab_n is released,
* a link word in the first link cycle after the link's synchronizer
  releases (2 link cycles after rst_*_n rises), subject to the time-high
  rule,
* an entry at a partition's event inputs as the table above gives,
* the map stream once cfg_run is 1.
