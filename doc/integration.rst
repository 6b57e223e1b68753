Primula-MSU integration notes
=============================

Primula-MSU is one hard block of 358.56 x 179.28 um in ASAP7, with one clock at 1.35 GHz. It sits
behind the match-action stage, which lies to its west, and talks to the packet buffer across the
die to the east, the egress scheduler to the north and the host DMA to the south. Every interface
leaves on the edge that faces its neighbour, so the block is placed as drawn, with its long edges
north and south. The die floorplan puts the chip's thermal and process monitor in a keep-out
inside the block.

These notes are for the chip team that places and connects the block. What the ports carry, cycle
by cycle, is in the Primula-MSU interface specification. The hand-off views (GDS, LEF abstract,
Liberty and SPEF for SS, TT and FF, netlist and SDC of both modes) come from ``make views``. The
tables below are included from the Primula-MSU integration figures, which ``make
integration-figures RUN=NN`` generates from the layout of run NN and the sign-off report on the
same layout. Each table names its run, and the figures quoted in the text are those of run 24.

Outline and keep-out
--------------------

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The block leaves the keep-out free of cells and of its own wires on M1 to M4: placement and
routing blockages cover it and the rows are cut around it. Above M4 the block does use the
keep-out. Bus wires on M5 to M7 cross it (the Primula-MSU bus plan, section "Passing the
keep-out", gives them per bus), the M8 and M9 supply straps run over it, and the M5 and M6 straps
stop at the edge of the cut rows.

The LEF abstract shows this hole on M1 to M4 and nothing else of the keep-out. The abstract writer
copies the block's routing blockages into its obstructions and merges the block's wires into large
shapes, so ``make views`` cuts every obstruction on M1 to M4 back to the keep-out's edge, and the
view read-back fails if one covers it. On M5 to M7 the abstract still marks most of the keep-out
as obstructed (the table above gives the share per layer), because the block's own buses and
straps pass over it there. The monitor and its wires must therefore stay on M1 to M4 inside the
keep-out, and how its wires reach it from outside the block is still to be agreed with the chip
team. The GDS and the DEF show the real shapes.

Pins
----

Pins sit on the die edge, on alternating layers: M4 and M6 on the west and east edges, M5 and M7 on
the north and south edges. Where a pin lies over a macro only the upper layer is used, so the read
data enters on M6 alone, and the clock, reset and scan pins along the south bank row use M7. The
ports of one bus lie together, and each bus faces its neighbour.

.. include:: integration_figures.rst
   :start-after: .. begin buses
   :end-before: .. end buses

Most buses leave in index order. The packet-buffer read data does not. It enters in eight slices
of 64 bits, each beside the pair of copy-buffer register files that it fills, and the slices of the
two columns of pairs interleave. For example, from the south end of the slice range the east edge
carries bits 0 to 63, then 256 to 319, then 64 to 127.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Clock
-----

There is one clock, ``clk``, at 740.7 ps (1.35 GHz) in the functional mode and 10 ns in scan
shift. It enters at the middle of the south edge on M7, and one tree inside the block drives every
register, clock gate and SRAM.

.. include:: integration_figures.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The port budgets below count from the mean arrival of the clock at the block's registers, not from
the ``clk`` pin. The chip's tree should therefore treat ``clk`` as a sink with the block's mean
insertion delay, and balance the neighbours' registers to that mean. For example, at SS in run 24
the mean lies 437.4 ps after the pin. If a neighbour's registers see the clock edge at *T*, the
block's pin should see it at *T* - 437.4 ps, and then a 260 ps input budget means that
``desc_data`` must be stable at the pin 260 ps after *T*. Every port register lies within 5% of
the period (37.0 ps) of the mean, and run 24's worst lies 11.8 ps from it at SS.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and it must stay low for at least 4 cycles.
It is registered at the pin and spread through two more register stages, and the 4 cycles cover
those three registers and one cycle of reset at the last one. From the second rising edge at
which ``rst_n`` is low, ``desc_ready``, ``verdict_valid``, ``pb_req_valid``, ``pb_rd_tready``,
``mir_tvalid`` and ``rec_tvalid`` are low, so no port completes a transfer while the logic behind
it is in reset.

Reset discards everything in flight. Verdicts owed for accepted descriptors are lost, open copy
units are closed, and the mirror and export queues are emptied. Only control state is reset, and
the configuration registers return to their reset values. After ``rst_n`` rises every bank writes
zeros to its 256 rows, and ``desc_ready`` stays low for this sweep, about 270 cycles.

For example, with ``rst_n`` low at edges 0 to 3, the handshakes are off from edge 1, ``rst_n``
may rise before edge 4, and the first descriptor can be accepted about 270 cycles later. A
descriptor accepted at edge 0 never gets its verdict.

The neighbours must be reset with ``rst_n``, because the block keeps no state across a reset that
would let them finish what was in flight:

=====================  ==========================================================================
Neighbour              What goes wrong if it is not reset with ``rst_n``
=====================  ==========================================================================
match-action stage     it keeps waiting for the verdicts of descriptors that the block accepted
                       before the reset, which never come
packet buffer          a read beat names only its copy unit (``pb_rd_tid``), so a read issued
                       before the reset and answered after the sweep would fill the unit of a new
                       copy with stale data, and every later copy would be shifted
egress scheduler       a mirror packet cut by the reset after its header never gets its
                       ``mir_tlast``, and an AXI4-Stream packet has no other way to end
host DMA               records and read responses queued in the block are lost, and a read response
                       that it waits for never comes
=====================  ==========================================================================

Beats that arrive during the sweep are discarded and counted in ``STALE_BEATS``, so a packet
buffer that comes out of reset a few cycles late does no harm. There is one clock domain, so
there is no reset of one domain alone.

Scan
----

Every flop is a scan flop, stitched by location into 16 chains that start and end at the south
edge, each beside the strip of the block that it serves. Scan shift runs at 100 MHz with
``scan_en`` high. The clock gates take ``scan_en`` as their test enable, so every gated clock runs
during shift, and ``scan_en`` drives its flops through a buffer tree.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The scan flop has an inverting output only, so a chain with an odd number of flops delivers its
bits inverted. ``scan_en`` must be held low in the functional mode, where the block's constraints
set it to 0. The project checks the shift through every chain in simulation of the routed
netlist; no capture patterns have been made.

Power
-----

The block is fed from above. Its supply pins are its M9 straps, which run north to south over the
whole height, and the chip's grid must connect to every one of them. The block's M8 straps tie the
M9 straps together, and its own M5 and M6 straps and M1 and M2 rails carry the supply down to the
cells.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The 3% limit on static drop (21 mV at 0.7 V) is shared by the block and the chip, since their
drops add. The sign-off run fed the block with ideal supplies at every M9 pin shape, so its drop is
the block's share, and the rest is left for the chip's grid from the bumps to those pins. In run 24
that leaves 6.9 mV on VDD and 8.7 mV on VSS. The worst nodes lie in the copy-buffer column at the
east edge, where the register files draw the most current, so the chip's feed matters most over
the east 50 um of the block. The power is the workload's, with the SRAMs at their estimated
access power.

Verdict latency
---------------

A descriptor accepted at rising edge *n* has its verdict sampled at edge *n* + 12 when it is
uncontended, and the testbench measures 12 cycles to every bank. The requirement is at most 14
cycles, and the match-action stage's verdict reorder window is sized to those 14 cycles, so the
window is fixed. The two spare cycles were kept for pipeline stations that the layout might need,
and none were needed.

A descriptor is contended when dispatch holds it, or a descriptor ahead of it, because its bank's
write buffer might be full. Its verdict is then late by the held cycles and can pass 14 cycles.
Verdicts still come exactly once and in acceptance order, and ``HOLD_CYCLES`` counts the held
cycles. A hold needs seven or more updates to one bank within about ten cycles, and the 1,024-flow
workload of the testbench sees none. The match-action stage must accept a verdict that comes after
its window in that case, and the chip team should confirm that it does.

Register and flow reads are not held. Each takes one of two read credits when it is accepted, and
``desc_ready`` stays low while both are out, so a read delays no accepted descriptor, whether the
export stream moves or is stopped. After a response leaves at edge *m*, a descriptor can be
accepted again at edge *m* + 3. While the host DMA holds ``rec_tready`` low, the block therefore
accepts two reads and then no descriptor of any kind until the stream moves.

Boundary timing
---------------

The block's constraints make these assumptions about its neighbours. Input and output delays
count from the mean clock arrival at the block's registers (see `Clock`_). An input delay is the
time that the neighbour and the wire take before the pin, and an output delay the time left to
the wire and the neighbour after it, both in the 740.7 ps cycle.

===============  ============================================  ============  ============
Neighbour        Ports                                         Input delay   Output delay
===============  ============================================  ============  ============
match-action     ``desc_valid``, ``desc_data``                 260 ps
match-action     ``desc_ready``, ``verdict_valid``,                          300 ps
                 ``verdict_data``
packet buffer    ``pb_req_ready``, ``pb_rd_tvalid``,           400 ps
                 ``pb_rd_tlast``, ``pb_rd_tdata``,
                 ``pb_rd_tid``
packet buffer    ``pb_req_valid``, ``pb_req_data``,                          370 ps
                 ``pb_rd_tready``
egress           ``mir_tready``                                370 ps
egress           ``mir_tvalid``, ``mir_tlast``,                              370 ps
                 ``mir_tdata``, ``mir_tkeep``, ``mir_tdest``
host DMA         ``rec_tready``                                330 ps
host DMA         ``rec_tvalid``, ``rec_tdata``                               330 ps
chip and tester  ``rst_n``, ``scan_en``, ``scan_in``           370 ps
tester           ``scan_out``                                                370 ps
every port       in scan shift (10 ns)                         2.0 ns        2.0 ns
===============  ============================================  ============  ============

* The requirements give no budget for ``mir_tready`` and ``rec_tready``, so each takes its edge's
  output budget.
* Minimum input and output delays are 0. The block's hold checks assume that an input changes no
  earlier than the registers' mean clock arrival, and they promise only that an output changes no
  earlier than that mean. The chip must meet the neighbours' hold with its own clock skew between
  each neighbour and that mean.
* Every input, ``clk`` included, is driven by a BUFx2_ASAP7_75t_R, and every output drives 4 fF.
  The chip must therefore put a register or a buffer close to every output pin, and drive every
  input at least as strongly. The packet buffer lies across the die, so its wires need the chip's
  own repeaters, or pipeline stations that keep the valid/ready handshake, within the 370 ps and
  400 ps budgets.
* Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and wires and 10% on
  the SRAMs, whose Liberty is typical only.
* ``scan_en`` is held at 0 in the functional mode. The setup check of ``scan_in`` is false there,
  because a scan input reaches only the scan-data pin of its chain's first flop, which ``scan_en``
  deselects, and the equivalence proof of the routed netlist with ``scan_en`` at 0 shows that no
  scan input reaches a functional register. Its hold check stays. In the shift mode ``scan_en``
  is free and has the tester's budget of every shift input, so its tree to the scan-enable pin of
  every flop and to the test enable of every clock gate is timed against the 10 ns clock.
* No timing path runs from an input port straight to an output port (the Primula-MSU bus plan,
  section "Hops"), so each budget stands alone. ``verdict_valid`` has no ready, and the
  match-action stage must take a verdict in every cycle in which it is high.

The bus plan also gives the setup slack that each port hop keeps inside the block. In run 24 the
tightest are the mirror output (10.2 ps), the descriptor intake (11.7 ps), the packet request
output (11.8 ps) and the record output (12.5 ps), as the flow times them on its extracted wires.
Sign-off picks the reference register of the port budgets on its own extraction and reads its
worst path at SS inside the block (+12.7 ps). The hand-off SDC names the flow's reference
register.

Hold in a flat chip run
-----------------------

.. include:: integration_figures.rst
   :start-after: .. begin timing
   :end-before: .. end timing

The block's own sign-off leaves +6.9 ps of hold at FF in run 24. There the worst hold paths at FF
run between pipeline registers of one bank and from a bank register into its SRAM. A chip run
that times the block flat should expect its hold at FF 4 to 6 ps worse than this, which leaves
about 0.9 to 2.9 ps. The chip's run differs from the block's in the clock
in front of the ``clk`` pin and its variation, in the wires extracted beside the block's edge, and
in the real drivers and loads at the pins. A boundary path that fails there can be repaired outside
the block. A path inside the block that fails must be reported back, so that the block's own hold
repair can aim higher.

The 16-bank derivative
----------------------

The derivative ``primula16`` has 16 banks and 4,096 flows, and the same ports, interfaces,
budgets and clock. What differs for the chip is below. It is laid out (run 22) but not yet closed
or signed off, and its hand-off views are not yet written, so its pin positions, supply pins and
power will come from its own views and integration figures.

==================  ===================================  ==========================================
Item                Eight banks (run 24)                 16 banks (run 22)
==================  ===================================  ==========================================
die                 358.56 x 179.28 um                   468.18 x 234.09 um
keep-out            (125.50, 80.68) um, lower left       (163.86, 105.34) um, lower left
pins                each interface on its edge (above)   the same edges and layers
verdict latency     12 cycles at every bank              12 cycles at every bank
macros              32                                   48
module name         ``primula``                          ``primula``, with ``PRIMULA_NUM_BANKS=16``
==================  ===================================  ==========================================

The keep-out keeps its rule (35% of the width and 45% of the height) and its size, so on the larger
die it moves with the outline, and the monitor's place in the chip floorplan must follow the
configuration that the chip uses. The descriptor and verdict pins on the west edge lie between the
two bank rows (about 87 to 147 um up the edge), and the clock pin at the middle of the south edge.
Both configurations keep the module name ``primula``, so a chip instantiates one of them. The
macros' estimated access power grows from 72 mW to 112 mW (32 SRAMs at 2.5 mW and 16 register
files at 2.0 mW), on a core 1.7 times as large.

Open points
-----------

* The LEF abstract leaves the keep-out open on M1 to M4 only, and how the monitor's wires reach it
  from outside the block is not agreed (see `Outline and keep-out`_).
* Verdicts of descriptors held for a bank's write buffer can arrive after the 14-cycle window
  (see `Verdict latency`_). Reads are not held.
* The Liberty views are held to the block's own timing within 1 ps, but only at its own operating
  point (zero input slew, 4 fF on each output), and a top that uses them must apply the block's 5%
  cell derate and a propagated clock. A flat chip run with the netlist and the block's SPEF does
  not depend on them.
* The views are those of run 24, release 1.3, whose sign-off release run passed (setup at SS
  +12.7 ps, hold at FF +6.9 ps).
* The port budgets count from a register nearest the mean clock arrival, and the flow (whose
  register the hand-off SDC names) and sign-off each pick it on their own extraction,
  so they name different registers, and an input path's slack can differ by a few ps between
  them. For an output budget the flow's timing takes the reference register's early clock
  arrival, with OCV, and sign-off its late one, so sign-off read the block's output paths about
  49 ps better than the flow in run 21, and the flow repairs against its own reading. A chip run that times the
  boundary flat sees neither budget but the real paths.
