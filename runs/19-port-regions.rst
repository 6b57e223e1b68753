19 Port registers at their pins by region
=========================================

Run 19 is a trial of regions that hold the mirror output registers and the packet-data intake
registers beside their pins. Run 18's layout was first rebuilt from an empty build folder on the
flow of commit 7cbaf68 at 4 threads, which gave its final DEF bit for bit (sha256 4b61fb2b...).
The regions were then added in the floorplan (commits a744357 and 377d1ad) and the flow ran from
the floorplan to the finish stage in a second build folder, on the same synthesized netlist. All
figures below come from the flow's stage reports and from the bus plan's measure on the
finish database with ``final.spef``, unless the table says otherwise.

Cause
-----

In run 18 the worst mirror output path launches at ``u_mirror_egress.mir_tdata[187]`` with a
clock of 443.0 ps at SS. The register's output (113.3 ps) passes its port inverter (32.3 ps) and
three HB1 cells (151.2 ps), the last of them the port cell, and reaches ``mir_tdata[187]`` 297.5 ps
after the clock edge. The output delay counts from the port reference register, whose early clock
is at 391.6 ps, which leaves +12.6 ps. The worst intake path, ``pb_rd_tdata[2]``, runs through a
BUFx2, the HB1 port cell and an HB3 (180 ps in all) into ``u_copy_fill.beat_data[2]``. On both
paths the wire adds a few ps at most. The hold cells set them, and 633 of the 1,212 hold cells of
the mirror output hop were added by the hold repair of the global-route stage.

Regions tried
-------------

The groups are traced in the floorplan from the pins through the logic to the first registers
(``flow/floorplan.tcl`` of commit 377d1ad). The placer keeps every cell that is not a member out of
a region, of whatever type. A trial on run 18's floorplan with a region of type SUGGESTED over the
mirror strip emptied it of the 1,692 cells that run 18's placement had put there, and left only
its 29 taps. The port inverters between the mirror registers and their pins therefore join the
group, and the intake region is a strip down the middle of the east pairs' channel, so that the
copy buffer keeps the room beside both macro pin edges.

===================  =========  =====  ==========  =================================  =======
Group                Registers  Cells  Area (um2)  Region (um)                        Density
===================  =========  =====  ==========  =================================  =======
Mirror output        581        1161   237.2       301.37 172.26 357.48 178.20        71%
Packet-data intake   522        524    190.5       344.52 19.71 347.27 156.33         51%
===================  =========  =====  ==========  =================================  =======

Each region is sized from its cells at the bank fences' density of 73% and widened to whole sites
and rows. The intake strip is then rounded up to two flops a row. Its first version was exactly
two flops wide, lost a site in every row to the legalizer, and 18 intake flops found no place.

Results
-------

Run 18 is the rebuilt release layout (commit 7cbaf68), run 19 the layout with both regions
(commit 377d1ad). A second draw of run 18's flow without regions, with ``place_seed`` set to 2 in a
trial that was not committed, shows how far the figures move from one placement to the next.
Distances are Manhattan distances from the register's centre to the nearest of its pins, read
at the finish stage with the same script for all three layouts.

=============================================  ===============  ===============  ===============
Finish stage, extracted                        Run 18           Run 18, seed 2   Run 19
=============================================  ===============  ===============  ===============
Setup, func, SS, after the ECO                 +10.5 ps         +12.7 ps         +11.4 ps
Setup, func, SS, at detailed route             -3.3 ps          +6.8 ps          -31.4 ps
Hold, FF, after the ECO                        +6.8 ps          +6.7 ps          +6.5 ps
Hold, FF, at detailed route                    +3.2 ps          -4.3 ps          -4.9 ps
Descriptor intake hop                          +10.5 ps         +33.2 ps         +29.2 ps
Mirror output hop                              +12.6 ps         +46.7 ps         +71.2 ps
Packet-data intake hop                         +13.1 ps         +13.6 ps         +11.4 ps
Any path into the mirror output registers      +33.3 ps         +18.4 ps         +11.6 ps
Copy-buffer write to macros hop                +199.3 ps        +128.7 ps        +67.2 ps
Record output hop                              +26.6 ps         +82.9 ps         +71.9 ps
Hold cells, mirror output hop                  1,212            760              597
Hold cells, packet-data intake hop             1,482            1,266            1,562
Mirror registers to pins, median / max         27.2 / 144.4 um  33.7 / 150.0 um  6.6 / 29.6 um
Intake registers to pins, median / max         18.9 / 165.5 um  18.5 / 106.9 um  14.0 / 53.8 um
Global-route overflow, first route             18,793 tracks    18,805 tracks    23,550 tracks
Global-route overflow, last route              1 track          1 track          1 track
Router violations, after the ECO               0                0                0
Cells after the ECO                            152,827          152,885          150,689
Clock skew over the registers, SS              65.9 ps          67.0 ps          74.9 ps
=============================================  ===============  ===============  ===============

The regions do what they were meant to. No mirror register lies more than 30 um from its pin, and
the intake registers now stand in the channel nearest their pins. The block's worst setup after
the ECO hardly moves, because the ECO repairs setup to 12 ps and its hold repair keeps 8 ps, and
the paths that needed repair end there. In run 19 those are ``mir_tready`` into the mirror output
registers (+11.4 ps) and ``pb_rd_tdata[278]`` into the intake (+11.4 ps).

The mirror output hop gained 58.6 ps because its worst path lost two of its three hold cells, not
because of its wire. The strip lies at the north-east corner, the farthest point from the clock pin,
and the last of its registers now clocks at 442.8 ps at SS against 421.7 ps in run 18 (the flow's
clock report). A later launch clock makes hold at the outputs easy, so the global-route stage added
only 17 hold cells there. The same late clock makes the ``mir_tready`` paths into these registers
the tightest of the block. The second draw without regions gained 34.1 ps on the same hop with 760
hold cells, so only part of the gain, if any, belongs to the region. The intake gained nothing. Its
path is one port cell and two hold cells, and the registers clock 10 ps later than the ungated mean
(run 18: 0.7 ps), so its hold repair added 80 more hold cells. The strip also keeps the copy
buffer's cells out of the middle of the channel, where run 18's placement had put 1,524 of
them, and the write to macros hop lost 132 ps of its slack.

Port hops move between draws by tens of ps. The descriptor intake and the record output, which the
regions do not touch, gained 22.7 and 56.3 ps in the second draw. Every port delay counts from one
reference register, the one nearest the mean clock arrival when the constraints are read. From the
global-route stage on they are read before the stage has its parasitics, so the pick is made on
clock arrivals without wires. Read from the finish database as the bus plan reads it, the reference
of run 18 is ``g_bank[0].u_bank.b2_request[99]`` (early 391.6 ps, late 459.3 ps at SS), that of the
second draw ``g_bank[6].u_bank.b2_from_loop`` (376.9 and 443.8 ps) and that of run 19
``u_config_regs.vport_map[100]`` (409.0 and 476.6 ps). A port hop's slack therefore depends on
where the reference register and the port registers fall in each draw's tree, and the hold cells
that each stage adds against the pick of that stage stay in the path.

The regions were taken out again (commit a15038a). Setup after the ECO lies between the two draws
without regions and hold 0.2 ps below them, and the mirror hop's gain is of the size of the change
between those two draws (34.1 ps). The regions cost 8 to 9 ps of clock skew, a quarter more
overflow on the first global route, slack into the mirror output registers and most of the
copy-buffer write slack.

Not checked
-----------

- The sign-off command, the route check and the equivalence check were not run on run 19.
- ``scripts/floorplan_areas.py`` refuses any region that is not a bank fence, so the pictures and
  the sign-off reports would fail on this layout. They were not run.
- Run 19 is one draw of the placement, and run 18's flow was drawn twice. The spread of the port
  hops over more draws was not measured, so the region's share of the mirror hop's gain is not
  known.
- A mirror region alone, without the intake strip, was not tried.
- The balance of the clock-gate groups against the 10 ps aimed at was not compared, and the
  worst port register's distance from the mean clock arrival, which sign-off limits to 37.0 ps,
  was not read.
- Run 14 gave the mirror registers a median of 43 um (up to 147 um) and the intake registers 16 um
  (up to 67 um) from their pins. Its way of measuring is not recorded, and the figures above do not
  reproduce it.
