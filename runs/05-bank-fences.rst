05 Fencing the whole bank
=========================

In run 02 the fences held only each bank's registers, since the flat netlist gives made-up
names to all other cells. Synthesis now keeps ``flow_bank`` as a module and writes the flat
netlist with each kept module's path in the made-up names, so every cell of a bank is named
``g_bank[b].u_bank.*`` and the floorplan finds it. That costs 1,873 cells (108,111 against
106,238), because logic no longer moves across the bank's ports.

A bank is 7,300 cells and about 1,235 um2 as placed with scan flops, against the 780 um2 that
the plan counted. At the planned fence density of 0.6 the fences of banks 2 and 6 met the
keep-out and each other:

::

  fence bank_7: 7319 cells, 1234.6 um2 of cells in 2066.4 um2, reaching 56.70 um into the core
  Error: floorplan.tcl, 248 fences of banks 2 and 6 leave 1.54 um between them

Each fence is now its bank's channel plus a box at the channel's mouth, less the keep-out, and
the box grows row by row until the fence holds the bank at a density of 0.7. The north and south
fences of one column must leave at least 4 um between them, or the floorplan stops.

================================== ========== ========== =========================
Run                                WNS (ps)   TNS (ps)   Fence area (um2)
================================== ========== ========== =========================
registers fenced (run 02)          +13.0      0.0        1,203
whole bank fenced, density 0.7     -48.3      -174.5     1,765 to 1,776
================================== ========== ========== =========================

The worst paths after this change were a port path and the multiply in dispatch, not bank
paths. The worst path inside a bank was +2.5 ps. The change of netlist also moves every path a
little, so the two rows are not a clean comparison of fences alone. Run 06 took the rest of the
miss back.

The placer warns (GPL-0302) that 0.7 is too low for the fences, because taps take room inside
them as well. Hold buffers at the macro inputs will need room in the channels, which these
fences now fill.
