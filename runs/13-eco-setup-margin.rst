13 ECO hold repair with setup slack kept
========================================

Run 13 is run 12 with one change in the ECO stage: its hold repair keeps 5 ps of setup slack
(``repair_timing -hold -hold_margin 4 -setup_margin 5``). Run 12's hold repair kept none. On an
input port's path it added hold cells that the route after it made 3.2 ps too slow at SS.
Everything before the ECO stage is run 12's: the same placement as run 11, and the clock tree
with seven port registers moved (runs/12). The flow ran at 8 threads.

The ECO stage
-------------

==========================================  =================  =================
ECO stage                                   Run 12             Run 13
==========================================  =================  =================
Hold buffers added                          630                604
Setup, func, SS after the route             -3.2 ps            +3.1 ps
Hold, both modes, FF after the route        +4.7 ps            +4.7 ps
Route check                                 fail (slack)       pass
==========================================  =================  =================

Port registers
--------------

Sign-off's SS sinks on this layout give the registers on port paths from -21.4 to +32.9 ps of
the mean arrival (430.0 ps), against 37.0 ps allowed. In run 11 the range went up to +41.4 ps. The
worst are now two flops of bank 2. ``reserved_state[74]`` (+32.9 ps) was moved 65 um to another
leaf. ``reserved_state[65]`` (+31.5 ps) is on the late branch and was not moved: the stage read it
inside its 20 ps window (+19.7 ps at the stage's end). The moved flop came out 24 ps further from
the mean than the stage's estimate of +8.7 ps. The likely cause is the 65 um branch that the move
added to that leaf net. The margin is 4.1 ps. The cause is still there:
the gated tree of bank 2 is about 40 ps later than the ungated tree (flow's clock report at SS:
bank 2's registers 444 to 489 ps, mean 461 ps; ungated registers mean 421 ps), and bank 3's is
26 ps later. Closing it needs the bank clock gates fed from earlier points of the tree. That
would change the tree of every bank, so it was not tried in this run.

Final layout
------------

========================================  ==============================
Item                                      Run 13
========================================  ==============================
Utilization at the floorplan              57.97%
Utilization after placement and routing   61.46%
Cells after synthesis / after routing     123,665 / 148,739
Threshold flavours after routing          10.7% LVT, 84.2% RVT, 5.1% SLVT
Global-route overflow                     0 after the first route and after repair
Router violations                         0
Setup, func, SS / FF                      +3.1 ps / +132.2 ps
Hold, both modes, SS / FF                 +5.3 ps / +4.7 ps
Setup, scan_shift, SS                     +7.54 ns
Clock arrivals at SS (registers)          404 to 489 ps; macros 19.7 ps after the registers' mean
Worst clock slew at SS                    81.9 ps, at a leaf buffer's input
Fence fill after routing                  73.3 to 74.8%
========================================  ==============================

Slack and the other figures are the flow's own, on extracted parasitics after the ECO stage, and
``make design-figures-final`` for utilization, cells and flavours. CI's run of the flow from a
clean checkout (commit 129641a, 8 threads) wrote the same ``final.def``, bit for bit.

The views (``make views``) were written again for this layout. The clock-to-``verdict_valid``
table reads 363 to 436 ps in the FF Liberty and 657 to 806 ps in the SS Liberty.

Sign-off
--------

The whole sign-off run (``signoff run signoff/primula.toml -j 4 --record``, commit 129641a,
105 minutes at 4 jobs) on this layout gave SIGNOFF PASS:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  sdc          20 of 20 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS primula: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
        faults, record

Setup in the functional mode was +13.1 ps at SS and +147.0 ps at FF, and setup in scan shift
+7.52 ns. Hold in both modes was +17.2 ps at SS and +1.6 ps at FF. TNS was 0 everywhere. The
static drop was 2.17% (15.2 mV) on VDD and 1.86% (13.0 mV) on VSS. The timing audit finished both
modes in about 60 minutes, within the configuration's six times the default time. The lock check
is not applicable in that run because the run's checkout had no lock to compare. A separate
``signoff run --only lock`` in the project's own checkout passed it (2 of 2). The figures that
``--record`` wrote are in runs/signoff.csv.

The margins that are left are thin in two places. FF hold has 1.6 ps, and the worst port
register is 4.1 ps inside its window.
