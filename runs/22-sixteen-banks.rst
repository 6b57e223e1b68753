22 First layout of the 16-bank derivative
=========================================

Run 22 is the first layout of ``primula16``, the flow of commit cb97c9f at 8 threads
(``make finish CONFIG=primula16``). The stages from the clock tree on are the eight-bank flow's,
unchanged; only the outline and the floorplan have a 16-bank path.

Outline and floorplan
---------------------

The first 16-bank synthesis has 211,213 cells and 56,781 registers. As scan flops its cells take
35,615.5 um2 beside 26,966.0 um2 of macros, so the eight-bank rule (the fewest rows at which the
core is at most 58% full, *W* = 2 *H*) gives a die of 468.18 x 234.09 um and a core of 466.02 x
231.93 um at 57.90%. The arrangement is described in the specification, "The 16-bank derivative".

A first placement with the bus stations left to the placer read +17.0 ps at SS. With the stations
fenced halfway along their hops and the dispatch root left free, the root followed the stations'
centroid into the keep-out's south-west corner, and the dispatch product path read -50.8 ps. With
the root fenced against the keep-out's east side, placement reads +25.2 ps, TNS 0. A second
placement draw of each variant moved the figure by 10 to 60 ps, so the root fence is the clear
gain and the station fences alone lie within that spread. The eight-bank ``place.def`` is rebuilt
bit for bit by the same commit.

Full pass
---------

=========================  ===========  ============  ==========  ==========
Stage (flow, SS func)      Setup (ps)   TNS (ps)      Hold (ps)   Cells
=========================  ===========  ============  ==========  ==========
placement                  +25.2        0             +24.0       229,532
clock tree                 -56.0        -6,748        +1.8        243,047
global route, repaired     -71.7        -16,316       -0.4        249,709
detailed route             -42.4        -3,015        -2.2        n/a
timing ECO / finish        -14.7        -571          +5.5        252,031
=========================  ===========  ============  ==========  ==========

Hold is the worse of SS and FF. After the finish stage scan_shift reads +7.50 ns at SS, setup at FF
+115.0 ps, and the router leaves no violation. The global route ends 3 tracks over. SLVT is 4.8%
of the cells. The stages from the clock tree to the finish took 39 minutes.

About 115 endpoints miss at SS after the finish stage, in three groups. The packet buffer's
inputs miss most: ``pb_req_ready`` into the copy allocator's request queue (-14.7 ps, 59
endpoints) and ``pb_rd_tdata`` into the copy fill's intake (-8.0 ps, 24 endpoints). The rest are
internal and within 6.3 ps: bank registers into their macros' write data, the copy fill's
``any_unit_open``, a bank's slot count into its quadrant's record station, dispatch and the key
hash.

The clock tree explains much of the port misses. The ungated registers' mean arrival at SS is
544.0 ps, against 427.6 ps at eight banks, and the clock gates stand at 333 ps, against 229 ps:
the trunk to the gates is about 100 ps longer on the larger die. A port path shares no clock with
its reference register, so 5% OCV on the longer tree costs it about 12 ps more than at eight
banks. The request queue's registers are clocked about 17 ps before the mean, within the 20 ps
that the flow's port-register rule allows, and that comes off the input budget too. The gated
groups lie from -4.9 to +13.0 ps of the ungated mean (bank 10 is over the 10 ps aimed at), the
skew is 58.9 ps and the SRAM clock pins arrive 12.3 ps after the registers. At global route the
worst path, a bank's slot count into its quadrant's record station, read 110 ps of clock skew on
estimated wires, which the routed tree does not keep.

Not run: sign-off, the views, the IR drop and clock slew at TT.

.. image:: ../doc/layout16.png
