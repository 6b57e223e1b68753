Primula-MSU interface
=====================

Primula-MSU takes one descriptor per cycle from the match-action stage, returns a 40-bit verdict for
each one at a fixed latency, fetches the first bytes of sampled packets from the packet buffer and
sends them to four mirror sessions. Flow records and configuration read responses leave on a
separate export stream. This document gives what is seen at the ports and in the registers, in
enough detail to verify the block from it.

All ports are synchronous to ``clk``. Every stream uses valid/ready: a transfer happens at a rising
edge of ``clk`` where valid and ready are both high. A source never drops valid or changes data
while valid is high and ready is low, and the block keeps that rule on its own outputs.

Ports
-----

=================  =====  =====  =====  ==============================================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ==============================================================
clk                in     1      south  the only clock, 1.35 GHz (740.7 ps)
rst_n              in     1      south  synchronous reset, active low
desc_valid         in     1      west   descriptor valid
desc_ready         out    1      west   descriptor ready
desc_data          in     192    west   descriptor or configuration packet
verdict_valid      out    1      west   one verdict per accepted descriptor; there is no ready
verdict_data       out    40     west   verdict
pb_req_valid       out    1      east   packet-buffer read request valid
pb_req_ready       in     1      east   packet-buffer read request ready
pb_req_data        out    64     east   read request
pb_rd_tvalid       in     1      east   read data valid
pb_rd_tready       out    1      east   read data ready
pb_rd_tlast        in     1      east   last beat of a request
pb_rd_tdata        in     512    east   read data, byte 0 in bits [7:0]
pb_rd_tid          in     7      east   copy unit of the request that this beat answers
mir_tvalid         out    1      north  mirror stream valid
mir_tready         in     1      north  mirror stream ready
mir_tlast          out    1      north  last beat of a mirror packet
mir_tdata          out    512    north  mirror data
mir_tkeep          out    64     north  byte enables
mir_tdest          out    2      north  mirror session
rec_tvalid         out    1      south  export stream valid
rec_tready         in     1      south  export stream ready
rec_tdata          out    256    south  flow record or read response
scan_en            in     1      south  scan shift enable
scan_in            in     16     south  scan chain inputs
scan_out           out    16     south  scan chain outputs
=================  =====  =====  =====  ==============================================================

``desc_ready`` comes from registers and does not depend on ``desc_valid``. It is low during reset
and the init sweep after it (see `Reset`_), after a bank hold (see `Bank contention`_) and while
two reads await their responses (see `Read credits`_).

The scan ports have no function in the RTL (``scan_out`` is driven low); the chains are added in
the layout flow and are used only in the scan shift mode.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers. Every port is driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF.

=========================================  ===========  ============
Ports                                      Input delay  Output delay
=========================================  ===========  ============
desc_valid, desc_data                      260 ps
desc_ready                                              300 ps
verdict_valid, verdict_data                             300 ps
pb_req_ready, pb_rd_tvalid, tlast, tdata,  400 ps
tid
pb_req_valid, pb_req_data, pb_rd_tready                 370 ps
mir_tready                                 370 ps
mir_t* outputs                                          370 ps
rec_tready                                 330 ps
rec_tvalid, rec_tdata                                   330 ps
rst_n, scan_en, scan_in, scan_out          370 ps       370 ps
every port in scan shift (10 ns clock)     2.0 ns       2.0 ns
=========================================  ===========  ============

Descriptor
----------

A descriptor with a virtual port other than 8'hFF is traffic. One with ``vport`` = 8'hFF is a
configuration packet (see `Configuration`_).

===========  ==========  ===============================================================
Bits         Field       Meaning
===========  ==========  ===============================================================
[103:0]      key         flow key
[111:104]    vport       virtual port
[125:112]    length      packet length in bytes
[157:126]    address     packet-buffer address of the packet's first byte
[169:158]    tag         returned in the verdict
[191:170]    timestamp   arrival time in time-base ticks
===========  ==========  ===============================================================

Flow lookup
^^^^^^^^^^^

The block computes a CRC-32 over the 112 bits ``{vport, key}`` (``desc_data[111:0]``), most
significant bit first, with polynomial 32'h04C11DB7, initial value 32'hFFFFFFFF, no reflection and no
final inversion::

    crc = 0xFFFFFFFF
    for i in 111 downto 0:
        feedback = data[i] ^ crc[31]
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback: crc ^= 0x04C11DB7

The bank is ``crc[3:0]`` (``crc[2:0]`` when NUM_BANKS is 8), the row is ``crc[11:4]`` and the key
tag is ``crc[31:16]``. The flow index is ``{bank, row}`` in 12 bits (the bank in bits [11:8]).
The rule index is ``VPORT_MAP[vport]``.

Verdict
-------

========  ==========  ================================================================
Bits      Field       Meaning
========  ==========  ================================================================
[11:0]    tag         the descriptor's tag
[12]      sample      the flow's rule selected this packet
[13]      copied      a copy was started; 0 when sample is 0 or the copy was dropped
[15:14]   session     the rule's mirror session when copied, else 0
[27:16]   copy_id     copy number when copied, else 0
[39:28]   flow        flow index ``{bank, row}``; for a configuration packet see below
========  ==========  ================================================================

Every accepted descriptor, configuration packets included, gets exactly one verdict, and verdicts
leave in acceptance order. A descriptor accepted at rising edge *n* (``desc_valid`` and
``desc_ready`` high) has its verdict sampled with ``verdict_valid`` high at edge *n* + 12 when it
is uncontended. The latency bound of the specification is 14 cycles. A descriptor is contended when
dispatch holds it or a descriptor ahead of it for a bank's write buffer (see `Bank contention`_),
and its verdict is then late by the held cycles. Nothing else delays an accepted descriptor, reads
included, whether the export stream moves or is stopped, because a read waits for its read credit
before it is accepted. ``verdict_valid`` is high for exactly one cycle per verdict.

``copy_id`` counts copies: it is 0 for the first copy after reset and increases by one, modulo
4096, for each copy started. A dropped copy takes no number.

Flow state and sampling
-----------------------

Each bank holds 256 rows of 128 bits. The table is direct-mapped on the row.

==========  ===========  ==========================================================
Bits        Field        Meaning
==========  ===========  ==========================================================
[0]         valid        the row holds a flow
[16:1]      key_tag      ``crc[31:16]`` of the flow
[21:17]     rule         rule index of the flow's latest packet
[37:22]     countdown    packets left until the next 1-in-N sample
[59:38]     last_seen    timestamp of the latest packet
[87:60]     packets      packets since the flow started or since its last interim record
[127:88]    bytes        bytes since the flow started or since its last interim record
==========  ===========  ==========================================================

A traffic descriptor updates its row. It hits when the row is valid and its key tag equals the
descriptor's. On a hit, packets grows by one, bytes by the length, and last_seen and rule take the
descriptor's values. On a miss the row is replaced by a new flow with packets 1, bytes equal to the
length, the descriptor's last_seen and rule, and a starting count *R*. If the row held another
valid flow, that flow leaves as a replacement record (type 2).

The rule (``RULE[rule]``) decides the sample bit:

=======  ==========  ===========================================================================
Mode     Name        Rule
=======  ==========  ===========================================================================
0        off         never sampled; countdown is kept (a new flow stores 0)
1        one_in_n    with *c* the stored countdown (on a hit) or *R* (on a miss): if *c* <= 1 the
                     packet is sampled and countdown becomes *N*, otherwise countdown becomes *c* - 1
2        threshold   sampled when the bank's random value is below the 16-bit threshold;
                     countdown is kept (a new flow stores 0)
3        (spare)     as mode 0
=======  ==========  ===========================================================================

*N* is the rule's 16-bit parameter, taken as 1 when it is 0. The starting count of a new flow is
*R* = 1 + ((*u* x *N*) >> 16), where *u* is a 16-bit random value, so *R* lies in 1 to *N*. A flow
that keeps its row is therefore sampled exactly every *N*-th packet, and flows that share a row
still average one packet in *N*.

Both random values come from 16-bit linear feedback shift registers with the step
``s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``. The central one (*u*) resets to 16'h1D2B and steps
once for each traffic descriptor, after its value is taken. Each bank's resets to
16'hACE1 ^ {4'b0, bank, 8'h00} and steps once for each traffic update in that bank, after its value
is taken. Both are taken for every traffic descriptor, whatever the mode, so the sequence depends
only on the order of traffic.

A sampled descriptor with a length of 0 gets no copy and no drop count.

Bank contention
---------------

Each bank writes its updates through a small write buffer and never stalls. Dispatch, at the centre
of the block, keeps a conservative count of each bank's write buffer and holds a descriptor when
its bank might not take it. A hold needs seven or more updates to one bank within a few cycles, so
random traffic over many flows is seldom held. The count of held cycles is in ``HOLD_CYCLES``.

While a descriptor is held, the descriptors behind it wait in a four-entry skid buffer in front of
dispatch. ``desc_ready`` is low in every cycle that follows a cycle in which the skid buffer holds a
descriptor, and no descriptor is lost. For example, a hold of one cycle in a stream of one
descriptor per cycle keeps ``desc_ready`` low for four cycles, and the held descriptor and the four
behind it get their verdicts one cycle late. The same hold with no descriptor behind it costs no
cycle of intake.

``desc_ready`` also falls while two reads await their responses (see `Read credits`_). That is
not a hold, ``HOLD_CYCLES`` does not count it, and it delays no accepted descriptor.

Copy path
---------

A sampled traffic descriptor whose rule's session is *s* gets a copy unit when the request queue has
room and one of these holds:

* session *s* holds fewer units than its reserve (``SESSION[s].reserve``) and any unit is free, or
* more units are free than the sum, over all sessions, of each session's reserve less the units it
  holds (counted as 0 where it holds its reserve or more).

Otherwise the copy is dropped: the verdict says sample 1, copied 0, and ``COPY_DROPS`` counts it.
Descriptors never wait for the copy path. There are 128 copy units of 128 bytes.

Read request (pb_req_data)
^^^^^^^^^^^^^^^^^^^^^^^^^^

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
[31:0]     address    the descriptor's address
[39:32]    length     copy length in bytes, min(length, snap), 1 to 128
[46:40]    unit       copy unit
[58:47]    copy_id    as in the verdict
[63:59]    zero
=========  =========  ==========================================================

Requests leave in the order in which copies were started. The packet buffer answers each request
with ceil(length / 64) beats of 64 bytes in order, the first holding bytes 0 to 63, with
``pb_rd_tid`` equal to the request's unit and ``tlast`` on the last beat. Answers to different
requests may interleave beat by beat and come in any order.

Read data
^^^^^^^^^

``pb_rd_tready`` is high at all times except during reset (see `Reset`_).
A beat whose unit is not waiting for data, or that would be a unit's third beat, is discarded and
counted in ``STALE_BEATS``. A unit is complete at its ``tlast`` beat, and then joins its session's
ready list. A discarded third beat that carries ``tlast`` still completes its unit. If the packet buffer sends fewer beats than the request asked for, the missing beats'
contents are undefined.

Mirror stream
^^^^^^^^^^^^^

The scheduler sends one packet at a time: a header beat and then one or two data beats, one beat per
cycle while ``mir_tready`` is high. It picks each packet a few cycles before the packet's header
leaves, and serves the four sessions round-robin at that pick, starting after the session picked
last and passing over any session with no complete unit or no token. Packets picked while
``mir_tready`` is low wait in the output pipeline in their picked order. After a long stall the
pipeline holds four beats in registers, the packet whose beats come next and one more picked
packet. That is four packets when the first two are two-beat packets, and three packets otherwise
(nine beats when all have three). Within a session, units leave in the order in which they
completed. ``mir_tdest`` is the session on every beat of the packet, and ``mir_tlast`` marks the
last data beat.

Header beat: ``mir_tkeep`` is all ones.

=========  =============  ===============================================
Bits       Field          Meaning
=========  =============  ===============================================
[11:0]     copy_id        as in the verdict and the request
[13:12]    session
[21:14]    length         copy length in bytes
[511:22]   zero
=========  =============  ===============================================

Data beat *k* (0 or 1) carries bytes 64*k* to 64*k* + 63 of the copy. ``mir_tkeep`` bit *i* is set
when byte 64*k* + *i* lies within the copy length. A unit is free again after its last beat has
been sent, and can be given to a new copy three cycles after that.

Rate limits
^^^^^^^^^^^

Each session has a token bucket counted in packets. It gains one token every
``SESSION[s].interval`` cycles, up to ``SESSION[s].depth`` tokens, and a packet takes one token when
the scheduler picks it. An interval of 0 means no limit. Writing ``SESSION[s]`` fills the bucket.

Export stream
-------------

``rec_tdata`` carries five kinds of item, one per transfer.

=========  =============  ===================================================================
Bits       Field          Meaning
=========  =============  ===================================================================
[3:0]      type           1 aging eviction, 2 replacement, 3 flow read response,
                          4 register read response, 5 interim record
[15:4]     flow           flow index (types 1, 2, 3 and 5), else 0
[27:16]    request_tag    tag of the configuration packet (types 3 and 4), else 0
[155:28]   state          the 128-bit flow state as it was in the row (types 1, 2, 3 and 5)
[43:28]    address        register address (type 4)
[107:44]   data           register value (type 4)
[255:156]  reserved       always 0
=========  =============  ===================================================================

Bits not named for a type are 0. An aging record and a replacement record carry the flow's state
before it left. A flow read response carries the row as it stood after every earlier descriptor.
An interim record carries the row as the scan or a traffic descriptor read it, with the counts
since the flow started or since its previous interim record (see `Interim records`_).

Read responses are never lost, because each read takes a read credit, which reserves room for its
response, before it is accepted. Aging records are never lost either, because the
scanner waits for room and the row keeps its state until it has it. An interim record that finds no
room is not sent, and its counts stay in the row for a later record. A replacement
record that finds no room in its bank's record slot is dropped and counted in ``RECORD_DROPS``. This
happens only while the export stream is stopped or over-subscribed. With ``rec_tready`` high, a
single bank can send one replacement record per cycle without a drop, for example from two flows
that alternate on one row. A drop needs another item in the same cycle of that bank's quadrant or
of the stream (a record of another bank or a register read response). With ``rec_tready`` held low
from an idle start, one bank's first eight records are kept and every later replacement record is
dropped until the stream moves.

Read credits
^^^^^^^^^^^^

The block has two read credits. A register read (opcode 2), or a flow read (opcode 3) of a bank
that is built, takes one when it is accepted. The credit comes back after its response (type 4 or
type 3) has left on the export stream, and a response that leaves at edge *m* lets ``desc_ready``
rise for an acceptance at edge *m* + 3. ``desc_ready`` is low while both credits are out, so after
the read that takes the second credit is accepted at edge *n*, nothing is accepted at *n* + 1. With
``rec_tready`` held low, at most two reads are outstanding, and the intake stops for every kind of
descriptor until the stream moves. On an idle export stream a register read's response leaves 6
cycles after its acceptance and a flow read's 12, so back-to-back register reads are accepted in
pairs 9 cycles apart and back-to-back flow reads in pairs 15 cycles apart.

Aging
-----

The time base ``TIME_BASE`` is a 22-bit count of ticks. Each accepted traffic descriptor loads it
with its timestamp. Between descriptors it advances by one every ``TICK_CYCLES`` cycles, and a value
of 0 stops it. When ``AGING_TIMEOUT`` is not 0, each bank scans its rows in order in cycles that
updates leave free, and evicts a valid flow whose age ``(TIME_BASE - last_seen) mod 2^22`` exceeds
the timeout. The row becomes invalid, with all other bits zero, and an aging record (type 1)
leaves. The bank sees the time base up to 8 cycles late, so a flow's own timestamp can be newer
than the bank's time base. An age of 2^21 or more is therefore taken as negative, and such a flow is
not evicted. The timeout must be below 2^21. A full scan of an idle bank takes about 260 cycles.
The scan also checks the counters of the flows that it does not evict (see `Interim records`_).

Interim records
---------------

An interim record (type 5) keeps a flow's counters from wrapping. It is sent when bit 27 of packets
or bit 39 of bytes, the top bits, is found set in a valid flow that stays in its row.

A traffic descriptor that hits and reads a row with a top bit set sends an interim record with the
row as it was before this packet. It then writes the row as any hit does, except that packets is 1
and bytes is the descriptor's length. The record needs room in the record slot, exactly as a
replacement record does. Without room the descriptor is counted as usual, the top bit stays set,
and the flow's next descriptor tries again. Such a deferred record is not a drop and is not counted
in ``RECORD_DROPS``. A descriptor that replaces a flow sends only the replacement record, which
carries the whole counts.

When aging is on, the scan makes the same check on a valid flow that it does not evict. The interim
record carries the row as read, and the row keeps its valid bit, key tag, rule, countdown and last
seen time with packets and bytes set to 0. A flow that is due for eviction and has a top bit set
leaves one aging record (type 1) and no interim record.

Every packet of a flow is counted in exactly one of its records, so its totals are the sum of its
interim records and its last aging or replacement record. For example, an interim record of 2^27
packets from the scan, an interim record of 2^27 + 1 packets from a descriptor and an aging record
of 10 packets mean 2^28 + 11 packets. The descriptor that sent the second interim record is one of
the 10. A flow read (type 3) returns the counts since the last interim record. Only one interim
record leaves each time a top bit is set.

A byte count needs at least 33,556,480 packets to go from its top bit to a wrap, and a packet count
2^27. Each of those packets tries to send the interim record, so a count can wrap only if the flow
receives that many packets while its bank's record slot never has room. That means the export
stream was stopped or over-subscribed for that long, at least 24.8 ms at one packet per cycle. Such
a wrap is not reported.

Configuration
-------------

A configuration packet is a descriptor with ``vport`` = 8'hFF. It passes through the same pipeline
as traffic, in order, and gets a verdict with its tag, sample and copied 0, session and copy_id 0,
and flow set to the address's low 12 bits for the flow operations (0 otherwise). The key field holds
the request:

==========  ==========  ===================================================================
Bits        Field       Meaning
==========  ==========  ===================================================================
[3:0]       opcode      1 register write, 2 register read, 3 flow read, 4 flow clear;
                        any other value does nothing but return a verdict
[19:4]      address     register address, or the flow index in [15:4] for opcodes 3 and 4.
                        An index of a bank that is not built (bit 11 set at eight banks)
                        gets its verdict and nothing else, and a read of it returns no
                        response
[83:20]     data        write data (opcode 1)
==========  ==========  ===================================================================

Every other bit of a configuration packet (length, address, timestamp and key bits [103:84]) is
ignored.

A register write takes effect for every descriptor accepted after the packet, except for the
reserves in ``SESSION[s]`` (below). A register read and a flow read return their value on the
export stream (types 4 and 3). A flow clear writes the row invalid with all other bits zero and
sends no record. A flow read or clear sees every earlier update of that row and none after.

A ``SESSION`` write takes effect in the cycle after its acceptance. It fills the bucket then and
starts its reserve change then. Reserve changes reach the copy allocation one unit per cycle over
all sessions, lowest session first, with no step in a cycle in which a unit is freed. The copy of a
descriptor accepted at edge *n* is allocated from the state after edge *n* + 9, so copies of
descriptors accepted up to six cycles before a ``SESSION`` write can see part of its change, and
changes of *k* units in all are complete for the copies of descriptors accepted 2\ *k* - 7 or more
cycles after the last write. For example, with the mirror freeing a unit every two cycles, a
reserve raised from 0 to 20 is complete for descriptors accepted 33 or more cycles after the
write.

Registers
^^^^^^^^^

Addresses are 16-bit word addresses of 64-bit registers. Unused bits read 0 and unmapped addresses
read 0. Counters are 32 bits, wrap, and are cleared by reset.

A register read takes its value in the cycle after its acceptance. For a read accepted at edge
*n*, ``TIME_BASE`` includes every traffic descriptor accepted up to edge *n* - 1, and a counter
includes its events up to these edges:

==============================  =================================================================
Counter                         Events included by a read accepted at edge *n*
==============================  =================================================================
ACCEPTED                        traffic descriptors accepted at *n* - 2 or earlier
SAMPLED, COPY_DROPS             descriptors whose verdict is sampled at *n* or earlier
REPLACEMENTS, RECORD_DROPS      descriptors whose verdict is sampled at *n* + 2 or earlier
HOLD_CYCLES                     held cycles that end at *n* - 1 or earlier
STALE_BEATS                     read-data beats at *n* - 3 or earlier
COPIES_SENT                     mirror packets whose last beat left at *n* - 2 or earlier
EVICTIONS                       evictions whose aging record left at *n* + 1 or earlier, and
                                some whose record has not left yet
==============================  =================================================================

==============  ==============  ====  ==================================================  ===========
Address         Name            Type  Fields                                              Reset
==============  ==============  ====  ==================================================  ===========
0x0000-0x00FF   VPORT_MAP[v]    rw    [4:0] rule index for vport v                        0
0x0100-0x011F   RULE[r]         rw    [1:0] mode, [3:2] session, [11:4] snap length in    snap 64,
                                      bytes (below 64 reads as 64, above 128 as 128),     others 0
                                      [31:16] N or threshold
0x0200-0x0203   SESSION[s]      rw    [15:0] interval in cycles per token,                depth 1,
                                      [23:16] depth in tokens (0 reads back as 0 and      reserve 8
                                      acts as 1),
                                      [30:24] reserve in copy units
0x0300          AGING_TIMEOUT   rw    [20:0] timeout in ticks, 0 turns aging off          0
0x0301          TICK_CYCLES     rw    [15:0] cycles per tick, 0 stops the time base       0
0x0302          TIME_BASE       ro    [21:0] current time base                            0
0x0400          ACCEPTED        ro    traffic descriptors accepted                        0
0x0401          HOLD_CYCLES     ro    cycles in which dispatch held a descriptor          0
0x0402          REPLACEMENTS    ro    flows replaced by another flow                      0
0x0403          COPY_DROPS      ro    sampled descriptors that got no copy unit           0
0x0404          STALE_BEATS     ro    read-data beats discarded                           0
0x0405          RECORD_DROPS    ro    replacement records dropped for want of slot room   0
0x0406          EVICTIONS       ro    flows evicted by aging                              0
0x0407          COPIES_SENT     ro    mirror packets sent                                 0
0x0408          SAMPLED         ro    traffic descriptors with sample set                 0
==============  ==============  ====  ==================================================  ===========

A RULE snap length field written as 0 to 63 reads back as 64.

Reset
-----

``rst_n`` is synchronous and must stay low for at least 4 cycles. From the second rising edge at
which ``rst_n`` is low, ``desc_ready``, ``verdict_valid``, ``pb_req_valid``, ``pb_rd_tready``,
``mir_tvalid`` and ``rec_tvalid`` are low, so no port completes a transfer while the logic behind it
is in reset. Everything in flight is discarded: verdicts owed for accepted descriptors are lost, open
copy units are closed, and the export and mirror queues are emptied. After ``rst_n`` rises, every
bank writes zeros to its 256 rows, and ``desc_ready`` stays low until that sweep ends, about 270
cycles later. ``pb_rd_tready`` rises when reset ends, and beats that arrive for units opened before
the reset are discarded as stale. The match-action stage, the packet buffer, the egress scheduler and
the host DMA are reset with ``rst_n``.

There is one clock domain, so there is no reset of one domain alone and no transfer between clocks.

Where requests meet
-------------------

=================================================  =============================================================
Case                                               Outcome
=================================================  =============================================================
Back-to-back updates of one flow                   each sees the previous one; counts are exact at one per cycle
Two flows on one row                               the later replaces the earlier, which leaves as a type 2 record
                                                   (or is dropped and counted when the slot is full)
Aging against an update of the same row            applied in the order they reach the bank; an evicted flow's
                                                   next packet starts a new flow without a replacement record
Flow read or clear against updates                 sees every update accepted before it and none after
Register write against traffic                     descriptors accepted after the write use the new value
Seven or more updates to one bank in 10 cycles     dispatch may hold; nothing is lost, verdicts stay in order
Reads with the export stream stopped               two are accepted, then ``desc_ready`` stays low
                                                   until a response leaves; no response is lost
Full copy buffer or session reserve reached        copy dropped and counted; the descriptor is not delayed
Full request queue                                 copy dropped and counted
Full record slot                                   replacement record dropped and counted; aging waits
Replacements at one per cycle in one bank          every record leaves while ``rec_tready`` is high
                                                   and no other record or response competes
Order of items on the export stream                a bank's items leave in the order in which the
                                                   bank made them, and register read responses in
                                                   the order of their reads. Any other order
                                                   between items is free
Hit that reads a counter's top bit set             interim record (type 5) with the row before the
                                                   packet; the counts start from this packet
Same, with no room in the record slot              counted as usual; the next packet of the flow
                                                   tries again; nothing dropped or counted
Replacement of a flow with a top bit set           only the replacement record, with the whole counts
Aging read finds a counter's top bit set           interim record (type 5), counts cleared, flow stays
Same, and the flow is due for eviction             one aging record (type 1) with the whole counts
Interim record against a flow read or clear        applied in the order they reach the bank; a read
                                                   returns the counts since the last interim record
                                                   ahead of it; a clear ahead leaves nothing to report
Scan and descriptor check one row back to back     one interim record; the later op finds the counts
                                                   started again, or the scan leaves the check to the
                                                   descriptor directly behind it
Read data for a unit that is not open              beat discarded and counted
Two units complete in one cycle                    the order between them in their session is free
Reset in mid-traffic                               all in flight is discarded; owed verdicts are lost
=================================================  =============================================================
