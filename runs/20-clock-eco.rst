20 Clock tree evened out after routing
======================================

Run 20 is the flow of commit 3fa50e5 at 8 threads on the RTL of run 15. It is run 18 up to the
detailed route, bit for bit, and then adds a clock ECO stage (``flow/clock_eco.tcl``) before the
timing ECO.

Cause
-----

In run 18 five of the eight bank groups arrived more than 10 ps after the ungated registers at SS
(bank 2 +25.3 ps, bank 0 +20.8 ps), and the worst port register, ``reserved_state[72]`` of bank 2,
lay 29.4 ps after the registers' mean. The clock-tree stage balances the gates on estimated wires,
which misjudge a branch by up to 13 ps (runs 17 and 18), and its taps move a gate in steps of a
buffer's delay. A trial of the same taps on the routed tree of run 18, each judged on extracted
wires, bore this out: the only tap it kept (bank 2, from ``clknet_2_0__f_clk``) loaded that net and
made banks 0, 3, 4 and 6 each 2.5 ps later, and no other tap or buffer size lowered the offsets by a
tenth. Bank 0's best tap moved it from +20.7 to -8.9 ps, and the buffers behind its gate changed it
by 1 to 5 ps at best.

Fix
---

The new stage reads the routed design with its extracted wires and has the router's own clock
repair even out the tree (``tools/README.rst``). It resizes and moves clock cells and reconnects
their loads, reroutes what changed, and keeps a round only where the skew falls. The tree is judged
at SS. With the FF scenes loaded too, the repair undid its first round because FF hold went from
+3.2 to -0.7 ps, although that round brought the register skew from 65.9 to 42.9 ps. The timing ECO
after it repairs hold at FF anyway.

The first round changed 1,183 clock cells and connections and was kept. The second made the skew
worse and was undone. The detailed route of the 1,217 nets that lost their wires ended with no
violation. The stage takes about 3 minutes.

Clock
-----

==============================================  ==================  ==================
Registers at SS, routed (flow's clock report)   Run 18              Run 20
==============================================  ==================  ==================
Ungated, mean                                   410.8 ps            427.6 ps
Bank groups, offset from the ungated mean       +3.4 to +25.3 ps    -1.0 to +6.7 ps
Copy and mirror groups, offset                  -6.5 to +0.9 ps     -3.3 to +9.0 ps
Groups more than 10 ps off                      5 (banks 0, 2, 3,   none
                                                4, 6)
All registers, first to last                    395 to 461 ps       409 to 452 ps
Skew over all registers                         65.9 ps             42.9 ps
SRAM clock pins after the registers' mean       +13.1 ps            +22.4 ps
Worst port register from the mean               +29.4 ps            -18.4 ps
Groups at FF, offset from the ungated mean      -6.0 to +19.8 ps    -9.0 to +8.8 ps
==============================================  ==================  ==================

The registers behind the copy buffer's write gate come 9.0 ps after the ungated mean, the largest
offset, and bank 0 6.7 ps. The worst port register is now an early one, ``slot_state[3][80]`` of
bank 2, 18.4 ps before the mean, which leaves 18.6 ps of the 37.0 ps window. The repair made the
whole tree about 17 ps later (ungated mean 427.6 ps) and the SRAM clock pins 22.4 ps later than
the registers, against 13.1 ps. The port registers that the clock-tree stage moves to other leaves
are still moved.

The repair takes back any step that makes a met setup or hold check fail, also when it is judged
by skew. In run 20 it could act only because setup at SS was already 10.7 ps short in its session
before it started. A trial of the same flow without the port-register moves of the clock-tree
stage (at 4 threads, from run 20's placement) reached the clock ECO stage with setup met at
+6.9 ps. There the repair's round would have missed setup by 2.1 ps and hold by 3.2 ps, so it was
taken back whole, and bank 2's group stayed 27.9 ps after the ungated mean. The stage therefore
does not even out a tree whose routed timing is already met, and whether the moves are still
needed is not settled.

Timing
------

==========================================  ==================  ==================
Flow, extracted                             Run 18              Run 20
==========================================  ==================  ==================
Setup, func, SS / hold, FF, before the ECO  -3.3 / +3.2 ps      -4.4 / -3.5 ps
Setup, func, SS / FF, after the ECO         +10.5 / +146.4 ps   +10.9 / +148.3 ps
Hold, SS / FF, after the ECO                +11.4 / +6.8 ps     +9.1 / +6.6 ps
Setup, scan_shift, SS                       +7.56 ns            +7.53 ns
Global-route overflow, last route           1 track             1 track
Router violations                           0                   0
Cells after routing                         152,827             153,151
SLVT share of cells                         5.5%                5.5%
Utilization after routing                   62.90%              62.84%
==========================================  ==================  ==================

Before the timing ECO the evened-out tree left setup at SS 4.4 ps short (run 18: 3.3 ps) and hold
at FF 3.5 ps short (run 18: +3.2 ps). The timing ECO repaired both, and the routed design has 324
more cells than run 18's. The global route is the same as
in run 18, so its one track over the adjusted capacity stays a listed miss of the route check.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on commit 3fa50e5, from a clean checkout with an
empty build folder, rebuilt run 20's layout bit for bit (``final.def`` sha256 659f8834...) and ran
``signoff run signoff/primula.toml --record -j 6`` on it: SIGNOFF PASS, 29 checks passed, lock
passed, not applicable: frozen, antenna, levels, faults and record (the run wrote
``runs/signoff.csv``). The command took 98 minutes, and every project check after it passed.
``signoff run signoff/primula.toml --release -j 6`` then ran on the same build folder, with a CI
run beside it: SIGNOFF PASS, 30 checks passed, nothing pending (not applicable: frozen, antenna,
levels, faults), and its record check found all 29 figures within their
tolerance of the record. It took 108 minutes.

==========================================  ==================  ==================
Extracted, 5% OCV                           Run 18              Run 20
==========================================  ==================  ==================
Setup, func, SS / TT / FF                   +16.1 / +110.4 /    +7.4 / +98.9 /
                                            +151.9 ps           +140.8 ps
Hold, both modes, SS / FF                   +11.6 / +6.9 ps     +9.3 / +6.4 ps
Setup, scan_shift, SS                       +7.54 ns            +7.53 ns
Worst register clock slew, TT               42.8 ps             41.5 ps
Worst port register from the mean, SS       29.5 ps             18.3 ps
Clock skew over the registers, SS           65.9 ps             43.8 ps
Mean clock arrival at the registers, SS     417.4 ps            428.7 ps
Static IR drop, VDD / VSS                   1.77% / 1.88%       1.75% / 1.88%
Power at the workload (SRAMs estimated)     330.4 mW            328.9 mW
Routed wire                                 1,138,178 um        1,140,254 um
Verdict                                     SIGNOFF PASS        SIGNOFF PASS
==========================================  ==================  ==================

The worst setup path at SS is now the input path from ``desc_valid`` into
``u_desc_ingress.intake_data[163]``, +7.4 ps, which the flow reads +10.9 ps. Both count its input
budget from a reference register nearest the mean clock arrival, but the flow's stages pick it
when they read the constraints, before their parasitics are loaded, and sign-off picks it on its
own extracted wires. In run 18 the same difference went the other way, and sign-off read
+16.1 ps where the flow read +10.5 ps. Sign-off's reference is
``g_bank[6].u_bank.b0_request[80]``, whose clock arrives at 458.1 ps. A session on run 20's final
database that read the constraints after the extraction (a second read, or the SPEF read before
the first, gave the same) picked a reference at 460.8 ps and read the input path at +4.4 ps and
the worst output path (``mir_tdata[345]``) at +4.7 ps, where sign-off reads +52.1 ps. On
extracted wires the flow is therefore the stricter of the two, and an ECO stage that reads its
port budgets after the extraction would see this path below its 12 ps repair margin, which the
present one did not. The 10 ps aimed at for setup at SS is missed by 2.6 ps.

A trial made that change in the ECO and finish stages (``read_constraints`` after each
extraction) and ran both from run 20's clock ECO database at 4 threads. Before the repair the flow
read setup at SS -11.4 ps (run 20: -4.4 ps), and after it +11.9 ps on the stricter reference, at
``mir_tdata[171]``, with hold at FF +6.6 ps and 153,115 cells. The trial was not signed off here;
the change went into the flow afterwards, and run 21 (runs/21) is that flow, signed off.

The worst hold path at FF runs from ``g_bank[3].u_bank.entry_state[0][12]`` into its SRAM's write
data (+6.4 ps), and at SS between scan neighbours in bank 6 (+9.3 ps). The worst port register is
``g_bank[2].u_bank.slot_state[3][80]``, 18.3 ps before the mean.
