26 Threshold swaps on the late paths of the 16-bank derivative
==============================================================

Run 26 is the 16-bank derivative built by the flow of commit 7646a0a at 8 threads. It starts from
run 25's routed clock ECO database (the same ``clock_eco.odb``, which run 25 built from an empty
build folder) and redoes the timing ECO and the finish stage. The stages before them have the same
inputs at this commit as in run 25. Synthesis ran again in this build folder after the trials
below and wrote the same netlist.

Cause
-----

In run 25 the ECO's setup repair stopped after three rounds, because its next round gained less
than it cost (the round was taken back), with 59 endpoints still short on estimated wires. Its
hold repair then added 2,464 hold cells, the incremental route rewired about 7,300 nets, and
sign-off read five internal endpoints up to 1.9 ps short at SS. Two settings of the router's own
repair were tried on run 25's clock ECO database and changed nothing that mattered: going on to
close the endpoints within reach while others stay missed gave the same result to the last
cell (-10.1 ps, TNS -139.7 ps), and pricing 1% of the period at 20% of cell area, as the repair's
message advises, resized 217 cells in place of 201 and finished at -10.9 ps (TNS -161.5 ps).
Neither was kept.

Fix
---

The paths that stay short run through RVT logic cells (the key hash's match logic into the head
register, a bank's record slot into quadrant 0's record station, bank registers into their SRAMs).
The flavours of an ASAP7 cell share its footprint and pins, so a swap needs no new wire. At 16
banks the ECO stage now ends, on the routed and extracted design, with
``scripts/late_path_swap.tcl``: each logic cell of a path under 12 ps of setup slack at SS takes
the next faster flavour (R to L, then L to SL), and a swap after which a hold check at FF through
the cell is under 5 ps and worse than before is taken back. Registers, clock gates and the clock
network are left alone, so no clock pin changes. The eight-bank block does not run it.

Result
------

==========================================  ================  ================
Flow, SS func (hold at FF)                  Run 25            Run 26
==========================================  ================  ================
Cells swapped (three rounds)                none              1,037 + 71 + 9
Taken back for hold                         none              0
Setup after the ECO and finish / TNS        -10.1 / -139.7    -10.2 / -73.4
Hold at FF after the finish                 +4.5              +4.5
Setup in scan_shift, SS                     +6.15 ns          +6.15 ns
Gated groups from the ungated mean          -9.5 to +15.4     -9.5 to +15.4
Register skew, SS                           45.9 ps           45.9 ps
Cells after routing                         258,456           258,456
SLVT share                                  9.0%              9.1%
Global-route overflow, last route           2 tracks          2 tracks
Router violations                           0                 0
==========================================  ================  ================

Sign-off's slack check alone (``signoff run signoff/primula16.toml --only slack -j 4``) read
the routed layout of run 26 at SS in the functional mode and was then stopped, to leave memory for
a CI run beside the eight-bank release run, so TT, FF and the shift mode were not read:

==========================================  ================  ================
Sign-off timing, func, SS                   Run 25            Run 26
==========================================  ================  ================
Setup                                       -1.9 ps           -1.4 ps
Hold                                        +10.8 ps          +10.8 ps
==========================================  ================  ================

Every internal endpoint that missed in run 25 now passes. The five worst endpoints of the report
are all port paths: ``pb_req_ready`` into four of the copy allocation's ``pb_req_data``
registers (-1.4, -1.0, -0.7 and -0.1 ps) and ``mir_tready`` into one mirror output register
(``mir_tdata[293]``, -0.8 ps). Their logic cells are SLVT already, so the swap cannot help them.
Each path fans the ready input out to a wide register through a 32-load buffer and an AO32x1 at
the register, and the capturing registers are clocked at about the ungated mean: the clock-tree
stage's late band found no leaf within 40 um for most of the ``pb_req_data`` registers ("has no
leaf to move to" in the stage's log). The flow reads these paths 2.1 ps short at worst and the
record outputs about 10 ps short, which sign-off, counting the output budgets from the reference
register's late arrival, passes.

Not run: the rest of sign-off, the equivalence of the routed netlist, IR drop, and port-register
and TT slew readings.
