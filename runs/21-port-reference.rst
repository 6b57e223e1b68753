21 Port budgets read on extracted wires
=======================================

Run 21 is the flow of commit afa0201 at 8 threads on the RTL of run 15. Its stages up to the
clock ECO are run 20's, unchanged in their scripts and inputs, and it changes only when the timing
ECO, the finish stage and the hand-off SDC read the constraints.

Cause
-----

Sign-off read setup at SS +7.4 ps on run 20, on the input path from ``desc_valid`` into
``u_desc_ingress.intake_data[163]``, where the flow read +10.9 ps (runs/20). The constraints give
every port its budget from a reference register, the one whose clock arrives nearest the mean
arrival of all registers (``at_mean_arrival`` in ``constraints/``). The flow's stages read the
constraints when they load the design, before the parasitics, so they picked the reference on
estimated clock wires (``u_copy_alloc.pb_req_data[1]`` in run 20), while sign-off picks it on its
extracted wires (``g_bank[6].u_bank.b0_request[80]``, 458.1 ps). The timing ECO therefore
repaired against a budget that sign-off does not use. Read after the extraction, the flow picks
a register at 460.8 ps and is the stricter of the two (runs/20).

Fix
---

The timing ECO reads the constraints again after each extraction (``flow/eco.tcl``), so that it
repairs against the reference that the extracted clock tree gives. The finish stage does the same
after its final extraction (``flow/finish.tcl``), and the hand-off SDC is written after the final
SPEF has been read (``flow/views.tcl``; the abstract view now depends on ``final.spef`` in the
Makefile). A second read replaces the reference and its port delays: a session on the routed
database found one input and one output delay per port after it, not two.

Timing
------

==========================================  ==================  ==================
Flow, extracted                             Run 20              Run 21
==========================================  ==================  ==================
Port reference register after the ECO       ``u_copy_alloc.``   ``g_bank[5].u_bank.``
                                            ``pb_req_data[1]``  ``entry_state[3][78]``
Setup, func, SS / hold, FF, before the ECO  -4.4 / -3.5 ps      -11.4 / -3.5 ps
Setup, func, SS / FF, after the ECO         +10.9 / +148.3 ps   +11.9 / +148.4 ps
Hold, SS / FF, after the ECO                +9.1 / +6.6 ps      +9.1 / +6.6 ps
Setup, scan_shift, SS                       +7.53 ns            +7.54 ns
Cells after routing                         153,151             153,115
SLVT share of cells                         5.5%                5.6%
Global-route overflow, last route           1 track             1 track
Router violations                           0                   0
==========================================  ==================  ==================

Before the repair the flow now reads setup at SS 11.4 ps short (run 20: 4.4 ps, on the earlier
reference). The repair brought it to +11.9 ps, at the mirror output ``mir_tdata[171]``: its
register's clock arrives at 454.9 ps, the path passes the port inverter, two hold cells and the
port cell, and the output budget counts from ``g_bank[5].u_bank.entry_state[3][78]``. The clock
tree is that of run 20, since the clock ECO stage comes before the timing ECO: ungated mean
427.6 ps at SS, gated groups -3.3 to +9.1 ps (run 20: +9.0 ps; the ECO's cell changes move the
copy buffer's write group by a tenth), skew 42.9 ps, SRAM clock pins +22.4 ps.

A first build of this flow at 4 threads, from run 20's clock ECO database, gave the same figures
after the ECO.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on commit 8f2fc86 (the flow of afa0201 and the views
that it built), from a clean checkout with an empty build folder, rebuilt the layout and the
views (``final.def`` sha256 06c50487...; sign-off's rebuilt check found the LEF and the three
Liberty views equal to those committed from the first build, 4 of 4) and ran ``signoff run signoff/primula.toml --record -j 6`` on them:
SIGNOFF PASS, 29 checks passed, lock passed, not applicable: frozen, antenna, levels, faults and
record (the run wrote ``runs/signoff.csv``). The sign-off command took 131 minutes with a CI run
beside it, and every project check after it passed (``make signoff: PASS``).
``signoff run signoff/primula.toml --release -j 6`` then ran on the same build folder: SIGNOFF
PASS, 30 checks passed, nothing pending (not applicable: frozen, antenna, levels, faults), and
its record check found all 29 figures within their tolerance of the record. It took 122 minutes,
with a CI run beside it.

==========================================  ==================  ==================
Extracted, 5% OCV                           Run 20              Run 21
==========================================  ==================  ==================
Setup, func, SS / TT / FF                   +7.4 / +98.9 /      +12.4 / +113.1 /
                                            +140.8 ps           +148.3 ps
Hold, both modes, SS / FF                   +9.3 / +6.4 ps      +9.3 / +6.4 ps
Setup, scan_shift, SS                       +7.53 ns            +7.54 ns
Worst register clock slew, TT               41.5 ps             41.5 ps
Worst port register from the mean, SS       18.3 ps             18.3 ps
Clock skew over the registers, SS           43.8 ps             43.9 ps
Mean clock arrival at the registers, SS     428.7 ps            428.7 ps
Static IR drop, VDD / VSS                   1.75% / 1.88%       1.75% / 1.88%
Power at the workload (SRAMs estimated)     328.9 mW            328.9 mW
Routed wire                                 1,140,254 um        1,140,153 um
Verdict                                     SIGNOFF PASS        SIGNOFF PASS
==========================================  ==================  ==================

Setup at SS is now +12.4 ps, 2.4 ps above the 10 ps aimed at. The worst path is no longer a port
path: it runs inside the block from ``u_key_hash.head_rule[16]`` through the multiplier's adder
tree into ``u_dispatch.product_sum[20]``. The port paths at SS all lie above it, so the ECO's
repair against the reference picked on extracted wires has reached sign-off's budgets too. The
two still pick different registers: the flow ``g_bank[5].u_bank.entry_state[3][78]``, sign-off
``u_key_hash.skid[3][89]`` at SS (and other registers at TT and FF), each nearest the mean on
its own extraction. The worst input path, from ``desc_valid`` into
``u_desc_ingress.intake_data[158]``, reads +18.6 ps in sign-off, where the flow's bus plan reads
the descriptor intake hop at +17.3 ps. The output paths differ more: the flow's timing takes the
reference register's early clock arrival for an output budget, with the OCV derate and the
pessimism removal (396.6 + 14.1 = 410.7 ps at SS), and sign-off's its late arrival (459.9 ps).
A session with sign-off's database, parasitics and constraints read ``mir_tdata[171]``, the flow's
worst path at +11.9 ps, at +61.2 ps, with the same data arrival (744.4 ps). The flow repairs
against its own, stricter reading. The worst setup path at TT is the input path from ``pb_req_ready`` into
``u_copy_alloc.queued[3]`` (+113.1 ps).

Hold is that of run 20: at FF +6.4 ps from ``g_bank[3].u_bank.entry_state[0][12]`` into its
SRAM's write data, and at SS +9.3 ps between neighbours in bank 6. The clock figures are run 20's,
as the clock tree is; the worst port register is ``g_bank[2].u_bank.slot_state[3][80]``, 18.3 ps
before the mean at SS.
