Primula-MSU release 1.0
=======================

Release 1.0 is the eight-bank Primula-MSU block as laid out in run 18: 32 SRAM macros, 127,703
cells after synthesis and 152,827 after routing, on the frozen die of 358.56 x 179.28 um at
1.35 GHz. ``make signoff SIGNOFF_FLAGS=--release`` on commit 65e8fb2, from a clean checkout with an
empty build folder, rebuilt the layout and its views bit for bit and ran ``signoff run
signoff/primula.toml --release`` on them: SIGNOFF PASS, 30 checks passed, nothing pending. The
project's own checks in the same run passed, and the whole run took 131 minutes on 15 cores. The
run records are in ``runs/`` (runs/17 and runs/18 for this layout).

Contents
--------

The views are made by ``make views`` and gathered with a manifest of names, sizes and sha256 by
``make handoff`` into ``build/handoff``. The LEF abstract and the Liberty views are also committed
in ``views/``, and the sign-off command checks that they equal the ones just built.

=========================  ==============================  ==========================================
View                       File                            Notes
=========================  ==============================  ==========================================
GDS                        ``primula.gds``                 cells and SRAMs merged from the kit's GDS
LEF abstract               ``primula.lef``, ``views/``     pins as placed, M9 supply pins,
                                                           obstructions; keep-out open on M1 to M4
Liberty, SS, TT, FF        ``primula_CORNER.lib``,         one session per corner, no driver on
                           ``views/``                      ``clk``; read back within 1 ps
Netlist                    ``primula.v``                   routed, without taps and fill; proved
                                                           equal to the RTL
SPEF, SS, TT, FF           ``primula_CORNER.spef``         the routed design's extraction (the kit
                                                           has one set of rules, so all three equal)
SDC, func and scan_shift   ``primula_MODE.sdc``            port budgets resolved on the routed tree
=========================  ==============================  ==========================================

The documents that go with them:

=================================  ===========================================================
Document                           Contents
=================================  ===========================================================
Primula-MSU specification          function, interfaces, floorplan, clocking, sizes as built
Primula-MSU interface              cycle-level behaviour at every port
specification
Primula-MSU integration notes      outline, keep-out, pins, clock, reset, scan, power, verdict
                                   latency, boundary budgets, hold in a flat chip run
Primula-MSU bus plan               every long bus, hop by hop, from the routed database
Design review                      findings on the plan and on the changes after freeze
``reports/``                       worst paths per mode and corner, clock arrivals by group,
                                   power by group, IR drop with its worst points and a map
``runs/``                          the record of every run that decided something
=================================  ===========================================================

Results
-------

===========================================  ==================  ==========================================
Item                                         Limit               Release 1.0 (run 18)
===========================================  ==================  ==========================================
Verdict latency, uncontended                 at most 14 cycles   12 cycles at every bank
Descriptor rate, 16,384-descriptor workload  1.0 per cycle       1.0, no hold
Mirror burst rate                            1.0 per cycle       1.0 (320 beats in 320 cycles)
Record drops with ``rec_tready`` high        0                   0 of 3,701 replacements
Setup, func, SS / FF                         >= 0                +16.1 / +151.9 ps
Hold, both modes, SS / FF                    >= 0                +11.6 / +6.9 ps
Setup, scan_shift, SS                        >= 0                +7.54 ns
Clock slew at register pins, TT              at most 60 ps       42.8 ps
Static IR drop, VDD / VSS                    within 3%           1.77% / 1.88%
Die                                          frozen              358.56 x 179.28 um (64,282 um2)
Cells after synthesis / after routing        at most 170,000     127,703 / 152,827
Utilization, frozen outline / after routing  58% within 2%       59.30% / 62.90%
SLVT share of cells                          at most 32%         5.5%
Router DRC / global-route overflow           0 / 0               0 / 1 track (listed miss)
===========================================  ==================  ==========================================

Timing and IR figures are those of the sign-off command's release run. The bench figures come from
the testbench that the sign-off command runs, and the layout figures from the flow's own reports
(runs/18). The SRAMs and register files are abstract models, so their timing, their access power
and the power and IR figures that include it are estimates.

Known weaknesses
----------------

Clock balance
    The bank groups of the gated clock tree arrive up to 25.3 ps after the ungated registers at SS
    (bank 2; bank 0 +20.8 ps, banks 3, 6 and 4 +12.2 to +14.3 ps), against the 10 ps aimed at.
    The clock-tree stage balances the gates on estimated wires, and routing moved every bank group
    7 to 13 ps later against the ungated registers. runs/17 traces the error to the estimate's
    clock wire, which is higher in capacitance than the routed clock nets and lower in resistance
    than their leaves. The sign-off checks of port-register skew, setup and hold pass with it.

Global-route overflow
    The global route ends 1 track over the adjusted capacity on one gcell edge at the keep-out's
    west edge. The edge keeps free tracks and the detailed route has no violation. The route check
    lists it as a miss (``tests/route_misses.txt``).

Hold in a flat chip run
    Hold at FF is +6.9 ps in the block's sign-off. A chip run that times the block flat may read
    4 to 6 ps less, leaving about 1 to 3 ps (Primula-MSU integration notes, "Hold in a flat chip
    run").

Clock-gate rules and mutants
    The sign-off bench may only use the ports, where a gate held open changes nothing. The
    project's own gate-rule check (``make gate-rules``) binds a probe into every clock-gate cell
    and checks the bank gates and the copy fill's intake gate against their rules in all 12
    testbench runs. On commit 36b87f5 every run passed on the RTL, and the check caught the two
    drawn mutants that survive sign-off's mutant check, 107 (bank gate) and 110 (intake gate), in
    every run. Sign-off still lists both as survivors, and a k-induction proof shows that neither
    changes an output of its unit (``make mutant-proofs``). The bank's proof assumes that its write
    buffer and record slot never overflow, which dispatch's credits ensure and the testbench
    asserts. The intake gate's rule is also asserted in the RTL, and the bank gate's is not. The
    check does not judge a bank gate between reset and a quiet period, so the rule that it stays
    open while the bank holds an operation rests on the testbench's checks at the ports.

Equivalence
    The project's proofs of the netlists run with ``scan_en`` held low, so scan mode rests on the
    scan shift test through all 16 chains. The sign-off command's equivalence of the RTL notes
    that 27 of 108,857 compare points (the key hash's entry registers) rest on 20,000 random
    cycles.

Late verdicts
    A descriptor that dispatch holds gets its verdict late by the held cycles, which can pass the
    match-action stage's 14-cycle reorder window. Dispatch holds a descriptor whose bank's write
    buffer might be full, which needs seven or more updates to one bank within about ten cycles,
    and the workload sees none. It also holds a register or flow read at its head register while
    both read credits are out, and that needs no bank contention. Three back-to-back register reads
    put the third read and every descriptor behind it at 15 cycles, three flow reads at 21 cycles,
    and with ``rec_tready`` held low they wait until the stream moves. ``HOLD_CYCLES`` counts both
    kinds of hold. The chip team is asked to confirm that a late verdict is accepted.

Views
    The Liberty views agree with the block within 1 ps at its own operating point only (zero input
    slew, 4 fF per output); the SS clock-to-output of ``mir_tvalid`` differs by 0.95 ps. Their
    clock-to-output arcs carry no derate, so a top must apply the block's 5% cell derate and a
    propagated clock. The kit has one set of extraction rules, so the three SPEF views are one
    extraction. The SDC and SPEF views are not read back on their own. The LEF abstract leaves the
    keep-out open on M1 to M4 and obstructed above, and how the monitor's wires reach it is not
    agreed.

Port registers
    The packet-data intake and mirror output registers were not placed at their pins by region.
    Their hops keep 13.1 and 12.6 ps of setup slack (Primula-MSU bus plan).

Reference model and tests
    The reference model's counter check is off by default, and the case generator computes the
    interim records of the counter test with its own helpers. No test sends an update that races
    the aging scan of its row; the Murphi bank model covers that case.

Record
    ``runs/signoff.csv`` holds run 18's figures, from a run of the sign-off command with
    ``--record`` on the same layout (SIGNOFF PASS). The release run compared run 18 with run 15's
    record, since the command records only in a run of its own, and found all 29 figures within
    2%. Its figures and the record run's are the same.

Port registers and the clock window
    The worst port register lies 29.5 ps from the registers' mean arrival at SS, inside the
    37.0 ps that sign-off allows but 7.5 ps from its edge, where 15 ps was aimed at.

Release 1.1
-----------

Release 1.1 is the layout of run 20, which is release 1.0's flow with a clock ECO
stage after the detailed route. That stage has the router even out the routed clock tree on its
extracted wires and reroutes it (runs/20). The committed views, ``reports/``, the bus plan, the
integration figures and the picture are run 20's. ``make signoff SIGNOFF_FLAGS="--record -j 6"``
on commit 3fa50e5, from a clean checkout with an empty build folder, rebuilt the layout bit for
bit and gave SIGNOFF PASS with 29 checks passed and lock passed, and ``runs/signoff.csv`` now
holds its figures. ``signoff run signoff/primula.toml --release -j 6`` on the same build gave
SIGNOFF PASS, 30 checks passed and nothing pending, with all 29 figures within their tolerance of
the record.

===========================================  ==================  ==================  ==================
Item (sign-off unless named)                 Aim or limit        Run 18 (1.0)        Run 20
===========================================  ==================  ==================  ==================
Setup, func, SS                              >= 0, aim +10 ps    +16.1 ps            +7.4 ps
Hold, FF, both modes                         >= 0, aim +5 ps     +6.9 ps             +6.4 ps
Gated groups from the ungated mean, SS       aim within 10 ps    -6.5 to +25.3 ps    -3.3 to +9.0 ps
(flow's clock report)
Worst port register from the mean, SS        within 37.0 ps,     29.5 ps             18.3 ps
                                             aim 15 ps inside
Clock skew over the registers, SS            none                65.9 ps             43.8 ps
Worst register clock slew, TT                at most 60 ps       42.8 ps             41.5 ps
Static IR drop, VDD / VSS                    within 3%           1.77% / 1.88%       1.75% / 1.88%
Cells after routing                          at most 170,000     152,827             153,151
===========================================  ==================  ==================  ==================

Run 20 closes the weaknesses "Clock balance" and "Port registers and the clock window" above, and
the port-register regions of "Port registers" were tried and taken out (runs/19). It opens two
others. Setup at SS misses its 10 ps aim by 2.6 ps on the ``desc_valid`` input path, where the
flow reads +10.9 ps, because the flow and sign-off pick different reference registers for the
port budgets. The clock ECO stage also acts only where the routed setup is already short, since
the router's clock repair takes back any step that makes a met check fail. Hold at FF is 0.5 ps
lower than in release 1.0, which leaves about 0.4 to 2.4 ps in a flat chip run.

Release 1.2
-----------

Release 1.2 is the layout of run 21, which is release 1.1's flow with the timing ECO, the finish
stage and the hand-off SDC reading the port budgets again after each extraction (runs/21). The
port budgets count from the register whose clock arrives nearest the mean, and the flow had picked
it before its parasitics were loaded, so its ECO repaired against budgets that sign-off does not
use. The committed views, ``reports/``, the bus plan, the integration figures and the picture are
run 21's. ``make signoff SIGNOFF_FLAGS="--record -j 6"`` on commit 8f2fc86, from a clean checkout
with an empty build folder, rebuilt the layout and the committed views and gave SIGNOFF PASS with
29 checks passed and lock passed, and ``runs/signoff.csv`` now holds its figures.
``signoff run signoff/primula.toml --release -j 6`` on the same build gave SIGNOFF PASS, 30
checks passed and nothing pending (not applicable: frozen, antenna, levels, faults), with all 29
figures within their tolerance of the record. It took 122 minutes, with a CI run beside it.

===========================================  ==================  ==================  ==================
Item (sign-off unless named)                 Aim or limit        Run 20 (1.1)        Run 21
===========================================  ==================  ==================  ==================
Setup, func, SS                              >= 0, aim +10 ps    +7.4 ps             +12.4 ps
Setup, func, TT / FF                         >= 0                +98.9 / +140.8 ps   +113.1 / +148.3 ps
Hold, FF, both modes                         >= 0, aim +5 ps     +6.4 ps             +6.4 ps
Gated groups from the ungated mean, SS       aim within 10 ps    -3.3 to +9.0 ps     -3.3 to +9.1 ps
(flow's clock report)
Worst port register from the mean, SS        within 37.0 ps,     18.3 ps             18.3 ps
                                             aim 15 ps inside
Clock skew over the registers, SS            none                43.8 ps             43.9 ps
Worst register clock slew, TT                at most 60 ps       41.5 ps             41.5 ps
Static IR drop, VDD / VSS                    within 3%           1.75% / 1.88%       1.75% / 1.88%
Cells after routing                          at most 170,000     153,151             153,115
===========================================  ==================  ==================  ==================

Run 21 closes the setup weakness of release 1.1: setup at SS is 2.4 ps above its 10 ps aim, and
its worst path now lies inside the block, from ``u_key_hash.head_rule[16]`` into dispatch's
product register. The flow and sign-off still name different reference registers, each nearest
the mean arrival on its own extraction (the hand-off SDC names the flow's), so an
input path's slack can differ by a few ps between them. For an output budget the flow's timing
takes the reference register's early clock arrival and sign-off its late one, so sign-off reads
output paths about 49 ps better (``mir_tdata[171]``: +61.2 ps against the flow's +11.9 ps). The
flow repairs against its own, stricter reading. The clock tree, hold and the other weaknesses are
those of release 1.1.

Release 1.3
-----------

Release 1.3 is the layout of run 24. Three findings on release 1.2 changed the RTL, the testbench
and the shift constraints, and the block was laid out again with release 1.2's flow (runs/24):

* A register or flow read now takes its read credit at the intake when it is accepted, and
  ``desc_ready`` is low while both credits are out. A read therefore waits before its acceptance,
  dispatch holds only for a bank's write buffer, and no accepted descriptor is late without bank
  contention (design review DR-24). The "Late verdicts" entry above describes the releases before
  this change.
* Every testbench run judges every verdict that no bank hold delayed against 14 cycles (DR-25).
* The shift constraints leave ``scan_en`` free, so its tree is timed against the 10 ns clock
  (DR-26).

The committed views, ``reports/``, the bus plan, the integration figures and the picture are run
24's. ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on commit 7c688fc, from a clean checkout with
an empty build folder, rebuilt run 24's layout bit for bit (``final.def`` sha256 afb725a8...) and
its views. Its sign-off run was stopped early to leave memory to the release run, so
``runs/signoff.csv`` still holds the figures of the record run on run 24's first build. That run's
one failed check was the gate-level simulation of a testbench that changed while it ran (runs/24).
``signoff run signoff/primula.toml --release -j 6`` on the rebuilt layout gave SIGNOFF PASS, with
29 checks passed and nothing pending (not applicable: lock, frozen, antenna, levels and faults), and all
28 figures within their tolerance of the record. It took 208 minutes, with a CI run and the project's own checks beside it. Lock was not applicable
in that run because the clean checkout lay where the command finds no lock to compare with.
``signoff lock`` on the same commit in the working checkout gave LOCK PASS. The project's own checks (the
scan shift through all 16 chains of both netlists, the reset check, the design figures, the
latency check, the mutant proofs, the gate-rule check, the view read-backs and every self-test)
passed on the same rebuild.

===========================================  ==================  ==================  ==================
Item (sign-off unless named)                 Aim or limit        Run 21 (1.2)        Run 24
===========================================  ==================  ==================  ==================
Verdict latency without bank contention      at most 14 cycles   12 on probes, 15    12 on every
(bench)                                                          to 21 behind reads  verdict not held
Setup, func, SS                              >= 0, aim +10 ps    +12.4 ps            +12.7 ps
Setup, func, TT / FF                         >= 0                +113.1 / +148.3 ps  +106.0 / +148.6 ps
Hold, FF, both modes                         >= 0, aim +5 ps     +6.4 ps             +6.9 ps
Setup, scan_shift, SS                        >= 0                +7.54 ns            +5.67 ns
                                                                 (``scan_en`` held)  (``scan_en`` timed)
Gated groups from the ungated mean, SS       aim within 10 ps    -3.3 to +9.1 ps     -5.7 to +5.7 ps
(flow's clock report)
Worst port register from the mean, SS        within 37.0 ps,     18.3 ps             11.8 ps
                                             aim 15 ps inside
Clock skew over the registers, SS            none                43.9 ps             39.0 ps
Worst register clock slew, TT                at most 60 ps       41.5 ps             30.0 ps
Static IR drop, VDD / VSS                    within 3%           1.75% / 1.88%       2.02% / 1.76%
Cells after synthesis / after routing        at most 170,000     127,703 /           128,143 /
                                                                 153,115             154,907
===========================================  ==================  ==================  ==================

Run 24 keeps release 1.2's setup and hold aims and closes its late verdicts for reads. Reads now
cost intake cycles instead: while two reads await their responses ``desc_ready`` is low for every
kind of descriptor, so a pair of register reads costs about 9 cycles of intake and a pair of flow
reads about 15 on an idle export stream, and with ``rec_tready`` held low the intake stops after
two reads until the stream moves. The scan enable's tree now meets setup by +5.67 ns and hold by
+39.9 ps at FF at the scan-enable pins. The clock tree, the global-route overflow and the other
weaknesses are those of release 1.2.
