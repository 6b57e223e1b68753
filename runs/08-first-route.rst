08 First routes: register-file pin access, overflow and routed slack
====================================================================

The first detailed route left 319 markers, all on M4 and V4 at the pin edges of the west pair
of register files:

::

  violation type: Corner Spacing
        srcs: net:_015393_ net:VDD
        bbox = (331.5120, 20.9520) - (331.5250, 20.9760) on Layer M4

A register-file pin is a 24 nm square at the macro edge, 24 nm from the end of the macro's own
M4 supply bar, so a wire that enters it any deeper meets the bar. Widening the copy channel from
6.28 to 10 um made it worse (3,117 markers): the pairs had moved against the vertical track
grid, and only the pair whose pin edges kept their old place (x = 341.56 um) stayed clean. The
floorplan now keeps the channel at 6.28 um and sets the west pair a whole number of M3, M5 and M7
track steps (576 nm) west of the east pair, which gave a clean route.

================================= ========== ============ =========== ==========
Run                               Router DRC Overflow     WNS SS (ps) TNS (ps)
================================= ========== ============ =========== ==========
pairs 23.0 um apart               319        not read     -73.1       -2,051
channel 10 um                     3,117      256          n/a         n/a
pairs 23.04 um apart              0          230 / 1,177  -43.4       -435
and lower layer adjustments       0          21 / 124     -67.0       -3,369
last RTL, same scripts            312        18 / 7       -107.3      -27,193
================================= ========== ============ =========== ==========

Overflow is the global router's count against its adjusted capacity, after the first route and
after the incremental route of the repairs; it reports free tracks on every such edge. The last
row is the RTL as changed during this work: the die changed with it, so the east pair's pin
edges moved against the tracks and the markers came back. The pairs must be placed on the track
grid absolutely, not only relative to each other. That is not done yet.

The worst routed paths are input ports straight into clock-gate enables (``pb_rd_tvalid`` to
``u_copy_fill.u_clock_gate_intake``, ``mir_tready`` to both gates of ``u_mirror_egress``). The
gate's clock arrives about 210 ps before the registers' mean, since each gate drives a tree of
its own, so a 370 or 400 ps input budget can't reach it. Scan inputs reach their first flop's SI
through hold cells and miss setup in ``func`` by up to 33 ps.
