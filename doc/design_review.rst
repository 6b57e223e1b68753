Primula-MSU design review
=========================

The plan was reviewed before any design work against the requirements alone, by working concrete
cases through it. Each finding below is a case that the plan as first written failed, with the fix
that the specification now carries and the test or run that covers it. DR-13 to DR-15 were found
later by reading the revised plan, and the design answers them as stated. DR-16 and DR-17 are
the two changes to the bank after RTL freeze (the counter check and the four-entry record slot),
and DR-18 to DR-20 were found by working cases through them. DR-21 to DR-23 are test findings
on release 1.2, a test gap, the model's counter check and the solver of the mutant proofs, and
DR-24 to DR-26 findings on release 1.2's read credits, latency check and scan enable. Testbench cases are the
runs of ``tb/primula_tb.sv`` made by ``model/make_cases.py`` (for example ``hold``). Counterexamples
of the protocol models are in the specification, "What the models decided".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Eleven descriptors for one bank on distinct rows in consecutive cycles. The write buffer
       is full by the sixth, the seventh read would have to wait, and the fixed-latency dispatch
       has already sent three more that nothing can hold, so they and their verdicts are lost.
     - serious
     - A bank never stalls. Dispatch counts each bank's write buffer conservatively and holds a
       descriptor whose write could find it full. A four-entry skid buffer at the centre covers the
       round trip to ``desc_ready``, and verdicts keep their order and fixed latency.
     - Bank model (buffer never above dispatch's count, no read waits). Testbench case ``hold``
       (every verdict once and in order, holds counted). ``workload`` reports the hold count.
   * - DR-2
     - ``rec_tready`` is low with one export entry free when a flow read is accepted. A record
       takes the entry and the response is lost. An aging read issued against one free slot
       entry loses its record to a replacement that arrives first.
     - serious
     - Room is reserved before a read is accepted: a read credit per read, counted at the
       intake (DR-24), and records only in entries beyond READ_CREDITS. An eviction is decided at B2 against the
       slot, and without room the row stays and the scanner returns to it.
     - Bank model (no response lost). Testbench case ``export`` (stream stopped with reads,
       replacements and aging pending).
   * - DR-3
     - 1,024 flows over 4,096 rows put about 22% of active flows on a shared row. Alternating
       packets of two such flows replace each other, restart the countdown and each send a
       one-packet record.
     - moderate
     - None to the structure, because a set-associative bank would halve the update rate of its
       two macros. Replacement with a record is specified, a new flow starts at a random point of
       its count (DR-14), and the export stream has room for about 0.12 records per cycle.
     - Testbench case ``flows`` (two flows on one row: counters, countdown, records).
       Planned: the replacement rate printed by the ``workload`` run.
   * - DR-4
     - After a burst the input goes quiet. Aging time was the latest timestamp, so no flow aged
       until traffic returned, and after a gap of more than 2^22 ticks an idle flow looked young.
     - moderate
     - A time base that each descriptor loads and that advances every ``TICK_CYCLES`` cycles
       between descriptors. The timeout is below 2^21.
     - Testbench case ``aging`` (traffic, then silence: every flow past its timeout is exported).
   * - DR-5
     - Length and timestamp travelled only on the central delay line, so the bank had nothing to
       add to the byte counter and no last-seen time.
     - moderate
     - The dispatch bus carries length and timestamp (about 90 bits in all).
     - Testbench cases ``flows`` and ``aging``: every record compared with the reference model.
   * - DR-6
     - ``rst_n`` falls while ``desc_valid`` is high. The reset pipeline takes three cycles and
       ``desc_ready`` stays high, so descriptors are accepted by logic that is about to be reset.
     - serious
     - From the cycle after the pin register sees reset, every port's handshake is forced off,
       and ``desc_ready`` stays low until the sweep ends. Owed verdicts are lost. The minimum
       reset is 4 cycles.
     - Testbench case ``reset`` (mid-traffic, first cycle after reset and after the sweep, reset
       during the sweep). Planned: reset at exactly 4 cycles from a random start state.
   * - DR-7
     - Reads for five units are open at reset and their beats still arrive. The first new unit
       takes stale data and every later copy is shifted by five requests. A reset with
       ``mir_tready`` low after a header leaves a packet without tlast.
     - serious
     - ``pb_rd_tid`` names the unit of each beat, and beats for units that are not open are
       discarded and counted. The packet buffer, the egress scheduler and the host DMA are reset
       with ``rst_n``, so no older read is answered after the sweep.
     - Copy model (stale beats after reset). Testbench case ``reset`` (stale beats returned
       after reset).
   * - DR-8
     - Utilization counted over the core less the keep-out, from a netlist before scan
       replacement, reads about 61% once scan flops replace the plain ones, against a 58% start.
     - moderate
     - Utilization is the cell area of the scan-inserted netlist plus the macro area over the
       whole core, as the floorplan stage reports it before taps.
     - ``scripts/check_floorplan.py`` prints it for every placed run (57.95% in run 02).
   * - DR-9
     - A bank's 1,214 flops need 442 um2 as scan flops, 117% of its 9 x 42 um channel, and the
       whole bank about 780 um2. With the copy buffer in the middle band no room was left.
     - serious
     - Bank logic sits in a fence of about 800 um2 at the channel's mouth, tiles abut, and the
       copy buffer moves to a column east of the bank rows.
     - Runs 02 and 05 (placement with fences). Run 13: fences sized at 70% hold 73.3 to 74.8% of
       their area in cells after routing, placed setup slack +21.5 ps (run 11's placement), routed
       +3.1 ps at SS in the flow's timing and +13.1 ps in the sign-off run; the layout picture is
       in the README.
   * - DR-10
     - Sixteen 150-bit record buses with two stations each need 4,800 flops against a
       4,000-cell budget, and 2,400 wires meet at the south edge.
     - serious
     - Records are arbitrated within each quadrant and carried on one bus per quadrant.
     - Run 01 (cells by unit). Run 21: the Primula-MSU bus plan, section "Hops" (``make
       bus-plan``).
   * - DR-11
     - With only M1 rails under the logic and M8 parallel to them, each rail reached the grid
       through a via stack at an M9 strap, and about 8.5 mV of the 21 mV budget was gone before
       M8, M9 and the bumps.
     - serious
     - M1 and M2 rails, M5 and M6 straps over the cells and the macros, M8 and M9 straps from the
       bumps. IR drop is checked on the placed design before freeze.
     - Run 04 (grid). Run 11: M6 straps every 2.7 um, M9 every 6.75 um and an M5 grid over each
       register file. The sign-off run on run 13's layout reads 2.17% on VDD and 1.86% on VSS
       (see "IR drop per rail" below).
   * - DR-12
     - The 4,672 macro inputs need about 50 ps of hold each, two to five buffers, and scan shift
       adds more, so the block can grow by about 25,000 cells after the flow with no room planned
       for them.
     - moderate
     - Hold buffers are budgeted after synthesis and placed in the fences, HB delay cells are
       allowed, and the synthesis count sets ``NUM_BANKS``.
     - Run 01 (``NUM_BANKS`` = 8 from the synthesis count). Run 13: 123,665 cells after
       synthesis and 148,739 after routing, under the 170,000 ceiling.
   * - DR-13
     - The scanner reads an expired row while dispatch's count is zero. Updates to seven other
       rows follow, each with a read, so nothing drains. The eviction write enters in cycle 3 and
       four update writes in cycles 4 to 7: five writes for four entries.
     - serious
     - One more entry, beyond the regular ones, reserved for own work, one own-work write outstanding, own work only while
       the regular buffer is empty, and the reserved entry drains only when the regular buffer is
       empty.
     - Bank model (a variant that puts own work in the regular buffer goes above dispatch's
       count). Testbench case ``aging`` (old flows age while young ones update at full rate).
   * - DR-14
     - Two flows share a row and alternate, with N = 100. Each replacement restarts the count, so
       neither flow is ever sampled when a new flow starts at N, or both always are when it starts
       at 1.
     - moderate
     - A new flow starts at R = 1 + ((u x N) >> 16) with u from the central LFSR, carried on the
       dispatch bus. A flow that keeps its row is still sampled exactly every N-th packet.
     - Testbench case ``flows`` (two flows on one row, alternating, sample bits against the
       reference model).
   * - DR-15
     - One rate-limited session takes every copy unit while its units wait for tokens, and the
       other sessions' copies are all dropped.
     - moderate
     - A per-session count of held units and a reserve per session (8 after reset). A session
       beyond its reserve takes only units that no other session's unused reserve needs.
     - Copy model (free units always cover the unused reserves). Testbench case ``copybuf`` (a
       rate-limited session must not take the units of another).
   * - DR-16
     - One flow of one packet per cycle keeps its row for 0.2 s. Its 28-bit packet count wraps
       after 2^28 packets (the 40-bit byte count after about 110 s at 80 Gb/s), and its aging or
       replacement record then reports the count modulo 2^28 with nothing to show the wrap.
     - moderate
     - Interim records (type 5) when bit 27 of packets or bit 39 of bytes is set, as the
       specification gives in "Counter check". An update that hits sends the row it read and
       restarts the counts at its own packet, under the replacement record's room rule, and
       without room the record waits for the flow's next update. The aging scan sends the row and
       clears the counts with an own-work write. We worked through packets at 2^27 - 1, 2^27 and
       2^27 + 1, bytes at 2^39 - 1 plus a 16,383-byte packet, a scan and an update of one row one,
       two and three cycles apart, an update's record followed by an aging read, a flow read and a
       flow clear on either side of each, and a deferred record. Each gives one interim record, and
       the records add up to the packets sent less those that a clear discards. DR-13's seven
       updates behind a clear stay within the reserved entry. The worked
       table and the wrap bound (33,556,480 packets, 24.8 ms at one per cycle) recompute as
       stated. In the RTL the slot's kind field needs a third bit, and the clear must reach only
       the copy taken at B0, B1 and the buffer (``b3_new``), not the loop register, which no op
       reads behind an aging op. The loop then gains only the select term.
     - Testbench case ``counterwrap`` (rows loaded at and below each top bit in every bank, updates,
       the scanner's records with aging on, an update's record deferred with the export path full
       and then sent, every record, the totals and ``RECORD_DROPS`` against the reference model),
       which passes on the RTL with the counter check. An update two cycles behind the scan of its
       row is not in it. Bank model runs ``bank_counters`` and ``bank_stream`` (every count in
       exactly one record).
   * - DR-17
     - Flows A and B alternate on row 5 of bank 2 at one update per cycle with ``rec_tready``
       high. Dispatch never holds them, because each update supersedes the one before it. The
       three-entry slot holds one record when the next replacement reaches B2, and the grant that
       frees it comes too late for the room check, so every second replacement record is dropped.
     - moderate
     - The slot has four entries (READ_CREDITS + 2), and a record that is not a read enters while
       the slot holds at most one. Checked by hand: the slot depth table of the specification,
       the bound of four (at most two other records and READ_CREDITS reads), a grant in every cycle
       from the quadrant's four credits, eight records kept with ``rec_tready`` low (output queue
       2, landing queue 4, slot 2), and one drop for each lost cycle of a full stream (another
       bank's record, a register read response, ``rec_tready`` low for a cycle), after which the
       slot holds one again. In the RTL ``slot_count`` needs three bits, since two reads can
       bring the slot to four. The pointers stay at two bits.
     - Testbench case ``replaceburst`` (two flows alternating on one row with ``rec_tready`` high
       and no drop, the same with a register read and with ``rec_tready`` low for one cycle, a stop
       from idle with eight kept and the rest counted, two flow reads in the burst), which passes
       on the RTL with four entries. Bank model run ``bank_stream`` (no record refused while the
       stream keeps up), which fails with a slot of READ_CREDITS + 1.
   * - DR-18
     - The scanner's interim record is decided from the same age compare as an eviction. That
       compare sits on the bank path from ``b2_data`` to ``slot_count``, 21 levels and +24.5 ps at
       placement in run 06, the second worst in that run. Built as "top bit set and not expired"
       into the slot push, the scan rewind and the own-work write, the check adds gates in series
       after the compare on that path.
     - moderate
     - RTL decision. The push and the rewind of an aging op take "expired or top bit set" beside
       the compare, and only the record type and the kind of write (row invalid, or counts at 0)
       select on expired, at flop inputs. The update's check adds one term to the counters'
       select from the top bits and the slot count, ahead of the 40-bit sum, as the specification
       says.
     - Synthesis of the changed RTL, whose slacks take ideal clocks and wires by fan-out (bank 0,
       before the change in brackets): ``b2_data`` to ``slot_count`` +38.8 ps (+35.3 ps), the B2
       loop into ``b3_state`` +29.1 ps (+14.0 ps), and ``b2_data`` to ``scan_row`` -10.6 ps
       (+87.1 ps), where the rewind now selects the scan row. Planned: the next flow run reports
       these paths against run 06 and run 13.
   * - DR-19
     - The floorplan stage derives the outline from the area of the netlist it is given (the
       specification, "RTL freeze"). The frozen netlist (20,863.2 um2 of cells with scan flops
       and 15,730.2 um2 of macros) leaves 19 um2 of cell area before the stage adds a row. The
       fourth slot entry adds about 155 flops per bank, about 56 um2 as scan flops and about
       80 um2 with its multiplexers (an estimate at 0.36 um2 per scan flop), or about 650 um2 at eight
       banks. The stage would then make a
       die of about 361.8 x 180.9 um (65,450 um2), outside the frozen 64,250 to 64,300 um2.
     - serious
     - Decision needed before the RTL change lands. Either the floorplan stage takes the frozen
       outline as given and the utilization after the change (about 59.0% by this estimate, at
       the edge of the floorplan check's band of 1% around 58%) is stated, or the area is found
       elsewhere. The bank fences, sized from each bank's area, grow by about 115 um2 each inside
       the same die.
     - Decided: the floorplan stage takes the frozen die and core as fixed numbers, and the
       floorplan check holds the die to them and the utilization within 2% of 58%. Run 15 gives
       59.30% (cells 21,702.1 um2 with scan flops). The bank fences grew to 2,150 um2 and are
       filled to 73%, since at 70% the fences of banks 2 and 6 left 1 um of the middle band.
   * - DR-20
     - The counter check's tests load a row into the arrays of the macro models. The testbench
       also runs on the synthesized netlist, where the macro is one flat instance named
       ``g_bank[b].u_bank.u_ram_lo.u_macro`` (as the layout reports it in run 07), so a path
       written for the RTL hierarchy is not there. A row loaded with any last-seen time may also
       fall in the eviction window, and the scanner then sends an aging record in place of the
       interim record.
     - minor
     - The SRAM model has a backdoor (the ``fakeram_backdoor`` package in its model file). Each
       model instance finds its bank and half from its own instance name, which exists in the
       RTL, in the flattened design of the mutant runs and in the netlists, so the testbench
       names no path inside the block. ``counterwrap`` reads every loaded row back with a flow
       read and fails the run when it does not match.
     - ``counterwrap`` on the RTL (every bench run) and on the netlist (the sign-off command's
       netlist runs).
   * - DR-21
     - No testbench case sent an update that races the aging scan of its own row, and only the
       bank model covered it. Which op checks the row depends on the cycle in which the update
       reaches B0. An update that takes the cycle in which the scan would read, or that meets the
       aging read at B1, leaves the check to itself. One that follows the slot push at B2 or
       later must see the row evicted or its counts cleared. An expired flow could otherwise be
       both evicted and counted on, or a top bit could send two interim records.
     - moderate
     - Tests only. After a reset the scanner stands at row 0, turns on 5 cycles after the
       ``AGING_TIMEOUT`` write is accepted, and in a bank without other work reads row *r* at B0
       5 + *r* cycles after the write, while a descriptor reaches B0 5 cycles after acceptance.
       The case generator therefore aims each update at one cycle of the scan of its row. The
       reference model scans the row before the update when the update is 2 or more cycles
       behind the read, and after it otherwise.
     - Testbench case ``aging``, its last phases: a row expired or not, each with and without a
       top bit set, updated 0 to 5 cycles after the scan's read (the waiting scan, the macro read
       at B1, the push at B2, the own-work write at B3, the reserved entry's drain, and after it),
       and two rows whose own-work write waits in the reserved entry behind four other rows'
       writes until the update merges into it. Every verdict, record, flow read and counter is
       exact, in both configurations. A simulator run with a temporary probe in every bank
       confirmed each of the 26 aimed cycles at 8 and at 16 banks. With the model's boundary
       moved to 1 or to 3 cycles the run fails. It passes on the RTL. At 16 banks no run had
       reached a command write that merges into the reserved entry, and these phases now do, so
       coverage there is 100% of lines and branches (99.8% before).
   * - DR-22
     - The reference model's counter check was off, and the case generator added the interim
       records of ``counterwrap`` with helpers of its own, so the model did not predict the
       interim records of traffic or of the aging scan, and the helpers marked them as records
       that may be dropped.
     - minor
     - The model's check is on in every run, and a whole scan is the scanner's check of each row
       in turn. The generator only tells the model when an update finds no room in its bank's
       slot, and no interim record may be dropped.
     - Both case folders regenerated. ``counterwrap`` expects the same records as before, now
       from the model. With the model's check turned off it fails on its first interim record.
       Every run passes on the RTL in both configurations.
   * - DR-23
     - The proofs that mutants 107 and 110 change no output of their unit ran by k-induction on
       smtbmc with Yices. The bank's miter compares the B3 state of both copies, whose byte count
       is the 40-bit sum of the stored count and the packet length, and the installed Yices can
       pass a false property on a wide sum. Its PASS therefore did not show that the two sums
       agree.
     - moderate
     - The proofs run on smtbmc with z3 at depth 10, and a time-out (1,800 s), an unknown verdict
       or an error fails them. PDR on the bit-blasted miter (``abc pdr``, with z3 for the traces)
       proved the intake gate in 79 s but left the bank's proof undecided after 20 minutes, so
       k-induction decides. Both inductions also close at depth 6, in about 2 minutes each, but
       the self-test's counterexamples lie at steps 6 and 8. The self-test gains a change that
       drops the carry from bit 31 into bit 32 of the byte add in the mutant copy. The proofs read
       the RTL with the design file's defines, so ``make mutant-proofs CONFIG=primula16`` builds
       the 16-bank derivative, with the bank gate's proof on bank 15.
     - ``make mutant-proofs`` on commit ecc9b8f, with both configurations side by side:
       bank-gate passed in 149 s and intake-gate in 876 s at eight banks, and in 200 s and 923 s
       at 16 banks. ``make mutant-proofs-selftest`` fails every change with a counterexample from
       reset, ``result.sample`` at step 1 (4 s), the byte carry at step 8 (6 s) and
       ``write_data`` at step 6 (29 s). Yices fails the byte carry too, in 48 s, so that case
       does not show its fault. Sign-off's mutant check at 16 banks on the RTL of commit dbc0913
       caught 30 of 30 mutants over all modules and 19 of 20 in control logic. Its one survivor,
       112, is the intake gate's expression of 110, which the proof and ``make gate-rules
       CONFIG=primula16`` cover. The bank gate's expression was not drawn there, and the gate-rule
       check still catches its mutant in all 16 banks in every run.
   * - DR-24
     - Three register reads accepted back to back, then traffic to four other banks, with the
       export stream running. Dispatch held the third read at its head register until a read
       credit came back, which needs the first response to have left on the rec port, so the
       traffic got its verdicts 15 cycles after acceptance (21 behind three flow reads, and
       without bound with ``rec_tready`` low), with no bank contended.
     - serious
     - A read takes its credit at the intake when it is accepted, and ``desc_ready`` is low
       while both credits are out, so a read waits before its acceptance and nothing accepted
       waits behind it. Dispatch holds only for a bank's write buffer.
     - Testbench case ``export``, last phases (reads back to back in six mixes, each followed
       by traffic to four other banks, with the stream running and stopped; every verdict
       exactly 12 cycles). It fails on the RTL of release 1.2 at 15 and 21 cycles. Layout run 24.
   * - DR-25
     - The testbench judged a verdict's latency only for descriptors that the case generator
       marked exact, which were isolated probes, so the bench figure could not see a descriptor
       that waited behind another without bank contention, and DR-24 passed every run.
     - moderate
     - Every run judges every verdict that no bank hold delayed against 14 cycles, with a cycle
       model of dispatch's count in the testbench deciding which were held, and the figure is the
       worst judged latency at every bank.
     - Every run at both bank counts. On the RTL of release 1.2 every run fails; on the current
       RTL the worst judged latency is 12 cycles. The model's held cycles equal ``HOLD_CYCLES``
       in every run that holds.
   * - DR-26
     - Both modes held ``scan_en`` by case analysis, so no setup or hold check started at
       ``scan_en`` and its buffer tree to every scan-enable pin and clock gate was timed
       nowhere.
     - moderate
     - The shift constraints leave ``scan_en`` free with the tester's budget, so its edges into
       and out of shift are timed at every scan-enable pin and clock gate against the 10 ns
       clock. The functional constraints still hold it at 0.
     - Layout run 24 and its sign-off (runs/24).

Routed bus plan
---------------

The routed bus plan is its own generated document, the Primula-MSU bus plan, which ``make
bus-plan`` writes from the routed database of the run it names. Its section "Hops" gives the width,
layers, repeaters, hold cells, wire length and worst setup slack of every hop, and its section
"Passing the keep-out" how each bus passes the keep-out. It covers DR-10 and DR-12 for run 21.

In run 21 one hop is longer than the planned 200 um between stations: the packet data's write to
the copy-buffer SRAMs reaches 222.7 um and meets timing with 179.3 ps to spare, so no station was
added. The tightest hops are the mirror output to its ports (11.9 ps), the record output to its
ports (12.2 ps) and the descriptor intake (17.3 ps), with the packet data intake at 26.0 ps. Since
run 21 the bus plan reads the port budgets after the extracted wires, as the flow's ECO and
sign-off do (runs/21). In run 20, read before them, the tightest were the descriptor intake
(10.9 ps), the mirror output (11.9 ps) and the packet data intake (12.9 ps), and in run 18 10.5,
12.6 and 13.1 ps. In
run 15 they were the descriptor intake (5.9 ps)
and the packet data intake (16.4 ps), with the mirror output at 39.5 ps. All three count their port
budgets from the registers' mean clock arrival. The packet data and mirror hops carry most of the
hold cells (1,477 at the packet data intake, 601 into the macros and 1,212 at the mirror ports in
run 21), as
DR-12 expected for paths into and out of the copy buffer.

IR drop per rail
----------------

Static drop from the sign-off command at the workload's power, with the block fed at its M9
supply pins. The register files draw about 9.6 mW each in that run (their Liberty clock energy
and the specification's 2.0 mW estimate), so the copy-buffer column is the block's hot spot.

==================================================  ==============  ==============
Layout                                              VDD             VSS
==================================================  ==============  ==============
run 09, M8 and M9 straps every 27 um                5.46%           9.70%
run 09's RTL, M8 and M9 every 13.5 um               7.06%           5.20%
run 10 (frozen RTL), M8 and M9 every 13.5 um        6.73%           not finished
run 11, M6 2.7 um, M9 6.75 um, register-file M5     2.18%           1.83%
run 13, the same grid                               2.17%           1.86%
run 15 (RTL after DR-16 and DR-17), the same grid   2.02%           1.83%
run 18 (release 1.0), the same grid                 1.77%           1.88%
run 20 (clock ECO stage), the same grid             1.75%           1.88%
run 21 (port budgets after extraction), same grid   1.75%           1.88%
==================================================  ==============  ==============

The limit is 3% (21 mV). Run 11's worst points are still at the copy-buffer column (15.3 mV on
VDD beside the east register files, 12.8 mV on VSS at a macro clock buffer there); runs/11 gives
the grid trials. Run 13 reads 15.2 mV on VDD and 13.0 mV on VSS, run 15 14.2 mV and 12.8 mV, run
18 12.4 mV and 13.1 mV, and runs 20 and 21 12.2 mV and 13.1 mV (the worst node voltages of the sign-off
run's ``ir`` output).
