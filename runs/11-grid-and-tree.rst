11 Power grid over the copy-buffer column, the scan_en tree and far clock buffers
=================================================================================

Run 10's sign-off run failed two checks: the static IR drop at the copy-buffer column and the
slew on the ``scan_en`` buffer tree. This record covers the fixes, two flow problems that they
brought out, and the layout that the next full sign-off run judged. The RTL is the frozen RTL of
run 10. Every row is the whole flow from the stage that changed, at 8 threads.

IR drop
-------

The sign-off run gives each instance the power of the sustained workload. The block drew 326 mW,
and 251 mW of it was in the 48 macros. Each register file of the copy buffer drew about 9.6 mW:
its Liberty view charges 1.345 pJ on every edge of each of its two clock pins, about 7.3 mW at
1.35 GHz, and the sign-off run adds the specification's 2.0 mW estimate on top. The 16 register
files stand in a column of 46 x 135 um at the east edge, so that column drew about 150 mW.

To rank grids quickly we ran the place-and-route tool's own static analysis on run 10's placed
design, with each instance given the power that the sign-off run had used and the block fed over
its M9 straps. The trials are not part of the flow. They read higher than the sign-off run (10.75% against 6.73% on run 10's
grid) and served only to compare grids:

===================================================  ========= =========
Grid on run 10's placed design                       VDD drop  VSS drop
===================================================  ========= =========
run 10 (M5 and M6 every 5.4 um, M8 and M9 13.5 um)   10.75%    12.02%
M5 over each register file every 1.08 um             10.55%    not run
more cuts in the stacks from M6 to M9                9.83%     not run
M6 straps 0.576 um wide                              8.47%     not run
M9 every 6.75 um                                     7.97%     not run
M6 every 3.6 um                                      5.87%     not run
M6 every 2.7 um                                      3.80%     4.15%
M6 every 2.7 um, register-file M5                    3.46%     3.50%
M6 every 2.7 um, M9 every 6.75 um                    2.52%     4.15%
M6 2.7 um, M9 6.75 um, register-file M5 (chosen)     2.20%     3.50%
===================================================  ========= =========

Wider straps and more cuts did little, and the number of M6 straps did most, since each M6 strap
is where the M5 straps and the M9 stacks meet. The VSS drop was worst at the east register files,
which the core grid's M5 crossed only once for VSS; the register-file grid crosses every M4 bar
every 1.08 um for both nets. The chosen grid reads 2.74% on VDD and 2.56% on VSS in the same
analysis of run 11's routed layout. The M6 straps now take about a quarter of M6's tracks, against
an eighth before, and M9 is power only, so denser M9 costs no signal track.

The ``scan_en`` tree
--------------------

Both modes hold ``scan_en`` by case analysis, so timing saw no transition on its buffer tree and
the repair left weak cells on long wires there (run 10: 106 pins over 320 ps at SS, the worst
659.5 ps). The global-route and ECO stages now free ``scan_en`` in both modes, run the electrical
repair, and hold it again. On run 10's routed design that repair found 13 slew misses, resized
13 cells and added 14 buffers, and no pin was over the limit afterwards.

Overflow at the keep-out
------------------------

With M6 straps every 2.7 um, the global route after repair ended three tracks over capacity on M2
and M4 at the keep-out's south-west corner and west of it, where horizontal routes climb over
the keep-out. M4 now gives up its 5% reserve as M6 does, and the route ends with no overflow. A
trial that widened the straps' cut around the keep-out also cleared the overflow but raised the
drop of the cells beside the keep-out to 4.59%, so it was dropped. The route check took the
last over-capacity message in the log, which after a clean second route was the first route's;
it now reads only the last route's.

Far clock buffers
-----------------

The tree builder legalizes its own buffers, and a buffer that it wanted inside a bank's fence
lands outside it. A BUFx24 of bank 1's gated tree stood 101 um from its 15 leaf buffers, and bank
1's registers were clocked up to 548 ps against 470 ps elsewhere. A buffer that drives only one
fence's buffers and lies more than 30 um from their centre now joins the fence at that centre;
four did. A first version that put every clock buffer into its loads' fence moved 1,234 buffers
and left one track of overflow on M2 in bank 1's fence.

===============================================  ============  ============
Clock tree after the clock-tree stage, SS        run 11 before run 11
===============================================  ============  ============
Register arrivals                                425 to 548 ps 423 to 503 ps
Spread of arrivals                               122 ps        80 ps
Bank 1's registers, last arrival                 548 ps        453 ps
===============================================  ============  ============

Hold margin
-----------

The sign-off run on the layout before the clock-tree fix read hold at FF 1.5 ps short at one bank
SRAM data input, where the flow's own timing read +1.2 ps. The ECO stage now repairs hold to a
margin of 4 ps.

Final layout
------------

========================================  ==============================
Item                                      Run 11
========================================  ==============================
Utilization at the floorplan              57.97%
Cells after synthesis / after routing     123,665 / 148,168
Threshold flavours after routing          10.0% LVT, 84.1% RVT, 5.9% SLVT
Global-route overflow                     1 after the first route, 0 after repair
Router violations                         0
Setup, func, SS / FF                      +2.5 ps / +133.6 ps
Hold, both modes, SS / FF                 +15.3 ps / +4.2 ps
Setup, scan_shift, SS                     +7.55 ns
Clock arrivals at SS (registers)          405 to 486 ps; macros 19.5 ps after the registers' mean
Worst clock slew at SS                    80 ps, at a leaf buffer's input
Fence fill after routing                  73.3 to 75.0%
========================================  ==============================

Slack and the other figures are the flow's own, on extracted parasitics after the ECO stage.

Hand-off views
--------------

``make views`` wrote the views of this layout: GDS, LEF abstract, netlist, SDC, and Liberty and
SPEF for SS and FF, each corner's Liberty in a session of its own, from a copy of the functional
constraints without ``set_driving_cell``. The fast model keeps the fast delays: the clock to
``verdict_valid`` table reads 336 to 409 ps in the FF Liberty and 601 to 750 ps in the SS Liberty.

The SS session reports setup at -12.9 ps on the output ``mir_tdata[383]``. The cause is the
reference for the port budget. That session's timer counts the budget from the reference
register's early clock arrival (369.3 ps of an early-to-late range of 369.3 to 431.2 ps), while
the budget is defined from the mean clock arrival. The sign-off run reads +46.7 ps on the same
port. The Liberty arcs themselves run from the clock port to the outputs, so the reference
register has no effect on them.

Sign-off
--------

The full sign-off run (``signoff run signoff/primula.toml -j 4 --record``) on this layout read:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   fail pending/slew/func/SS: nothing fails under the pending row ...
  FAIL  ir           fail pending/drop/VDD: nothing fails under the pending row ...
  ERROR clocks       error run: openroad had not finished after 60 minutes ...
  SIGNOFF FAIL primula (not signed off): 21 passed; failed: ir, clocks, electrical, sdc,
        constrained, exceptions

Setup in the functional mode was +13.9 ps at SS and +145.9 ps at FF, hold +14.9 ps at SS and
+1.3 ps at FF in both modes, and setup in scan shift +7.55 ns. No pin was over a slew or
capacitance limit, and the static drop was 2.18% (15.3 mV) on VDD and 1.83% (12.8 mV) on VSS, so
electrical and IR drop failed only on the pending rows of run 10's misses, which are now removed.
Bench, coverage, mutants, gate simulation, equivalence, RTL, structure, crossings, placement,
macros, grid, power, DRC, LVS, parasitics, slack, corners, routing and goals passed. The timing
audit behind sdc, exceptions, constrained and clocks had followed 1,163 of the 1,699 ports of
the functional mode when the 60-minute limit stopped it, so those four checks gave no verdict.
The configuration now gives it six times the default time.

A run of those four checks alone, with the longer limit, finished the functional mode's audit in
68 minutes and had the scan-shift mode's still to do when this record was written, so their
verdict is still open.
