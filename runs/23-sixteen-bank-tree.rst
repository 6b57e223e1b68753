23 Clock tree of the 16-bank derivative
=======================================

Run 23 is the 16-bank derivative built by the flow of commit 57afd9c at 8 threads, from run 22's
placement (the same ``place.def``). It changes only the clock-tree stage, and only on the 16-bank
path. The stage reads the bank count from the layout's bank fences and takes four settings by it
(``flow/settings.tcl``). At eight banks they are empty or as before, and the eight-bank clock-tree
stage run with these scripts on run 21's placement wrote run 21's ``cts.odb`` bit for bit.

Cause
-----

Run 22 finished 14.7 ps short at SS with 114 failing endpoints, most of them packet-buffer inputs
(runs/22). Its tree reached the registers at 544 ps, 116 ps later than at eight banks, and a path
that shares little of the tree with its other end pays about a tenth of that insertion as OCV.
A port path shares none of it. The input budget counts from the reference register's late arrival,
so the capture register's early arrival is the one term the layout owns, and the request queue's
registers were clocked 17 to 30 ps before the reference. Hold repair had also put up to four hold
cells on bank registers' paths into their SRAMs' write data, because the north banks' SRAMs were
clocked 17 to 33 ps after the registers, and those paths then missed setup by up to 37.5 ps after
the detailed route.

Fixes
-----

- The tree is built from BUFx12f, BUFx16f and BUFx24 alone. With the builder's own choice the long
  upper wires took 60 to 90 ps a stage. Routed, the ungated registers' mean fell from 544.0 to
  476.8 ps and the clock gates from 333 to 263 ps.
- An input register whose setup slack from its port is under 20 ps after the tree is built, and
  whose own outputs stay met, moves to a leaf of its own gate 4 to 10 ps after the mean and at
  most 40 um away. A first band of 5 to 15 ps let routing put some registers 25 ps after the mean,
  and without the 40 um reach one mirror register moved 118 um and its clock slew rose to 53 ps at
  TT. In run 23, 49 registers moved.
- Each SRAM's pair of clock buffers is fed from the tap, and sized, that lands it nearest 5 ps
  after the registers' mean.
- A gate whose registers lie more than 6 ps from the ungated mean on estimated wires is fed from
  another tap (10 ps at eight banks). Banks 7 and 11 had stayed just under 10 ps on estimated wires
  and ended 10 to 12 ps late once routed.

Result
------

==========================================  ===============  ===============
Flow, SS func (hold at FF)                  Run 22           Run 23
==========================================  ===============  ===============
Setup after the clock tree / TNS            -56.0 / -6,748   -39.0 / -3,131
Setup after the global route / TNS          -71.7 / -16,316  -75.2 / -15,053
Setup after the detailed route / TNS        -42.4 / -3,015   -38.7 / -3,280
Setup after the ECO and finish / TNS        -14.7 / -571     -2.3 / -8.8
Hold at FF after the finish                 +5.5             +6.5
Setup in scan_shift, SS                     +7.50 ns         +7.52 ns
Ungated mean arrival, SS                    544.0 ps         476.8 ps
Gated groups from the ungated mean          -6.2 to +13.1    -6.2 to +7.0
Register skew, SS                           58.9 ps          44.5 ps
SRAM clock pins after the registers         +12.3 ps         +12.0 ps
Port registers from the mean, SS            -15.4 to +21.4   -14.4 to +19.3
Register clock slew at TT                   38.3 ps          35.0 ps
Cells after routing                         252,031          253,357
SLVT share                                  4.8%             6.0%
Global-route overflow, last route           3 tracks         1 track
Router violations                           0                0
==========================================  ===============  ===============

Port-register offsets and the TT slew come from a timing session of our own on the ECO database
with its extracted wires, not from sign-off. Two intermediate builds (the first band, then the
SRAM pairs and the gate tolerance) finished at -4.5 and -4.2 ps.

Fourteen endpoints still miss at SS, by 2.3 ps at most: eight mirror outputs to their ports, four
bank registers into SRAM write data, one packet-data intake bit and one record output. The request
queue's inputs pass at +0.8 ps. The +10 ps aimed at is not met. The mirror output registers are
among those the late band may move, so its output check on estimated wires is the first suspect,
and the SRAM write-data paths still carry hold cells that the ECO does not take back. The global
route still reads about -75 ps on quadrant 2's bank-to-record-station paths, with 99 ps of clock
skew on estimated wires, and they pass once detailed-routed, as in run 22.

Not run: sign-off, the equivalence of the routed netlist, the IR drop and the clock power, and a
rebuild of this layout from an empty build folder. The route check fails on this layout on slack
alone.

.. image:: ../doc/layout16.png
