17 Clock leaves at their registers
==================================

Run 15 failed one sign-off check: 32 register clock pins had more than the 60 ps of slew allowed
at TT (worst 63.1 ps, ``g_bank[0].u_bank.entry_state[1][75]``). Run 17 is the flow of commit
5722efe at 8 threads, from the floorplan on, with the fix below.

Cause
-----

Both failing groups hang on one leaf buffer each, a BUFx12f in the gated tree of bank 0 and of
bank 4. On run 15's clock-tree database each of those buffers stood at the edge of its bank's
fence that faces the middle band, 80 to 88 um from the centre of its 15 or 16 registers, which lie
at the far side of the fence along the die edge. The routed leaf nets were 101 and 95 um long.

The tree builder legalizes its buffers without the fences, so a leaf buffer meant for the inside
of a bank lands just outside it. The clock-tree stage then adds it to the fence of its registers,
and detailed placement moves it to the nearest legal site, which is the fence edge. Of the 2,256
leaf buffers, 275 stood more than 30 um from the centre of their loads and 33 more than 60 um.

Fix
---

A leaf buffer that joins its registers' fence is now placed at the centre of its registers before
detailed placement, as the buffers above the leaves already were (``flow/cts.tcl``). In the
clock-tree stage 1,206 leaf buffers joined a fence at their centre, and 18 buffers above them
followed their loads.

========================================  ==================  ==================
                                          Run 15              Run 17
========================================  ==================  ==================
Worst register clock slew, TT, sign-off   63.1 ps             40.9 ps
Worst slew at any clock pin, SS (flow)    81.5 ps             92.6 ps
Setup, func, SS (flow, extracted)         +5.6 ps             +10.6 ps
Hold, FF (flow, extracted)                +6.2 ps             +7.0 ps
Global-route overflow                     2 tracks            5 tracks
Router DRC                                0                   0
Cells after routing                       153,743             157,178
========================================  ==================  ==================

The TT figure of run 17 comes from sign-off's own timing of that layout (``signoff run
--only clocks``), read from its TT slew table before the run was stopped in its port audit to make
room for run 18; that partial run gave no verdict. The flow's figure is the largest slew of its
clock report on the routed design, and in both runs that pin is a leaf buffer's input, not a
register. Longer wires above the leaves raised it.

What it cost
------------

Leaf buffers that stand among their registers leave longer wires above them, and the global route
ended 5 tracks over the adjusted capacity, all but one on gcell edges at the keep-out's south-west
corner inside bank 2's fence, where routes from the middle band to the western banks turn. The
route check lists only 2, so run 17 failed it. Run 18 frees that corner.

The gated groups did not come closer to the ungated registers. After routing at SS, bank 1's
registers came 24.0 ps after the ungated mean (441.5 ps), bank 2's 18.0 ps and bank 6's 14.1 ps.
A comparison of each gate's branch on estimated and on routed wires showed where. Below the gates
the estimate was within 4 ps except in bank 2 (+9.3 ps routed). Above the gates, routing took 20 to
23 ps off the arrival at gates that are fed over a long net (banks 3 and 7, 160 um from
``clkbuf_leaf_3_clk``) but only 9 to 13 ps at gates fed by a short tap (banks 1, 2 and 6), while the
ungated registers gained 20 ps. The clock wire estimate (M5, 0.172 fF/um) is higher in capacitance
than the routed clock nets (0.145 fF/um on average), and its resistance is lower than that of the
routed leaf nets (77 ohm/um with their vias, against 19 ohm/um), so a branch's error depends on how
much of it is long upper-layer wire. The balance of the gates is therefore judged on wires that
misjudge them by up to 13 ps, and this run did not correct that.
