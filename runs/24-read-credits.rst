24 Read credits at the intake
=============================

Run 24 is the eight-bank block laid out again after two changes: read credits are taken at the
intake (RTL of commit ba3c1df), and the shift constraints time ``scan_en`` (commit 6514331). It is
the flow of commit 0eb3502 at 8 threads, from an empty build folder. The flow's scripts are those
of run 21 but for the scan enable's repair, which now frees ``scan_en`` in the functional mode only,
and the dispatch root's member list, which no longer names the credit count.

Cause
-----

Dispatch held a register or flow read at the head register of the key hash while both read
credits were out, and a credit came back only once its response had left on the rec port. Every
descriptor behind the held read waited too, although no bank was contended. With three register
reads accepted back to back and then traffic to four other banks, the traffic got its verdicts 15
cycles after acceptance; behind three flow reads, 21 cycles; with ``rec_tready`` low, without
bound. The requirement is at most 14 cycles without bank contention (design review DR-24). The
testbench judged latency only on isolated probes, so no run saw it (DR-25).

Both constraint files held ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in
``scan_shift``, so no check started at ``scan_en`` and its buffer tree was timed nowhere (DR-26).
Run 03's record had said that the shift mode timed it.

Fix
---

``desc_ingress`` counts the read credits. A register read, or a flow read of a bank that is built,
takes a credit when it is accepted at the port, and ``desc_ready`` is low while both are out. The
credit comes back one register later than before, after ``record_export`` has registered the
response's departure. A read therefore waits before its acceptance, and dispatch holds only for a
bank's write buffer. The netlist grows by 440 cells (127,703 to 128,143 after synthesis).

``constraints/scan_shift.sdc`` no longer sets a case on ``scan_en``, so the enable has the tester's
budget of every shift input (2,000 ps before and 0 ps after the mean clock arrival) and its edges
are timed at every scan-enable pin and clock-gate test enable against the 10 ns clock. The
functional constraints still hold it at 0.

Timing
------

==========================================  ==================  ==================
Flow                                        Run 21              Run 24
==========================================  ==================  ==================
Setup, func, SS, placement                  not recorded        +29.9 ps
Setup, func, SS / TNS, global route         not recorded        -67.4 / -453.5 ps
Setup, func, SS / hold, FF, before the ECO  -11.4 / -3.5 ps     -43.4 / -4.8 ps
Setup, func, SS / FF, after the ECO         +11.9 / +148.4 ps   +10.2 / +148.4 ps
Hold, SS / FF, after the ECO                +9.1 / +6.6 ps      +8.1 / +6.9 ps
Setup, scan_shift, SS                       +7.54 ns            +5.67 ns
Cells after routing                         153,115             154,907
SLVT share of cells                         5.6%                5.8%
Utilization after routing                   not read            63%
Global-route overflow, last route           1 track             1 track
Router violations                           0                   0
==========================================  ==================  ==================

Before the timing ECO the flow read setup at SS 43.4 ps short (TNS -6.31 ns), from bank registers
into the SRAM macros' inputs (``g_bank[3].u_bank.scan_row[5]`` into ``u_ram_lo``, -42.3 ps after
the detailed route). The ECO repaired all of it: its worst path is now the mirror output
``mir_tkeep[56]`` at +10.2 ps, then ``mir_tdata`` bits and ``desc_valid`` into the intake
(+11.7 ps). Setup in the shift mode falls from +7.54 to +5.67 ns because the enable's own paths
are timed now, and they are the worst of that mode.

Clock at SS, from the finish stage's report: ungated mean 437.2 ps, gated groups -5.7 to +5.7 ps
from it, skew 39.0 ps, SRAM clock pins +19.0 ps.

Scan enable
-----------

An own timing session on sign-off's routed database, parasitics and shift constraints
(``report_checks -from [get_ports scan_en]``) reads:

============================================  ==================  ==================
From ``scan_en``, scan_shift                  SS                  FF
============================================  ==================  ==================
Setup, worst scan-enable pin                  +5.668 ns           +6.845 ns
Setup, worst clock-gate test enable           +5.678 ns           +6.845 ns
Hold, worst scan-enable pin                   +123.0 ps           +39.9 ps
Hold, worst clock-gate test enable            +670.3 ps           +325.8 ps
============================================  ==================  ==================

The setup path takes 4.6 ns at SS, of which 2.0 ns are the budget, and reaches a bank register's
scan-enable pin through the enable's buffer tree. The hold path ends at the flop next to the
``scan_en`` pin, which the tree drives directly, and the flow's hold repair put two hold cells
there.

Sign-off
--------

``signoff run signoff/primula.toml --record -j 6`` ran on the build of run 24 with the committed
views of that build. It gave SIGNOFF FAIL: 28 checks passed, lock passed, not applicable were
frozen, antenna, levels, faults and record, and gate-level simulation failed on the ``export`` run
of both netlists:

::

  FAIL  gatesim      22 of 24 items passed, 2140 s
        fail synth/test=export: fails from seed1, seed2, seed3, ones: ... missing record: type 4
        flow 000 request tag 226

The check had compiled the testbench at 00:33 and run it from 00:39, and the read phases of
``export`` and the latency judgement were merged into the working tree at 00:38, so the old
testbench ran the new case files and waited at the first stopped-stream phase for a command that
it did not know. The same netlists with the final testbench, built and run by hand, passed
``export``, and ``signoff run signoff/primula.toml --only gatesim`` on the same build then passed
24 of 24 in 637 s. The record run wrote ``runs/signoff.csv``. Its bench ran before the merge, and
the final testbench gives the same 15 bench figures. A whole record run with the final testbench
and the release run had not been made on run 24 when this record was first written.

``make signoff SIGNOFF_FLAGS="--record -j 4"`` on commit 7c688fc then rebuilt run 24 from a clean
checkout with an empty build folder: ``final.def`` came out bit for bit the same (sha256
afb725a8...), and so did the views that sign-off's rebuilt check compares. Its sign-off run was
stopped early to leave memory to the release run. An earlier release run beside it had been
killed when the machine ran out of memory. ``signoff run signoff/primula.toml --release -j 6`` on
the rebuilt layout then gave SIGNOFF PASS: 29 checks passed, nothing pending, not
applicable lock, frozen, antenna, levels and faults, and all 28 figures within their tolerance of ``runs/signoff.csv``.
Lock was not applicable there, since the clean checkout lay where the command finds no lock to
compare with; ``signoff lock`` on the same commit gave LOCK PASS. Run 24 is release 1.3.

The release run's verdict lines (its notes and the lock line, which says that the checkout had no
lock to compare with, left out):

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 7 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  bench        15 of 15 items passed, 107 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 125 s
  PASS  structure    7 of 7 items passed, 135 s
  PASS  coverage     3 of 3 items passed, 239 s
  PASS  equiv        6 of 6 items passed, 413 s
  PASS  gatesim      24 of 24 items passed, 1552 s
  PASS  rtl          7 of 7 items passed, 1686 s
  PASS  grid         7 of 7 items passed, 1745 s
  PASS  lvs          7 of 7 items passed, 2586 s
  PASS  electrical   13 of 13 items passed, 2918 s
  PASS  parasitics   3 of 3 items passed, 2924 s
  PASS  slack        36 of 36 items passed, 2938 s
  PASS  corners      11 of 11 items passed, 2938 s
  PASS  placement    4 of 4 items passed, 2962 s
  PASS  crossings    4 of 4 items passed, 3186 s
  PASS  mutants      2 of 2 items passed, 3288 s
  PASS  drc          3 of 3 items passed, 3467 s
  PASS  power        3 of 3 items passed, 3642 s
  PASS  macros       11 of 11 items passed, 11184 s
  PASS  exceptions   3 of 3 items passed, 11293 s
  PASS  clocks       10 of 10 items passed, 11297 s
  PASS  constrained  19 of 19 items passed, 11297 s
  PASS  sdc          20 of 20 items passed, 11300 s
  PASS  ir           2 of 2 items passed, 11697 s
  PASS  routing      6 of 6 items passed, 12412 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS primula: 29 passed; not applicable: lock, frozen, antenna, levels, faults


==========================================  ==================  ==================
Sign-off (record run)                       Run 21              Run 24
==========================================  ==================  ==================
Setup, func, SS / TT / FF                   +12.4 / +113.1 /    +12.7 / +106.0 /
                                            +148.3 ps           +148.6 ps
Hold, both modes, SS / TT / FF              +9.3 / not read /   +8.2 / +9.5 /
                                            +6.4 ps             +6.9 ps
Setup, scan_shift, SS                       +7.54 ns            +5.67 ns
Worst port register from the mean, SS       18.3 ps             11.8 ps
Register clock slew, TT                     41.5 ps             30.0 ps
Register skew, SS                           43.9 ps             39.0 ps
Static IR drop, VDD / VSS                   1.75% / 1.88%       2.02% / 1.76%
Timed endpoints                             145,784             180,594
==========================================  ==================  ==================

The shift mode now times every functional path as well as the enable, against 10 ns, so the
timed endpoints grow by a quarter. The sign-off run took about 240 minutes with the 16-bank flow
and a CI run beside it, most of it in the timing audit of the two modes.
