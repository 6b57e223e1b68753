09 Clean route: register-file track phase, keep-out crossings and the SRAM clock pins
======================================================================================

Run 08 left router violations at the register-file pins, overflow on the global route and setup
misses from input ports into clock-gate enables. This run series took the design to a route with
no violations and no overflow that meets setup and hold in both modes. Every row below is the
whole flow from synthesis or from the stage that changed, at 8 threads, on the RTL with registered
gate enables (see below). Slack is the flow's own, on extracted parasitics after the ECO stage.

RTL: gate enables from registers
--------------------------------

The three clock gates of the copy path that took input ports into their enables now take only
registers. The intake gate of the copy fill opens while any unit is open or one is being opened,
and the mirror egress gates open on beat or skid data, with ``mir_tready`` on the hold mux of the
output register. Synthesis slack moved from -405 ps to -352 ps, and no input port reaches a gate
enable in the netlist. The bench, coverage and mutant checks pass as before.

Register-file pins
------------------

The pairs of the copy-buffer column now stand at an absolute phase against the common step of the
M3, M5 and M7 tracks (576 nm): each upright register file's pin edge lies 568 nm past a multiple
of it, which is where run 08's clean route had it. The floorplan stops if a pair misses the phase.
Every run below had no router violation.

Congestion at the keep-out
--------------------------

With the first fix the global route still ended 16 tracks over capacity, on M2 and M4 in the
fences of banks 2, 3 and 7:

::

  violation type: Horizontal congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (143.6400, 54.7200) - (144.2100, 55.2900) on Layer -

Bank 3's channel passed under the keep-out's columns, so the keep-out cut its fence's mouth, and
bank 7's, to a strip 18 um wide. A tile whose channel would pass under the keep-out now moves east
of it with the tiles after it. The rest of the overflow then sat at the keep-out's west edge, on M6
and M2. M6 is the only east-west layer over the keep-out, and its straps there took five of every
nine tracks in each strap's row of global-route cells. The M5 and M6 straps now stop at the
keep-out's row gap (nothing under it draws current), M6 keeps its whole capacity, and global
placement leaves a soft band of 6 um around the keep-out free, so cells don't crowd its edges.

SRAM clock pins
---------------

One BUFx12 beside the nearest leaf, fed from that leaf's input net, drove a 53 um wire into the
two 25 fF clock pins of a register file: 198 ps of slew at SS, and the macros were clocked 56 ps
after the registers. Each macro now gets two buffers fed two levels above its nearest leaf, one
beside the leaf's parent and one at the macro's pin, so the long wire is driven by a buffer and
loaded only by another.

Runs
----

=========================================== ======== ============ ========== ============ ========== ========
Run                                         Router   Overflow     WNS SS     Hold SS/FF   Macro      Cells
                                            DRC      (tracks)     (ps)       (ps)         offset(ps)
=========================================== ======== ============ ========== ============ ========== ========
a: register files on the track phase         0        16 / 7       +0.8       +17.0 / +1.6 +34.2      139,549
b: buffer pair on each SRAM clock pin        0        15 / 6       +1.0       +0.7 / +0.5  +17.4      n/a
c: tiles east of the keep-out                0        9 / 7        +10.9      +7.8 / -0.0  +13.4      134,867
d: wider row gap at the keep-out, ECO margin 0        0 / 6        -0.1       +11.6 / +3.1 n/a        134,027
e: whole new global route after repair       0        10 / 10      +3.3       +11.4 / +3.1 +15.4      134,046
f: straps cut at the keep-out                0        2 / 6        -0.3       +18.4 / +5.2 n/a        n/a
g: M6 at full capacity, soft band            0        0 / 0        +20.6      +17.7 / +2.8 +8.0       133,368
=========================================== ======== ============ ========== ============ ========== ========

Overflow is read after the first global route and after the route of the repaired design. Macro
offset is the mean SRAM clock arrival less the mean register arrival at SS, from
``scripts/clock_report.tcl`` after the tree. Row b's first figures are from the ECO stage, since
the finish stage of that run was overwritten.

The sign-off command's slack check on run c read setup +16.4 ps and hold +0.05 ps, against the
flow's +10.9 and -0.0 ps, so the flow's own figures stand a few picoseconds on the safe side.
The same check found two electrical faults that the flow then took up: the ``scan_en`` tree, held
by case analysis, was not repaired after placement (50 pins over the slew limit, the worst 693 ps
at SS), and repair had left ``rec_tready`` on logic without its port buffer. The global-route and
ECO repairs now include the case-analysis ports, and the ECO stage puts back any input port's
buffer.

Run g is the routed design of this record: global route without overflow, detailed route and
ECO without a violation, setup +20.6 ps at SS (func), hold +17.7 ps at SS and +2.8 ps at FF, and
+7.58 ns of setup in scan shift. After the tree, the registers' clock arrivals at SS spread from
382 to 490 ps (108 ps) and the worst clock slew is 80 ps at SS; both are judged by sign-off. The
fences hold 72.8 to 73.9% of their area in cells after routing (70% planned at the floorplan), and
133,368 cells stand after routing against 112,431 after synthesis: 8.8% LVT, 83.2% RVT and 8.0% SLVT.

