03 Scan enable in the functional mode
=====================================

The functional constraints first left ``scan_en`` free, with the 370 ps input budget that the
specification gives the scan pins. Placement then spent the whole run on it:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: g_bank[7].u_bank.b3_state[127]$_DFF_P_
                        370.0  370.0 ^ input external delay
                  81.7   14.9  833.0 ^ g_bank[7].u_bank.b3_state[127]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                        -67.6  648.1   library setup time
                              -184.9   slack (VIOLATED)

The enable reaches every flop's SE pin and every clock gate, 29,407 pins over the whole die. The
tree took 458 ps at SS, and the SE setup of SDFHx1 is 68 ps, so the path can't fit in the
346 ps that the budget leaves. Outside test the chip drives
``scan_en`` low, so the functional constraints now hold it at 0 by case analysis. The shift
constraints held it at 1 by case analysis as well, so from this run to run 23 no setup or hold
check started at ``scan_en`` in either mode and the tree was timed nowhere. Since run 24 the shift
constraints leave it free and time it against the 10 ns clock (runs/24). The placement stage
repairs the net with ``repair_design -case_ports``, since a port under case analysis is
otherwise left unbuffered, under a flow-only fanout limit of 32.

======================================== ============ ==============
Run on the complete RTL                  WNS (ps)     TNS (ps)
======================================== ============ ==============
``scan_en`` free in ``func``             -184.9       -750,055
``scan_en`` held at 0 in ``func``        +13.0        0.0
======================================== ============ ==============

The tree that repair builds has 1,651 buffers in 14 levels. It meets the shift clock easily but
is deeper than a planned tree would be. Its hold and slew in shift mode are not checked until the
clock tree exists.
