10 Six write-buffer entries, the upper grid and the first full sign-off
=======================================================================

The first full sign-off run, on run 09's layout, passed timing in both modes at SS and FF but
failed three checks, and the workload still held four cycles. This record covers the changes
that followed and the layout that the second full sign-off run judged.

Descriptor rate
---------------

With four write-buffer entries per bank, random traffic over eight banks brings five updates of
distinct rows to one bank within four cycles about once per 600 cycles, and dispatch then holds.
A model of dispatch's count alone, run for four million cycles on one descriptor per cycle over
1,024 random flows, held once in about 28,000 cycles with six entries. The RTL now has six. The
workload runs its 3,072 descriptors without a held cycle (rate 1.0), the verdict latency stays
12 cycles, and synthesis grew from 112,431 to 123,665 cells (33,544 registers).

Findings of the first sign-off run
----------------------------------

::

  FAIL  structure    fail constant_output: 100 constant outputs not listed ... rec_tdata[156] ...
  FAIL  electrical   fail slew/func/SS: 15 pins over; worst hold25349/Y 0.3335 ns (at most 0.32)
  FAIL  ir           fail drop/VDD: 5.4589 % (at most 3), 38.2 mV at u_copy_buffer.g_ram[5].u_ram.u_macro
                     fail drop/VSS: 9.7013 % (at most 3), 67.9 mV at u_copy_buffer.g_ram[14].u_ram.u_macro
  FAIL  drc          fail rule/M7.W.2: 119 of 'Max. horizontal width of M7 : 640nm'
                     fail rule/V6.S.1-2-3: 1222 of 'Min. spacing between V6 : 45nm'

The reserved export bits 255 to 156 are now stated in the interface specification and listed as
constant outputs. The slew misses were hold cells on long wires, added after the ECO stage's last
electrical repair, which now runs again behind them. Both DRC rules come from the grid's via
stacks from M6 to M9: the stack leaves an M7 pad as wide as the 1.6 um M9 strap, and its V6 cuts
stood too close. The M9 straps are now 0.544 um wide and the stack's cuts 0.34 x 0.08 um apart.

IR drop
-------

The drop is worst at the register files of the copy-buffer column and at the cells around them,
and on VSS at the east pairs, whose pin-edge M5 strap overlaps the M4 supply bars by only 32 nm,
so pdngen puts no via there (176 PDN-0110 warnings). Two grids were tried on run 09's RTL:

=============================================  ========== ========== =============== ============
Grid                                           VDD drop   VSS drop   WNS SS (ps)     Hold (ps)
=============================================  ========== ========== =============== ============
M5 5.4 um, M6 5.4 um, M8 and M9 27 um (run 09)  5.46%      9.70%      +20.6           +2.8
M5 2.16 um, M6 4.32 um (the kit's own pitches)  not run    not run    -48.9, TNS -21 ns -14.7
M8 and M9 13.5 um                              7.06%      5.20%      +4.0            +1.2
=============================================  ========== ========== =============== ============

The kit's denser M5 and M6 took routing tracks and via stacks from M3 and M4 that the design
needs, and missed setup and hold badly, so it was not pursued. Denser M8 and M9 cost no signal
tracks and halved the VSS drop, but the VDD drop moved to the east register files and rose. Both
point at the same cause: a register file is fed by one or two M5 strap pairs that cross its M4
bars, and the column's 16 macros (32 mW) and the copy path around them draw most of the block's
current there. The fix we plan is a macro grid over the copy-buffer column with its own M5 straps,
placed to overlap every bar fully. That was not run in this record, and the drop stays a listed
miss.

Final layout
------------

Run 10 is the layout of RTL freeze: the six-entry RTL, M8 and M9 at 13.5 um with the narrower M9
straps, port buffers put back before the ECO's timing repair, and M5 and M7 keeping more of their
global-route capacity over the keep-out (a first try left one track over capacity at its corner,
and a miss of 15 ps from a port buffer that was put back after the repair).

========================================  ==============================
Item                                      Run 10
========================================  ==============================
Outline                                   die 358.56 x 179.28 um, core 356.40 x 177.12 um
Utilization at the floorplan              57.97%
Cells after synthesis / after routing     123,665 / 147,795
Threshold flavours after routing          9.1% LVT, 86.6% RVT, 4.3% SLVT
Global-route overflow                     0 (first route and after repair)
Router violations                         0
Setup, func, SS / FF                      +1.0 ps / +140.9 ps
Hold, func, SS / FF                       +12.0 ps / +1.2 ps
Setup, scan_shift, SS                     +7.53 ns
Clock arrivals at SS (registers)          413 to 491 ps; macros 23 ps after the registers' mean
Worst clock slew at SS                    84 ps
Fence fill after routing                  73.1 to 74.7%
========================================  ==============================

Slack and the other figures are the flow's own, on extracted parasitics. The sign-off command on
this layout read setup +1.5 ps at SS and +134.1 ps at FF in the functional mode, +7.51 ns in scan
shift, and hold +12.2 ps at SS and +0.2 ps at FF in both modes. It passed bench, coverage,
mutants, gate simulation, equivalence, RTL, structure, crossings, placement, macros, grid, DRC
(the via-stack fix cleared both rules), LVS, parasitics, slack and corners. It failed electrical:
106 pins over the 320 ps slew limit at SS, all on the ``scan_en`` buffer tree, which both modes
hold by case analysis so that the flow's repair sees no transition on it (worst 659.5 ps at an
INVx1 driving 41 fF). Its VDD drop was 6.73% (47.1 mV) at the copy-buffer column. The VSS drop
and the later checks (routing, clocks, SDC, exceptions, goals and the rest) had not finished when
this record was written.
