02 First placement of the complete RTL
======================================

This was the first run from synthesis to a placed DEF with all units in the RTL, at
``NUM_BANKS = 8``. The floorplan stage sized the outline from the netlist and the placement
stage ran timing-driven global placement, electrical repair, setup repair and detailed
placement.

============================== =========================
Figure                         Value
============================== =========================
Die                            344.52 x 172.26 um
Core                           342.36 x 170.10 um
Utilization before taps        57.95%
Scan chains                    16, of 1,837 or 1,838 flops
Taps and end caps              2,387 and 5,844
Placed WNS / TNS               +13.0 ps / 0.0 ps
Placed hold (ideal clock)      +24.6 ps
Cells after placement          119,378
============================== =========================

The early sign-off run on the placed DEF passed its lock, placement (taps), exceptions,
constrained and sdc checks in both modes, and the floorplan check passed every item.

Two things were wrong in this run although the figures looked good. The bank fences held only
1,975 cells of each bank, because the flat netlist names only registers by their unit, so the
bank's logic was not fenced at all (see 05). The scan pins were also spread over the west half
of the south edge only, while the chains are cut into strips over the whole core, so most chains
ran back across half the die to their pins. The pins now spread over the core up to the record
pins at the south-east corner.
