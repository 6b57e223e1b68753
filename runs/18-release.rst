18 Release layout
=================

Run 18 is the layout of release 1.0: the flow of commit 303f4a6 at 8 threads on the RTL of run 15,
with the clock leaves of run 17 and a change to global placement at the keep-out. It rebuilds bit
for bit (``final.def`` sha256 4b61fb2b...) from an empty build folder.

Keep-out corners
----------------

Run 17's global route ended 5 tracks over the adjusted capacity, on gcell edges at x = 126.5 um
from y = 67 to 80 um, just below the keep-out's south-west corner (125.5, 80.7) and inside the
north-east corner of bank 2's fence. Routes from the hash and dispatch in the middle band to banks
0, 1 and 2 turn round the keep-out there, through a corner that the fence fills to 73%. Global
placement now also keeps a band 11 um wide and 12 um high below and above the keep-out's soft
halo at its west corners free (``flow/floorplan.tcl``). Legalization may still use it.

======================================  ==================  ==================
Flow, extracted                         Run 17              Run 18
======================================  ==================  ==================
Global-route overflow, last route       5 tracks            1 track
Setup, func, SS, at global route        -53.6 ps            -13.1 ps
Setup, func, SS / FF, after the ECO     +10.6 / +140.6 ps   +10.5 / +146.4 ps
Hold, SS / FF, after the ECO            +10.9 / +7.0 ps     +11.4 / +6.8 ps
Setup, scan_shift, SS                   +7.55 ns            +7.56 ns
Router violations                       0                   0
Cells after routing                     157,178             152,827
Utilization after routing               not read            62.90%
SLVT share of cells                     7.8%                5.5%
======================================  ==================  ==================

The remaining track lies on one gcell edge beside the keep-out's west edge, where the global router
reports its tightest area (125.4 to 127.7 um, 100.3 to 102.6 um). That edge keeps free tracks, the
detailed route leaves no violation, and the route check lists it (``tests/route_misses.txt``).
The worst setup paths after the ECO are now port paths, ``desc_valid`` into the descriptor intake
(+10.5 ps) and the mirror output registers to ``mir_tdata`` (+12.6 ps).

Clock
-----

=============================================  ==================  ==================
Registers at SS, routed (flow's clock report)  Run 15              Run 18
=============================================  ==================  ==================
Ungated, mean                                  442.6 ps            410.8 ps
Bank groups, offset from the ungated mean      +0.8 to +23.6 ps    +3.4 to +25.3 ps
Copy and mirror groups, offset                 -8.9 to +2.8 ps     -6.5 to +0.9 ps
Bank groups more than 10 ps off                2 (banks 2, 6)      5 (banks 0, 2, 3, 4, 6)
All registers, first to last                   422 to 492 ps       395 to 461 ps
Skew over all registers                        70.4 ps             65.9 ps
SRAM clock pins after the registers' mean      +20.0 ps            +13.1 ps
=============================================  ==================  ==================

At SS bank 2's group comes 25.3 ps after the ungated mean, bank 0's 20.8 ps, banks 3 and 6 about
14 ps and bank 4 12.2 ps. At the clock-tree stage, on estimated wires, banks 0 and 2 were already
12 ps late and the others within 6 ps. Routing then moved every bank group 7 to 13 ps later against
the ungated registers (runs/17 gives the reason). At FF the groups lie from -6.0 to +19.8 ps of
the ungated mean (228.4 ps). The 10 ps aimed at is missed for five of the eight banks, against two
in run 15, so the balance of the gated groups is worse than in run 15 while the clock slew, the
setup margin and the overflow are better.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on commit 65e8fb2, from a clean checkout with an empty
build folder, rebuilt the layout bit for bit and ran ``signoff run signoff/primula.toml --release``
on it: SIGNOFF PASS, 30 checks passed, none pending (not applicable: frozen, antenna, levels,
faults). The command's own run took 107 minutes at ``-j 4``.

==========================================  ==================  ==================
Extracted, 5% OCV                           Run 15              Run 18
==========================================  ==================  ==================
Setup, func, SS / TT / FF                   +7.0 / - / +140.9   +16.1 / +110.4 /
                                            ps                  +151.9 ps
Hold, both modes, SS / FF                   +10.7 / +6.2 ps     +11.6 / +6.9 ps
Setup, scan_shift, SS                       +7.53 ns            +7.54 ns
Worst register clock slew, TT               63.1 ps (failed)    42.8 ps
Worst port register from the mean, SS       22.5 ps             29.5 ps
Clock skew over the registers, SS           70.4 ps             65.9 ps
Static IR drop, VDD / VSS                   2.02% / 1.83%       1.77% / 1.88%
Power at the workload (SRAMs estimated)     331.5 mW            330.4 mW
Routed wire                                 1,155,713 um        1,138,178 um
Verdict                                     SIGNOFF FAIL        SIGNOFF PASS
==========================================  ==================  ==================

The worst setup paths at SS run from bank 4's ``init_done`` into its SRAM, and the worst hold
paths at FF are scan connections between bank registers (``b0_request`` to the next flop's SI).
The worst drop on VDD is at a cell in the copy-buffer column (347.7, 122.3 um) and on VSS at an
SRAM clock buffer there (324.4, 88.0 um). The worst port register lies 29.5 ps from the registers'
mean arrival, inside the 37.0 ps that sign-off allows but not the 15 ps of margin aimed at.

The record check compared run 18 with ``runs/signoff.csv``, which then held the figures recorded
on run 15's layout, and found all 29 within 2%. The sign-off command records only in a run of its
own. A first ``--record`` run on the same layout, started beside the release run, was killed by the
machine's memory limit after 29 minutes (the two runs and a trial of the flow needed more than the
47 GB). The second, alone at ``-j 6`` in the project's checkout, gave SIGNOFF PASS (29 checks
passed, lock passed, record not applicable) in 86 minutes with the same figures as the release
run, and ``runs/signoff.csv`` now holds them.
