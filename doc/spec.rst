Primula-MSU specification
=========================

Primula-MSU samples flows and mirrors the first bytes of sampled packets for the DPU's virtual
switch. It sits behind the match-action pipeline, takes one descriptor per cycle and answers each
one with a 40-bit verdict exactly 12 cycles later. Flow state lives in ``NUM_BANKS`` banks of two
256x64 SRAMs (eight as built). A sampling rule per flow decides which packets are copied, the copies are fetched
from the packet buffer into a 16 KB copy buffer, and a scheduler sends them to four rate-limited
mirror sessions. Idle bank cycles age flows out, and flow records leave on an export stream. The
block is one flat level in ASAP7 at 1.35 GHz. As built with eight banks it has 128,143 cells
after synthesis, 154,907 after routing and 32 macros (run 24).

What is seen at the ports (formats, registers, outcomes) is in the Primula-MSU interface
specification. This document explains how the block produces it, and derives the floorplan,
the bus plan and the budgets. ``NUM_BANKS`` may be 8 or 16. The block is built with 8, the value
that the first full synthesis chose (see `Floorplan`_), and the derivative ``primula16`` with 16
(see `The 16-bank derivative`_). The floorplan gives the block as built,
and the bus plan and the power budget also keep the plan's figures for 16 banks.

Constants
---------

The constants below are shared by the units and by the testbench.

===================  =====  ==========================================================
Name                 Value  Meaning
===================  =====  ==========================================================
VERDICT_LATENCY      12     acceptance edge to the edge that samples the verdict
BANK_LATENCY         4      bank input register to bank result register
WB_ENTRIES           6      write-buffer entries that dispatch accounts for
WB_ENTER_DELAY       3      cycles from B0 to the write entering the buffer
READ_CREDITS         2      flow and register reads in flight, each with room reserved
record slot          4      entries per bank (READ_CREDITS + 2)
UNITS                128    copy units of 128 bytes (two beats)
request queue        8      read requests waiting for pb_req_ready
skid buffer          4      descriptors held at the centre while dispatch holds
reset length         4      cycles of ``rst_n`` low, at least
===================  =====  ==========================================================

Units and their pipeline
------------------------

A descriptor enters at the west edge, is hashed at the centre, goes out to its bank on a
fixed-latency broadcast tree and comes back on a return tree of the same depth. The verdict fields
that the bank does not compute (tag, flow index, copy length, address) travel on a central delay
line of the same length, so the merge only joins the two.

================  ===============================================================================
Unit              Work
================  ===============================================================================
desc_ingress      intake register at the west edge, ``desc_ready``, read credits, split of
                  configuration packets
key_hash          CRC-32, bank, row and key tag, vport map and rule lookup, four-entry skid buffer
                  and the head register that dispatch issues from
config_regs       registers and counters, time base, register writes and read responses
dispatch          write-buffer count per bank and hold, central LFSR and start count, issue
                  register, one station per quadrant, delay line
flow_bank         read-modify-write of the flow state, write buffer, forwarding, sampling,
                  aging scanner, init sweep, record slot, own clock gate
verdict_merge     one return station per quadrant, merge, copy start, verdict station and
                  output register
copy_alloc        free list, per-session held counts and reserves, request queue
copy_fill         read-data intake, open-unit table by ``pb_rd_tid``, copy-buffer writes
copy_buffer       16 fakeregfile_128x64 in two groups of eight
copy_sched        ready lists, token buckets, round-robin, header and data beats, unit release
mirror_egress     output register and skid buffer at the north edge
record_export     round-robin arbiter, station and landing queue per quadrant, response queue,
                  output queue
================  ===============================================================================

Latency
^^^^^^^

A descriptor accepted at edge *n* is loaded into the register of row *k* at edge *n* + *k* - 1,
so the verdict output register loads at *n* + 11 and the match-action stage samples the verdict at
*n* + 12. The bound of the requirements is 14 cycles, and the reorder window of the match-action
stage is sized to it, so the two spare cycles are kept for stations that placement may ask for.

===  ===================================================  ==========================
Row  Register                                             Place
===  ===================================================  ==========================
1    intake                                               west edge
2    hash (CRC, vport map)                                centre
3    head register (rule read, hold decision)             centre
4    issue register (start count, write-buffer count)     centre
5    dispatch station                                     quadrant
6    bank input B0                                        bank fence
7    macro output B1                                      macro
8    read data B2                                         bank channel
9    result B3                                            bank fence
10   return station                                       quadrant
11   verdict station (after merge and copy start)         between centre and west edge
12   verdict output                                       west edge
===  ===================================================  ==========================

The same depth holds for every bank, so the latency does not depend on the bank. A descriptor
held for its bank's write buffer and every descriptor behind it are late by the held cycles and by
nothing else. Reads are not held (see `Records and read credits`_).

The flow-state bank
-------------------

A bank stores 256 flows of 128 bits as one logical 256 x 128 memory. ``u_ram_lo`` holds bits
[63:0] and ``u_ram_hi`` bits [127:64], and the two share address and enables. The table is
direct-mapped on the row, so a flow with another key tag replaces the stored one, which leaves as
a replacement record.

=====  ==========================================================================================
Stage  Work
=====  ==========================================================================================
B0     input register; compare of the row with B1, B2, B3 and the buffer; macro read, drain,
       aging read or init write; copy of a forwarded row from B3 or the buffer
B1     macro access (218 ps typical); copy of a forwarded row from B3
B2     read-data register; 2:1 mux with the B3 result; tag check, counters and their top bits,
       countdown, threshold compare; record slot push
B3     result register; write-buffer insert; result to the return tree
=====  ==========================================================================================

Write buffer and dispatch's count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The macros have one port, so every update takes a read and, later, a write. Reads have priority
and are never delayed. Writes wait in a buffer of WB_ENTRIES regular entries and drain, oldest
first, in B0 cycles without a read. A bank never stalls, so dispatch must never send a command
whose write would find the buffer full.

Dispatch keeps a count for every bank as if every command read the macro at B0 and put one write
into the buffer three cycles later, and as if no read were ever skipped and no write merged. The
count has two parts, the commands of the last WB_ENTER_DELAY cycles (a shift register) and the
entries *e* that entered and have not drained. *e* grows by one when a command leaves the shift
register and shrinks by one in a cycle without a command to the bank when *e* > 0. Dispatch holds
a command for bank *b* when

    *e* + (commands to *b* in flight) + 1 > WB_ENTRIES.

Both rules read *e* and the shift register as they stand at the start of the cycle. A command that
leaves the shift register in a cycle with *e* = 0 therefore drains nothing in that cycle, and the
hold is decided before the bit of a command that the issued one supersedes (below) is cleared.

The real buffer drains at least as often (skipped reads free the macro) and holds at most one
entry per row (writes merge), so it never holds more than *e*. For example, take commands to seven
rows of one bank in seven consecutive cycles. The seventh finds *e* = 3 and three in flight, so
3 + 3 + 1 > 6 and it is held. The held cycle has no command, so *e* drains once, and the seventh
command leaves one cycle late. A hold therefore needs at least seven commands to one bank, and
seven within ten cycles can be held, because idle cycles before the first write has entered do not
drain.

The depth of six sets how often random traffic is held. We ran dispatch's count alone on one
descriptor per cycle over 1,024 random flows and eight banks, for four million cycles. With four
entries it held once in about 600 cycles, which cost the workload 4 of its 3,072 cycles. With six
it holds once in about 28,000 cycles, and at sixteen banks far more rarely. The workload's highest
count is five, so it sees no hold, with one entry to spare.

A stream of one flow would still fill the count, because its commands skip their reads and the
count never drains. We therefore drop a write that is certain to be overwritten. When the command
directly behind a command at the bank (at B2 while the first is at B3) is an update or a flow clear
of the same row, it has taken the first result through the loop and will write it on, so the
first command's write is not put into the buffer. Dispatch applies the same rule to its count.
When it issues an update or clear to bank *b* whose row equals that of the command it issued to
*b* in the previous cycle, it clears that command's bit in the shift register. Both sides decide
from the same two commands, so the count stays exact and conservative, and a stream of one flow,
or of two flows that alternate on one row, runs at one update per cycle without a hold. Two flows
on different rows of one bank, sent alternately, are still held after six commands.

A write merges with the entry that already holds its row, also when that entry drains in the same
cycle. The drain then takes the old data to the macro, and the entry stays to drain again with the
new data. The real buffer keeps as many entries as if the drained entry had been freed and the
write had taken a new one, so dispatch's count is not affected. The drain decision comes late in
B0, from the row compares, and this rule keeps it off the 128-bit data enables of the buffer. The
bank's own work is the exception. An eviction whose row's entry drains in the same cycle lets that
entry go and takes the reserved entry, because dispatch's count has no place for own work.

Forwarding
^^^^^^^^^^

A command or aging read whose row matches B1, B2, B3 or a buffer entry skips its macro read and
takes the newest copy. The newest match wins, in the order B1, B2, B3, buffer, and every op in the
pipeline counts as a match whether or not it will write.

====================  ============================================================
Match at B0           Where the copy is taken
====================  ============================================================
B1                    B3 result at B2 (the one-cycle loop)
B2                    B3 result at B1, into the op's data register
B3 or buffer          at B0, into the op's data register
none                  macro read data, registered at B2
====================  ============================================================

Only the loop is read at B2. It holds the 2:1 forward mux, the 40-bit byte add and the counter
select behind it (see `Counter check`_), so it closes in one cycle beside the macros. Every other copy is taken while its source still exists, because a
buffer entry can drain, and an op that writes nothing leaves no entry (see `What the models
decided`_).

Own work
^^^^^^^^

The bank's own work is the init sweep after reset and the aging scanner. It uses the macro only in
a B0 cycle with no command, and the aging scanner only when the regular buffer is empty. Its write
goes to one more entry that is reserved for it, or merges into a regular entry of its row. Only one
own-work write is outstanding, from its read until it drains, and the reserved entry drains only
when the regular buffer is empty. Dispatch's count therefore never sees own work.

An aging read writes its row back in two cases: an eviction, which leaves the row invalid, and a
counter clear after an interim record, which leaves the row with packets and bytes at 0 (see
`Counter check`_). Both are the same kind of own-work write, decided at B2 and written at
B3, and the rules above apply to the counter clear unchanged. The read issues only with the regular
buffer and the reserved entry empty. At B2 the op needs the reserved entry free and no own-work
write of the op ahead still at B3, exactly as for an eviction, and without that the row is left
as it is and the scanner returns to it. At B3 the clear takes the reserved entry, or merges into the
regular entry of its row when an earlier command of that row still has one. An own-work write
followed by seven updates to other rows is thus covered by the reserved entry whichever of the two
writes it is, and an op that takes its copy from B3 or the buffer sees the cleared counters. An
update that sends an interim record is not own work. Its own write carries the new counts, so
neither the reserved entry nor dispatch's count is involved.

After reset every bank writes zeros to its 256 rows, one per cycle, and raises ``init_done``. The
intake keeps ``desc_ready`` low until every bank is done.

Sampling
^^^^^^^^

The rule modes, the countdown and the start count *R* = 1 + ((*u* x *N*) >> 16) are given in the
interface specification. Dispatch draws *u* from the central LFSR and sends *R* on the dispatch bus
(split over two cycles as two 16 x 8 products), and each bank steps its own LFSR once per traffic
update. A flow that keeps its row is sampled exactly every *N*-th packet, and a replaced flow starts
at a random point of its count. This matters because about 22% of 1,024 active flows share a row
(1 - (4095/4096)^1023).

Records and read credits
------------------------

A bank's record slot holds four records (READ_CREDITS + 2). A flow read response always enters it.
Any other record (replacement, aging or interim) enters only when more than READ_CREDITS entries
are free at the start of the cycle, that is when the slot holds at most one record. A replacement
record without room is dropped and counted, because an update can't wait. An update's interim
record without room is not sent, and the update counts as usual, so the flow's next update tries
again and nothing is lost (see `Counter check`_). An aging read starts only when the slot and the
regular buffer are empty, and its eviction or interim record is decided at B2 against the slot as
it then stands. With no room beyond READ_CREDITS the row is left as it is and the scanner returns
to it, so aging records are never dropped, and the scanner pauses while the export stream is
stopped.

The slot can't overflow. A read credit comes back only when its response has left on the rec port,
so the read responses in a bank's slot and those still on their way to it are never more than
READ_CREDITS. An op pushes at most one record, since an update that replaces its flow sends no
interim record. A record that is not a read enters with at most one record ahead of it, which leaves
the slot with at most two records, *r* of them reads, and at most READ_CREDITS - *r* reads can
follow. That makes at most four.

Room for read responses is reserved before the read is accepted, and the intake counts the
credits. A register read, or a flow read of a bank that is built (configuration opcodes 2 and 3),
takes a credit at its acceptance, and ``desc_ready`` is low while all READ_CREDITS credits are out.
A read therefore never waits after its acceptance, and dispatch holds only for a bank's write
buffer. ``record_export`` registers a credit's return when a type 3 or type 4 item leaves on the
rec port, and the intake registers it once more, so a response that leaves at edge *m* lets
``desc_ready`` rise for an acceptance at edge *m* + 3. A read of a bank that is not built takes no
credit, because it sends no response. Register read responses have a queue of READ_CREDITS entries
of their own in ``record_export``. Records leave
each quadrant through a round-robin arbiter and one bus with a station, into a landing queue at the
south-east corner. A record granted in cycle *t* lands at *t* + 2 and may leave the landing queue at
once, and the credit for its entry is back at the arbiter at *t* + 4. Each quadrant therefore has
four credits and a four-entry landing queue, so that its bus can carry a record in every cycle.
The landing queues and the response queue feed a two-item output queue that drives ``rec_tvalid``
and ``rec_tdata``. ``rec_tready`` arrives late in the cycle, so it moves only the output queue's
read pointer, count and valid flop, and an item enters the queue when it had room at the start of
the cycle. At 16 banks the workload makes about 0.12 replacement records per cycle, well within
one record per cycle.

Slot depth
^^^^^^^^^^

A record is pushed into the slot at the edge that ends B2. The quadrant arbiter sees it in the next
cycle and grants it in that cycle when the quadrant has a landing credit and the round robin reaches
the bank, and the record leaves the slot at the end of that cycle. The admission of the next record
at B2 is decided from the slot's count at the start of the same cycle, which still holds the leaving
record, because the grant comes back from the quadrant too late to enter the B2 decision. A bank
that pushes one record per cycle therefore needs an entry for the record that leaves, an entry for
the record that enters and READ_CREDITS entries kept for reads, or READ_CREDITS + 2 = 4 entries.
With three entries such a bank loses every second record while ``rec_tready`` is high.

One record per cycle is the most a bank can make, because one op passes B2 per cycle, and dispatch
lets a bank reach it without a hold. Two flows that alternate on one row replace each other with
every packet, and each update supersedes the write of the update before it, so dispatch's count
never grows (see `Write buffer and dispatch's count`_). Commands to distinct rows are held at the
seventh in a row and then run at one in two cycles at most.

For example, take flows A and B on row 5 of bank 2, sent alternately at one per cycle with
``rec_tready`` high and no other records in the block. In cycle *t* the update of B is at B2 and
replaces A. The quadrant has all four credits, and a credit is back four cycles after its grant, so
it grants its bank in every cycle.

=========  =============  ======  ===============================  ===============================
Cycle      At B2          Record  3 entries (slot, record)         4 entries (slot, record)
=========  =============  ======  ===============================  ===============================
*t*        B replaces A   1 (A)   0, enters                        0, enters
*t* + 1    A replaces B   2 (B)   1 (record 1 leaves), dropped     1 (record 1 leaves), enters
*t* + 2    B replaces A   3 (A)   0, enters                        1 (record 2 leaves), enters
*t* + 3    A replaces B   4 (B)   1 (record 3 leaves), dropped     1 (record 3 leaves), enters
=========  =============  ======  ===============================  ===============================

With four entries the slot holds one record at the start of every cycle and nothing is lost. The
bank model checks this with a stream that takes an item in every cycle (see `What the models
decided`_). The depth is also a power of two, so the slot's 2-bit pointers wrap by themselves and
no read of the slot can index past its end.

The drain keeps up with one record per cycle while ``rec_tready`` is high and nothing else asks for
the same cycle of the quadrant bus or of the export stream: a record of another bank of the
quadrant, a record from another quadrant's landing queue, or a register read response, which goes
out first. These are the cases in which the export stream is over-subscribed. A lost cycle in a
stream of one record per cycle lifts the slot to two records, and the next replacement record is
dropped and counted.

With ``rec_tready`` held low, a bank's records fill the two-item output queue, the four entries of
its quadrant's landing queue and two entries of its slot. Starting from an empty export path with no
reads, the first eight records of one bank are kept, and every later replacement record is dropped
and counted in ``RECORD_DROPS`` until the stream moves again.

Copy path
---------

A sampled traffic descriptor with a length above 0 starts a copy at the merge stage when a unit
and a request-queue slot are free under the reserve rule. Otherwise the verdict says copied 0 and
COPY_DROPS counts it. Descriptors never wait for the copy path.

The reserve rule keeps one rate-limited session from taking every unit. Session *s* holds
*h*\ :sub:`s` units and has reserve *r*\ :sub:`s` (``SESSION[s].reserve``, 8 after reset). A copy
for *s* gets a unit when *h*\ :sub:`s` < *r*\ :sub:`s` and any unit is free, or when the free
units exceed the sum over all sessions of max(0, *r*\ :sub:`t` - *h*\ :sub:`t`). The free units
then always cover every session's unused reserve, provided the reserves add up to no more than 128.
A reserve written while units are held takes effect for later copies only.

The request leaves on pb_req with its unit. Every beat names its unit on ``pb_rd_tid``, beat *k* of
unit *u* is written to row *u* of group *k* of the copy buffer, and the unit is complete at its
tlast beat. A beat for a unit that is not waiting, or a unit's third beat, is discarded and counted
in STALE_BEATS. A complete unit joins its session's ready list, a linked list over the units in
completion order. The scheduler serves the sessions round-robin, passing over a session without a
complete unit or a token, sends a header beat and one or two data beats, and frees the unit after
its last beat.

Configuration
-------------

Configuration packets are descriptors with vport 8'hFF and pass through the same pipeline, in
order. Each table is read where its own writes land (the vport map at the hash register, the rules
at the head register), so a descriptor sees every earlier write and none after, even while it
waits. Flow reads and clears travel to the bank as commands and obey the same forwarding, so a
flow read sees every earlier update of its row.

Aging and the time base
-----------------------

Aging compares a flow's last-seen time with ``TIME_BASE``. Each accepted traffic descriptor loads
the time base with its timestamp, and between descriptors it advances once every ``TICK_CYCLES``
cycles, so aging goes on when traffic stops. The time base and the timeout reach the banks through
a station and may be up to 8 cycles late. The timeout is limited to less than 2^21 ticks, half the
22-bit range, so a flow idle for longer than the timeout is evicted well before its age can wrap. An
idle bank scans its 256 rows in about 260 cycles.

Counter check
^^^^^^^^^^^^^

The packet counter has 28 bits and wraps after 2^28 updates, 0.2 s for one flow at one packet per
cycle. The byte counter has 40 bits and wraps after 2^40 bytes, about 110 s of a flow at 80 Gb/s.
A long-lived flow would then leave a record with wrong counts. The bank therefore checks the top
bits, bit 27 of packets and bit 39 of bytes, in two places, in every update that keeps its flow and
in every aging read. When a top bit is set, an interim record (type 5) leaves with the state as
read and the counts start again, while the flow keeps its row and its place in the 1-in-*N* count.

An update that hits (same key tag, no replacement) and finds a top bit set in the state it reads at
B2 sends the interim record with that state, which is the flow before this packet. It writes the
row as any hit does, except that packets is 1 and bytes is the packet's length, the counts that a
new flow starts with. The record enters the slot under the replacement record's rule (more than
READ_CREDITS entries free). Without room the update counts as usual and the top bit stays set, so
the flow's next update tries again. Nothing is dropped, and ``RECORD_DROPS`` does not count a
deferred interim record. An update that misses sends only its replacement record, which carries the
old flow's whole counts whatever its top bits. The update's own write carries the new counts, so
its interim record needs no write of its own and the write buffer rules are unchanged.

When ``AGING_TIMEOUT`` is not 0, an aging read that finds a top bit set in a valid flow that it does
not evict sends an interim record with the row as read, and writes the row back with packets and
bytes at 0. Valid, key tag, rule, countdown and last-seen time stay as they were. The write is own
work (see `Own work`_). When the flow is due for eviction as well, it leaves one aging record
(type 1) with its whole counts and no interim record. The scanner's check finds a flow that has
gone idle with a top bit set, and the update's check covers a flow whose bank is too busy to be
scanned.

The update's check sits on the B2 loop, which closes in one cycle (see `Forwarding`_). The counters
already pass a 2:1 mux after the adder, which takes the sum on a hit and the packet's own counts on
a miss. The check only widens that mux's select, which now takes the packet's own counts on a miss
or on a hit with a top bit set and room in the slot. The top bits come straight from the read state
(the read-data register or the forward mux) and the slot's count is a register, so the select is
ready well before the 40-bit sum and the path through the adder keeps its depth.

Every packet is counted in exactly one record. An update's interim record holds every packet before
that update, and the update's own packet starts the new counts. The scanner's interim record holds
every update that passed B2 before the aging op, and every later update takes its copy from B3 or
the buffer, with the counters at 0. A flow's totals are therefore the sum of its interim records
and its final record (aging or replacement). A flow read returns the counts since the last interim
record ahead of it, and a flow clear discards them. The bank model checks this with each flow's
counters reduced to one top bit.

Only one interim record leaves each time a top bit is set, because the op that sends it also starts
the counts again and every later op of the row takes that result through forwarding. When the
scanner reaches a row in the cycle before an update of the same row, the aging op makes no check
(see `Scan rate and the wrap window`_) and the update makes it instead. An aging read that follows
an update's interim record takes the new counts from B3 or the buffer and finds the top bits clear.

For example, take a flow of 100-byte packets in a bank with aging on. Its bytes stay far below
their top bit and follow the packets, so the table shows packets only. The flow has received
2^27 - 1 packets when the example starts.

======  =============================  ===============  ===================  =================
Step    Op at B2                       Packets read     Record               Packets written
======  =============================  ===============  ===================  =================
1       update                         2^27 - 1         none                 2^27
2       aging read                     2^27             interim, 2^27        0
3       2^27 updates, one per cycle    0 to 2^27 - 1    none                 1 to 2^27
4       update, no room in the slot    2^27             none (deferred)      2^27 + 1
5       update                         2^27 + 1         interim, 2^27 + 1    1
6       nine updates                   1 to 9           none                 2 to 10
7       aging read, flow due           10               aging, 10            row invalid
======  =============================  ===============  ===================  =================

The flow receives 2^28 + 11 packets, and its records add up to 2^27 + (2^27 + 1) + 10, the same
number. The packet of step 5 is in the aging record and not in the interim record that step 5
sends. In steps 3 to 6 the bank has a command in every cycle and the scanner gets no cycle, so only
the update's check keeps the counter from wrapping.

Scan rate and the wrap window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scanner reads one row in every cycle in which B0 has no command, the regular buffer, the
reserved entry and the record slot are empty, and the op at B1 is not on the scan row. A pass is
256 such cycles, about 260 cycles in an idle bank. A row whose aging op is directly followed by a
command of the same row is not checked in that pass (the command takes the row through the loop,
so the op writes nothing) and waits for the next one. A bank with a command in every cycle, or one
in every second cycle on distinct rows, gets no scan cycles, and neither does a bank whose slot
holds records. The wrap bound does not rest on the scan, because every update of a flow makes the
check itself.

From the update that sets a top bit to a wrap, the flow needs at least 2^27 more updates for the
packet counter. For the byte counter it needs at least 2^39 - 16,382 bytes (the setting update may
have passed 2^39 by up to 16,382), at no more than 16,383 bytes per packet, which is at least
33,556,480 updates. Each of these updates sends the interim record unless its bank's slot has no
room as it passes B2. A counter can therefore wrap only if the flow receives at least 33,556,480
more packets (2^27 for the packet counter) while its bank's slot never has room, which means that
the export stream was stopped or over-subscribed for that long. At one packet per cycle that is at
least 24.8 ms. Such a wrap is not reported.

The directed tests of the counter check do not send 2^27 packets. After the init sweep the
testbench writes a flow's row straight into the arrays of the two macro models (``u_ram_lo`` and
``u_ram_hi`` of the bank), with packets or bytes at or just below their top bit, while the bank
holds no op, buffer entry or record for that row. The reference model gets the same row. One test
turns aging on with a timeout longer than the test and leaves the flow idle until the scanner sends
its interim record. Another keeps aging off and sends packets of the flow, first with
``rec_tready`` held low after eight replacement records from other rows of the bank have filled the
export path, so that the update's record is deferred, and then with the stream moving. Both check
every record, the totals and ``RECORD_DROPS`` against the reference model. No configuration opcode
writes a row.

Clock, reset and test
---------------------

There is one clock, ``clk``, and so one clock domain. There is no reset of one domain alone and no
transfer between clocks. The tree is built from the pin at the south centre. Each bank has a clock
gate (``u_clock_gate``), and so does each 512-bit register group of the copy path. The macro clock
pins are balanced with the register tree, and both clocks of each copy-buffer macro are ``clk``.
Port budgets count from the mean clock arrival at the registers, so every register on a port path
stays within 5% of the period of that mean. The tree is built with each bank's gate at the edge of
its fence that faces the middle band, where the tree arrives. The clock-tree stage then feeds a gate
whose group's mean arrival lies more than 10 ps from the ungated registers' mean at SS from another
point of the tree, or sizes the buffer the gate drives, and moves a port register that lies more
than 20 ps from the mean onto a leaf nearer the mean behind the same gate, at most three to a leaf.
Both work on estimated wires, and routing moved the bank groups 7 to 13 ps later than the estimate,
so after the detailed route the tree is evened out once more on extracted wires and rerouted. In
run 24 every gated group then lay within 5.7 ps of the ungated registers' mean at SS.

A bank's gate is open during reset and the init sweep, while aging is on, and while the bank holds
an operation in B0 to B3, a write-buffer entry (the reserved one included) or a record in its slot.
The intake gate of the copy fill is open while any unit waits for data and in the cycle after a
request leaves on ``pb_req``. The output and skid gates of the mirror egress open only for a beat
or skid data to load. Every gate enable comes from registers, so no input port meets a gate's
early clock. The gates only save power, so a gate left open changes nothing at the ports.

``rst_n`` is registered at the pin and spread through two more stages, one copy per region (west,
centre, each bank, copy path). From the cycle after the pin register sees ``rst_n`` low,
``desc_ready``, ``verdict_valid``, ``pb_req_valid``, ``pb_rd_tready``, ``mir_tvalid`` and
``rec_tvalid`` are forced low from that register, so no port completes a transfer while the logic
behind it is in reset. The minimum length of 4 cycles covers the pin register, the two stages and
one cycle of reset at the last stage. Only control state is reset.

Reset discards everything in flight. Verdicts owed for accepted descriptors are lost, open copy
units are closed, and the export and mirror queues are emptied. Flow rows are not cleared by reset
but by the sweep after it, which takes about 270 cycles with ``desc_ready`` low. Because a read-data
beat names only its unit, the packet buffer must be reset with ``rst_n`` (as must the match-action
stage, the egress scheduler and the host DMA), so that no read from before the reset is answered
after the sweep, when the same unit numbers are used again. Beats that arrive during the sweep are
discarded and counted.

Every flop is scanned (SDFHx1) in 16 balanced chains stitched by location that end at the south
edge. Clock gates take ``scan_en`` as their test enable, and ``scan_en`` is buffered as a tree. In
scan shift the clock runs at 10 ns. The functional constraints hold ``scan_en`` at 0, and the shift
constraints leave it free, so its tree is timed against the 10 ns clock there.

Floorplan
---------

The outline is a 2:1 rectangle (width *W* = 2 *H*), long edges north and south, at 58% starting
utilization. Utilization counts the cell area of the scan-inserted netlist plus the macro area over
the whole core, before taps. The outline was frozen at RTL freeze from the netlist of the frozen
RTL (see `RTL freeze`_). The table gives the block as built with eight banks, in run 24.

==========================  =========================================  ========================
Item                        Derivation                                 Run 24
==========================  =========================================  ========================
banks *B*                   ``NUM_BANKS``, from the first synthesis    8
cells after synthesis       synthesis at SS                            128,143
registers                   every one a scan flop                      34,793
cells after routing         with hold buffers, without taps and fill   154,907
macros                      *B* x 2 fakeram_256x64, 16 register files  32
flow-state macros           *B* x 2 x 16.72 x 42.0 um                  11,236 um2
copy-buffer macros          16 x 8.36 x 33.6 um                        4,494 um2
standard cells              scan flops counted                         21,688 um2
core *W* x *H*              frozen at RTL freeze                       356.40 x 177.12 um
utilization                 (macros + cells) / core area               59.28%
bank tile                   2 x 16.72 um + 9 um channel                42.44 um
bank row                    *B* / 2 tiles, the fourth past the         199.0 um
                            keep-out
copy buffer                 2 columns of 4 facing pairs                46.0 x 134.4 um
middle band                 *H* - 2 x 42 um                            93.1 um
keep-out                    lower left at (0.35 *W*, 0.45 *H*)         (125.50, 80.68) um
==========================  =========================================  ========================

The plan counted on about 85,000 cells at sixteen banks, from 3,200 cells a bank. The first full
synthesis (run 01, "Bank count from the first synthesis") set ``NUM_BANKS`` to the value in 8 to
16 whose cell count came nearest that plan: 106,238 cells at eight banks against 166,396 at
sixteen. A bank costs about 7,250 cells, and the copy path about 27,500 against the 6,000 planned.
Sixteen banks would have reached the 170,000-cell ceiling after the flow before any hold buffer,
well above what one sign-off run can hold in one level. The block is therefore built with eight
banks and 32 macros, and the synthesis count alone set the bank count (DR-12). Flow capacity
halves to 2,048 flows, while the rate of one descriptor per cycle is the same. The count grew
with the RTL to 123,665 cells at RTL freeze, to 127,703 with the counter check (DR-16) and the
four-entry record slot (DR-17), which raised the utilization on the frozen outline from 57.97% to
59.30%, and to 128,143 with the read credits at the intake (DR-24), at 59.28%.

Banks 0 to 3 form the south row and banks 4 to 7 the north row, west to east from the west end of
the core, flush with the core edge and abutting, because eight tiles in one row (340 um) and the
copy-buffer column would not fit the core's width. A tile whose channel would pass under the
keep-out moves east of it with the tiles after it, since the keep-out would cut its fence to a
narrow strip. At eight banks the
fourth tile of each row therefore stands just east of the keep-out. The quadrants of the record arbiters follow the bank index (banks 0
to 3, 4 to 7, and so on). In each tile ``u_ram_lo`` is mirrored (MY) and ``u_ram_hi`` is not (R0), so
their pins on the left edge face a 9 um channel that holds the macro drivers and the read-data
register. The rest of the bank is in a fence at the channel's mouth, sized from the bank's own
cell area (scan flops counted) at 73% density, about 1,570 um2 of cells in 2,150 um2 of fence per
bank. At RTL freeze a bank had 1,460 um2 of cells and the fences were filled to 70%. The fourth
record-slot entry (DR-17) added about 110 um2 to each bank, and at 70% the fences of banks 2 and 6
left only 1 um of the middle band between them, so the density was raised. Hash, dispatch root, merge and configuration sit in the
middle band just east of the keep-out, near the centroid of the banks. The copy buffer is in the
east column, with the mirror output at its north end and the record export and request queue at
its south end. The keep-out carries a placement blockage and a routing blockage on M1 to M4.

Pins on the north and south edges use M5 and M7, pins on the east and west edges M4 and M6, and a
pin over a macro uses the upper of the two. The macros block M1 to M4 only, so M5 to M7 cross the
bank rows and the keep-out.

RTL freeze
----------

The RTL is frozen at the six-entry write buffer. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason. The outline is fixed
from the netlist of the frozen RTL, 123,665 cells and 33,544 registers after synthesis, whose cells
take 20,863.2 um2 as scan flops beside 15,730.2 um2 of macros.

==========  ====================  =========================
Item        Width x height (um)   Derivation
==========  ====================  =========================
die         358.56 x 179.28       *W* = 2 *H*
core        356.40 x 177.12       1.08 um inside the die
==========  ====================  =========================

Utilization is then 57.97%. The floorplan stage derives this outline from the netlist it is given,
so a later netlist of another size would move it.

The block is one flat level with no partitions, so there is no hierarchy whose timing has to be
joined. Its hand-off timing views (``make views``) model the whole block at each corner.

The 16-bank derivative
----------------------

The derivative ``primula16`` is the same RTL with ``NUM_BANKS`` = 16, which doubles the flow
capacity to 4,096 flows and the bank macros to 32 (48 macros in all). Its design file
``design16.json`` defines ``PRIMULA_NUM_BANKS=16``, which sets the top's default, and its
testbench runs read the 16-bank cases in ``tests/cases16``. ``make CONFIG=primula16`` builds it
into ``build/primula16`` with the same constraints and flow, and ``signoff/primula16.toml`` signs
it off against the same limits. The targets are those of the eight-bank block. With 1,024 active
flows, the share of flows that meet another on a row falls from 39% to 22%, so fewer
replacement records leave early (1,875 in the workload against 3,701 at eight banks).

The outline follows the eight-bank rule from the first 16-bank synthesis, and is then fixed as
constants beside the eight-bank ones. The height is the smallest whole number of rows at which
cells and macros fill at most 58% of the core, with *W* = 2 *H*.

=========================  =============================
Item                       16 banks
=========================  =============================
cells after synthesis      211,213
registers                  56,781
cells after routing        253,357 (run 23)
standard cells             35,615.5 um2, scan flops counted
macros                     26,966.0 um2 (32 + 16)
die                        468.18 x 234.09 um (867 rows)
core                       466.02 x 231.93 um
utilization                57.90%
keep-out                   (163.86, 105.34) um, lower left
=========================  =============================

Banks 0 to 7 form the south row and banks 8 to 15 the north row, west to east from the west edge,
and the fifth tile of each row steps past the keep-out, so each row ends at 365.8 um. The
quadrants are row halves (banks 0 to 3, 4 to 7, 8 to 11, 12 to 15), which puts each quadrant's
station about halfway to its far bank. A 2 x 2 arrangement would have put the first quadrant
entirely west of 86 um and its first hop alone at about 160 um. The copy buffer is the eight-bank
column at the east edge.

At 16 banks the bus stations are fenced. The floorplan finds them by name in dispatch, the
configuration registers, the verdict merge and the record export, and puts each quadrant's
command, time-base and return stations in one fence and its record station in another, halfway
along the wire to the quadrant's far bank. The dispatch root has a fence of its own against the
keep-out's east side. Left free, it followed the stations' centroid into the keep-out's
south-west corner, where the dispatch product path lost 50 ps. The hash settles west of the
keep-out and the dispatch root east of it, so the hash-to-root hop, the west quadrants' command,
time-base, return and record hops, and the verdict cross the keep-out's columns. They pass over it
on M5 to M7 or through the 14 um and 7 um corridors between it and the bank fences.

The uncontended verdict latency stays at 12 cycles at every bank. Two spare cycles remain within
the 14-cycle bound for stations that longer hops might need, and the placed design needs none.

The clock pin stands in the middle of the south edge, and the far banks lie about 110 um further
from it than at eight banks. With the tree builder's own buffers the registers were clocked at
544 ps at SS, 116 ps later than at eight banks, which costs every path with little common clock
about a tenth of that in OCV. The 16-bank tree is therefore built from BUFx12f, BUFx16f and BUFx24
alone (477 ps). Input registers that miss setup from their port are moved to a leaf 4 to 10 ps
after the mean, each SRAM's clock buffers are sized to land it about 5 ps after the registers, and
a gated group more than 6 ps from the ungated mean is fed from another tap. The eight-bank tree is
built as before (runs/23).

Timing budgets
--------------

The cycle is 740.7 ps, less 25 ps of setup uncertainty, which leaves 715.7 ps before OCV. Cells and
wires are derated by 5% and the macros by 10%, because their Liberty is typical only.

The macro path sets the bank's shape. The macro read takes 218 ps typical, 240 ps derated, and the
read-data register needs about 55 ps of setup, so 295 ps of the cycle are spent before any wire.
The remaining 420 ps cover the clock skew between the macro and the register, and a channel wire of
well under 100 um. All figures that rest on the macro Liberty are estimates until a slow-corner
model of the macro exists.

A repeated M5 or M6 wire costs about 57 ps per 100 um at the slow corner. A hop that carries about
450 ps of logic at its ends (a row compare, the merge) and 100 ps of register overhead has about
165 ps left, or 290 um of wire. We plan a station every 200 um, which costs 114 ps and keeps 50 ps
for detours around the keep-out.

Bus plan
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 12 14 18

   * - Bus
     - Width
     - Path
     - Length
     - Stations
     - Layers
   * - descriptor
     - 192, about 130 after intake
     - west edge to centre, over or around the keep-out
     - 190 um
     - 1 (hash register)
     - M6 over the keep-out, M4 around it
   * - dispatch
     - about 90
     - centre to each bank fence
     - up to 210 um
     - 1 per quadrant
     - M5 to M7
   * - result return
     - about 30 per bank
     - bank fences to centre
     - up to 210 um
     - 1 per quadrant
     - M5 to M7
   * - verdict
     - 40
     - centre to west edge
     - 190 um
     - 1
     - M4, M6
   * - time base
     - 43
     - config_regs to every bank
     - up to 210 um
     - 1
     - M5, M6
   * - packet request
     - 64
     - centre to east column
     - 150 um
     - 0 or 1
     - M4, M6
   * - packet data
     - 520
     - east edge to copy buffer
     - under 50 um
     - 0
     - M4, M6
   * - mirror
     - 579
     - copy buffer to north edge
     - under 60 um
     - 0 or 1
     - M5, M7
   * - records
     - about 150 per quadrant, 256 out
     - quadrants to the south-east corner
     - up to 320 um
     - 1 per quadrant
     - M5 to M7

Lengths are the plan's, for 16 banks. At eight banks the core is 356.4 um wide and the bank rows
end at about 200 um, so every bus to the banks is shorter.

Repeaters are inserted by the placer's buffering on every hop longer than about 100 um. The
stations are ``bus_station`` instances whose names contain ``station``, so the floorplan scripts
find and place them. The table above is the plan. What was built, with the wire length, the
worst setup slack and the hold cells of every hop, is in the Primula-MSU bus plan, which is
generated from the routed database.

Power and IR drop
-----------------

=====================  ================================  =============  =============
Item                   Derivation                        16 banks       8 banks
=====================  ================================  =============  =============
flow-state macros      *B* x 2 x 2.5 mW (estimate)       80 mW          40 mW
copy-buffer macros     16 x 2.0 mW (estimate)            32 mW          32 mW
logic                  plan's figure (estimate)          130 mW         130 mW
total                                                    242 mW         202 mW
density                total / core area                 3.2 W/mm2      3.5 W/mm2
supply current         total / 0.7 V                     350 mA         290 mA
IR drop limit          3% of 0.7 V, per rail             21 mV          21 mV
=====================  ================================  =============  =============

The macro figures are at full access rate and the logic figure is the plan's, so the totals are
upper estimates until the power run with the workload's activity replaces them.

The grid has M1 and M2 rails under the cells, M5 and M6 straps over the cells and over the macros
(which take their M4 supply pins up to M5), and M8 and M9 straps fed from the package bumps above the
block. M2 doubles the rails so that a rail does not reach the grid only through a via stack at an
M9 strap. The block is one level, so the whole 21 mV is its own. The drop is checked on the placed
design before RTL freeze, and at sign-off with the workload's activity.

What the models decided
-----------------------

Two Murphi models check the bank pipeline and the copy path's messages. ``scripts/run_models.sh``
runs them with rumur (the bank in four set-ups), and each run must end within five minutes.

The bank model follows one bank cycle by cycle: B0 to B3, the macro, the write buffer with its
reserved entry, dispatch's count and hold, the dropped write of a command that the next one
supersedes (on both sides), forwarding, flow reads and clears, the aging scanner with its evictions
and counter clears, the counter check of updates, the init sweep, reset, the record slot, the export
stream and read credits. A reference copy of every row is updated as each op passes B2. It checks
that the data an op takes at B2 equals the reference, that the newest copy of every row (B3, buffer
or macro) equals the reference, that the real buffer never holds more than dispatch's *e*, that it
never overflows, that no read waits, that no read response is lost, that only one own-work write is
outstanding, that a row never has two buffer entries, that every count is in exactly one record,
that no record is refused while the stream keeps up, and that from every state the bank can drain
(liveness).

In the model a flow's counters are one top bit. An update that hits a row with the bit clear may
set it, a free choice that stands for the packets or bytes that take a counter there. A ghost bit per
row says that the row's counts have reached a top bit and no record has carried them yet. An update
that sets the top bit sets it, and every record of the row clears it, and the row's top bit must
always equal it. A top bit left in a row whose counts a record has carried would report them twice,
and a top bit cleared without a record would lose them. As in the RTL, an aging op keeps the row as
read at B3 and applies its eviction or counter clear only to the copies taken from B3 and to the
buffer, so the loop gives the row as read.

The export stream of the model takes the oldest item that the slot held at the start of the cycle,
so a record leaves one cycle after its push at the earliest, as at the quadrant arbiter. Two
constants set the runs. ``TOP_BITS`` at 0 keeps the counters below their top bits, and
``STREAM_STOPS`` at 0 makes the stream take an item in every cycle that begins with one. With the
stream kept moving, a record that finds no room is an error.

The copy model follows the messages of the copy path (allocate, request, beat with its
unit, complete, schedule, mirror beat, free, reset and stale beats), and treats any message that the
unit's state does not expect as an error. It checks unit ownership and the held counts, the reserve
rule, that each ready list holds its session's complete units in completion order, that the mirrored
data belongs to the copy being sent, and that the copy path can always empty.

All bank runs have 2 flows per row, 1 read credit and a slot of 3 entries (READ_CREDITS + 2).

==============  ================================================  ==========  ======  ======
Run             Size                                              States      Time    Result
==============  ================================================  ==========  ======  ======
bank_rows2      2 rows, 4 entries, stream stops                   1,662,779   185 s   pass
bank_rows3      3 rows, 2 entries, stream never stops             921,649     67 s    pass
bank_counters   2 rows, 2 entries, top bits, stream stops         912,728     63 s    pass
bank_stream     2 rows, 2 entries, top bits, stream never stops   271,240     16 s    pass
copy            4 units, 2 sessions, reserve 1, queue 2           194,058     9 s     pass
==============  ================================================  ==========  ======  ======

The times are from one run of the script on four threads, and they include the liveness check,
which runs on one thread and takes more than half of each bank run. The design's six entries at
two rows also pass (3,637,381 states in 507 s on four threads, without top bits), but that
run is too long for the script. At two rows the buffer never holds more than two entries, so six
entries differ from four only in the range of dispatch's count. Every model was also seen to fail.
Each case in the first six rows below was a counterexample of a first version. The last four rows
are broken copies of the bank model, made to see the checks of the counter check and the slot
depth fail once. Each was run in the set-up named and failed within a second. The script fails on a model
with an error, a constant it can't set, a missing file or a run past five minutes.

Each case of a first version is written up for the testbench in ``tests/cases/`` and the design was
changed as stated. The broken copies are not written up there, and the last column names the
testbench run that sends the same case where there is one.

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 16

   * - Counterexample
     - Failing case
     - Decision
     - Case file
   * - Write merges into the draining entry
     - Two flows on one row, one cycle apart, then idle. The second write merges into the first's entry in the cycle that entry drains.
     - A command write merges, and the draining entry stays for another drain. An eviction takes the reserved entry and the drained entry is freed.
     - ``murphi_bank_merge_drain.txt``
   * - Forwarded copy drains before B2
     - Two updates of one flow three cycles apart. The first write drains in an idle cycle between, and the second, which skipped its read, finds nothing at B2.
     - The copy is taken at B0 or B1. Only the loop is read at B2.
     - ``murphi_bank_drain_forward.txt``
   * - Forwarding from an op that writes nothing
     - An aging read that evicts nothing (or a flow read), then an update of that row two cycles later.
     - Every op in B1 to B3 is a forward source, and its copy is taken from the B3 register as it passes.
     - ``murphi_bank_forward_source.txt``
   * - Aging record without slot room
     - A flow read response ahead of an eviction takes the last entry beyond the reserve.
     - The eviction is decided at B2 against the slot. Without room the row stays and the scanner returns to it.
     - ``murphi_bank_aging_slot.txt``
   * - Eviction behind an older write of its row
     - Update, aging read and update of one row, with two other rows keeping the macro busy. The later update merges into the older entry and the eviction drains last.
     - Own work merges into a regular entry of its row, so a row never has two entries.
     - ``murphi_bank_reserved_order.txt``
   * - Stale beat completes a reopened unit
     - A read open at reset is answered after the sweep, when its unit belongs to a new copy.
     - The packet buffer is reset with rst_n, and no read from before a reset is answered after the sweep.
     - ``murphi_copy_stale_reopen.txt``
   * - Slot of READ_CREDITS + 1 (``bank_stream`` with ``SLOT_DEPTH`` at 2, "record refused while
       the stream keeps up")
     - Two flows alternate on one row in consecutive cycles. The second replacement record reaches
       B2 while the first is still in the slot, in the cycle in which it leaves, and finds no room.
     - The slot has READ_CREDITS + 2 entries.
     - ``replaceburst``
   * - Update restarts its counts without room (``bank_counters``, "every count is in exactly one
       record")
     - A flow read response and a replacement record fill the slot while the stream is stopped.
       The next update of the new flow sets its top bit, and the update after it reads the bit,
       finds no room for the interim record and starts the counts again all the same.
     - Without room the update counts on and the top bit stays, so the flow's next update sends
       the record.
     - ``counterwrap``
   * - Interim record of the scan without a counter clear (``bank_counters``, "every count is in
       exactly one record")
     - The scanner reads a row with its top bit set, sends the interim record and writes nothing.
       The row keeps its counts, and the next check would send them again.
     - The scan clears packets and bytes with an own-work write.
     - ``counterwrap``
   * - Aging check with a command of its row directly behind (``bank_counters``, "stale data at
       B2")
     - An aging read of a row, then an update of that row in the next cycle. The aging op evicts,
       and the update takes the row as read from B3 through the loop, because the eviction reaches
       only the copies and the buffer.
     - An aging op directly followed by a command of its row checks nothing, and that command
       makes the counter check itself. The same holds for the counter clear.
     - none

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

Both models are small, and the cases below are covered by the testbench or by review only.

* The bank model has two or three rows and two flows per row, and it stands for a flow's counters,
  countdown and last-seen time by one version number modulo 2. A lost update is seen, and so is a
  copy an odd number of updates old, but a copy exactly two updates old is not. The arithmetic of
  the counters, the sampling decision and the LFSRs are not modelled. The version was cut from
  modulo 3 when the dropped write of a superseded command let streams of one row run without a
  hold, which took both bank runs past five minutes.
* Aging expiry is a free choice at B2, so the time base, the tick and the timeout are not modelled,
  and neither are the 8-cycle lag of the time base and the wrap of the 22-bit age. Both counters
  are one top bit, the wrap itself is not modelled, and the model's scanner checks a row whenever it
  may read, as if aging were on.
* The top bits are only in the two-row runs at two entries. With them the two-row run at four
  entries has 9.8 million states, which took 670 s on two threads without the liveness check, and
  three rows at two entries with the stream kept moving have 9.1 million (704 s on four threads).
  So ``bank_rows2`` and ``bank_rows3`` keep every counter below its top bit.
* A row never has more than one buffer entry (the model checks this), so at two rows the real
  buffer holds at most two entries, and the three-row run uses a two-entry buffer, so a hold rule that is one entry too loose was not caught within five minutes. The count
  is checked against the real buffer, not against the six-entry bound. The case of the eviction
  behind an older write needs three rows and four entries, a size that does not finish in five
  minutes, so it was found by a longer run and is not part of ``run_models.sh``. Three rows with
  three, four or six entries do not finish within ten minutes on four threads.
* The bank model uses one read credit and a three-entry slot (READ_CREDITS + 2, as in the design),
  and it has no register reads, other banks, quadrant arbiters or export queue. A stream that stops
  is checked at two rows only. Three rows with it reach 3.0 million states and took 245 s alone on
  four threads, too close to the limit, so ``bank_rows3`` keeps the stream moving.
* The fixed latency from dispatch to the bank, the broadcast and return trees, the skid buffer and
  the stop to ``desc_ready`` are not modelled. Commands arrive at B0 or are held.
* Reset is one step in both models, not the four-cycle pipeline, and the bank's rows start with
  arbitrary contents.
* The copy model has four units and two sessions with a reserve of one each. Token buckets are a free
  choice per schedule, reserves are not rewritten, the request queue has two entries, the mirror
  stream is one beat per step, and the copy-buffer read-ahead of the scheduler is not modelled. The
  packet buffer answers every request with the number of beats asked for.
