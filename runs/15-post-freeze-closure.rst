15 Closure after the post-freeze bank changes
=============================================

Run 15 is the flow of commit 89f17cb from an empty build folder at 8 threads, on the RTL with the
counter check and interim records (DR-16) and the four-entry record slot (DR-17). It is the first
run with the frozen outline as fixed numbers, OpenROAD's extraction and the clock balance of
runs/14. Synthesis gave 127,703 cells and 34,792 registers (123,665 and 33,544 at freeze).

Floorplan
---------

The frozen die of 358.56 x 179.28 um now holds 59.30% (cells 21,702.1 um2 as scan flops, macros
15,730.2 um2, core 63,125.6 um2), against 57.97% at freeze. Each bank gained about 110 um2 of
cells. At the fences' planned 70% density the fences of banks 2 and 6 left 1.0 um of the middle
band between them (the floorplan stage stops below 4 um), so they are now filled to 73%, which
leaves 5.9 um.

Clock
-----

The placer had put the gates of banks 4, 5 and 7 between their SRAMs, and the tree builder's own
report read 254 ps of skew, with bank 5's registers 88 ps after the rest. With each bank's gate
at the edge of its fence that faces the middle band, the builder read 115 ps, and every gated
group lay within 10 ps of the ungated mean at the clock-tree stage, so no tap was needed there.
Seven port registers were moved. After routing, on extracted wires:

=============================================  ==================  ==================
Registers at SS (mean arrival)                 Run 13              Run 15
=============================================  ==================  ==================
Ungated                                        421.4 ps            442.6 ps
Bank 2 / bank 3 / bank 6, offset               +39.9 / +26.4 /     +23.6 / +4.0 /
                                               +22.9 ps            +10.9 ps
Other gated groups, offset                     -2.1 to +9.5 ps     -8.9 to +8.8 ps
All registers, first to last                   404 to 489 ps       422 to 492 ps
Skew over all registers                        84.1 ps             70.4 ps
SRAM clock pins after the registers' mean      +19.7 ps            +20.0 ps
=============================================  ==================  ==================

At FF the groups lie from -12.1 ps (the copy fill's intake) to +9.1 ps (bank 2) of the ungated mean
(249.2 ps). Bank 2's group is still 23.6 ps late at SS and bank 6's 10.9 ps. Run 14 showed that
moving them on the routed design costs more setup and hold than the ECO can win back, so they stay.

Timing
------

=========================================  ==================  ==================
After the ECO stage (flow, extracted)      First ECO           Final ECO
=========================================  ==================  ==================
ECO margins, setup / hold                  5 ps / 6 ps         12 ps / 7 ps
Hold buffers added                         1,743               2,028
Setup, func, SS / FF                       +4.4 ps / +140.8 ps +5.6 ps / +141.3 ps
Hold, func, SS / FF                        +10.7 ps / +5.6 ps  +10.7 ps / +6.2 ps
Setup, scan_shift, SS                      +7.52 ns            +7.52 ns
=========================================  ==================  ==================

Before the ECO the detailed route read setup -7.4 ps at SS and hold -1.4 ps at FF. The worst
setup paths of the final ECO are register to SRAM write data in banks 3 and 5 (+5.0 to +7.0 ps)
and the input ``pb_req_ready`` into the copy allocator's queue (+5.6 ps). Setup repair on
failing paths only could not lift the SRAM paths further, so the 10 ps of setup margin at SS
that the block aims at is not reached in the flow's timing.

Route
-----

The detailed route and the ECO's route left no violation. The global route ended 1 track over the
adjusted capacity of M2 after its first route and 2 tracks after the route that follows repair, on
two gcell edges at the corners of the keep-out, with free tracks on every such edge. Run 16 (M2 at
85% of its tracks, then also a fixed 100 rounds of congestion removal) ended with 2 tracks both
times, so run 15 stands and the 2 tracks are a listed miss of the route check
(``tests/route_misses.txt``).

Final layout
------------

========================================  ==============================
Item                                      Run 15
========================================  ==============================
Utilization at the floorplan              59.30% (frozen outline)
Utilization after placement and routing   62.98%
Cells after synthesis / after routing     127,703 / 153,743
Threshold flavours after routing          10.4% LVT, 84.5% RVT, 5.2% SLVT
Global-route overflow                     1 track after the first route, 2 after repair
Router violations                         0
Equivalence, RTL to ``synth.v``           equal, 34 s (x values free)
Equivalence, ``synth.v`` to ``final.v``   equal, 7 s
========================================  ==============================

Slack and the other figures are the flow's own, on extracted parasitics after the ECO stage, and
``scripts/design_figures.py`` for utilization, cells and flavours. CI's run of the flow from a
clean checkout (commit 8409a09, 8 threads, 38 minutes) wrote the same ``final.def``, bit for bit.

Sign-off
--------

``signoff run signoff/primula.toml -j 4 --record`` in the project's checkout on this layout:

==========================================  ==================  ==================
Sign-off (extracted, 5% OCV)                Flow                Sign-off
==========================================  ==================  ==================
Setup, func, SS / FF                        +5.6 / +141.3 ps    +7.0 / +140.9 ps
Hold, both modes, SS / FF                   +10.7 / +6.2 ps     +10.7 / +6.2 ps
Setup, scan_shift, SS                       +7.52 ns            +7.53 ns
Static IR drop, VDD / VSS                   not run             2.02% / 1.83%
==========================================  ==================  ==================

The flow's hold at FF now equals sign-off's. Every check that applies passed but ``clocks``: 32
of 34,792 register clock pins carry more than the 60 ps of slew allowed at TT, worst 63.1 ps at
``g_bank[0].u_bank.entry_state[1][75]``. They hang from bank gates' leaf buffers with long wires
(the worst leaf, a BUFx12f, drives 16 registers over about 100 um). Sizing or splitting such leaf
buffers at the clock-tree stage is the fix; it was not tried, and the miss stands in
``signoff/pending``. The other items of ``clocks`` passed, the port-register skew among them.
Sign-off's equivalence of the RTL to the netlist notes that 27 of 108,857 compare points rest on
20,000 random cycles.
