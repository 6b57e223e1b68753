14 Clock balance, extraction and hold margin
============================================

Run 14 is a set of trials on the layout of run 13's RTL, made to find how to balance the gated
clock branches at their cause and why the flow read hold at FF 3 ps better than sign-off. The
trials ran at 8 threads from run 13's database. What they settled went into the flow of run 15.

Extraction
----------

On run 13's layout the flow read hold at FF +4.7 ps and sign-off +1.6 ps. The worst path is a
bank register into an SRAM's write data, timed against the SRAM's clock. Both read the same
launch path within 1.3 ps, but the SRAM's clock buffer (``macro_clock_buffer_8_1``, BUFx12 into
25 fF) took 37.0 ps on the flow's parasitics and 40.6 ps on sign-off's. Loading only the FF
libraries changed nothing. Reading sign-off's SPEF into the flow's own session gave 2.3 ps, so the
difference is in the parasitics, not in the libraries or the derates.

==========================================  ===================  ====================
Same layout (run 13)                        Router's extractor   OpenROAD's extractor
==========================================  ===================  ====================
Coupling capacitors in the SPEF             1.06 million         2.22 million
Net capacitance (median, per net)           1.16 x               1.00 x
Net resistance (median, per net)            0.98 x               1.00 x
Flow's hold at FF, func                     +4.7 ps              +2.3 ps
Flow's setup at SS, func                    +3.1 ps              +6.2 ps
Sign-off's hold at FF, func                 +1.6 ps
==========================================  ===================  ====================

The flow now writes each routed stage as a DEF and extracts it with OpenROAD (``extract_rc``
in ``flow/settings.tcl``), with the cuts given the platform's via resistances. Its SPEF matched
sign-off's net by net (capacitance and resistance ratios 1.0000). The remaining 0.7 ps at FF come
from the libraries that sign-off reads.

Gated branches
--------------

On extracted wires at SS the registers behind the gates of banks 2, 3 and 6 came 37, 26 and
20 ps after the ungated registers (mean 421 ps). Bank 2's branch shows why. Its gate drives a
BUFx3 (51 ps), then a BUFx16f 49 um away below the bank's fence, which spreads a 100 um net to the
level-three buffers; from the gate's output to the registers took 214 ps, against 166 ps in bank 0.
The tree builder sized that branch on its own wire estimate, on which bank 2 was only 19 ps late.

=====================================================  ===============================================
Trial                                                  Result
=====================================================  ===============================================
Taps at the global route, kept when the largest        nothing applied: bank 3 had no tap within reach
offset falls                                           and held the largest offset
Taps at the global route, kept when the sum of         six taps, but the global-route wires misjudge
squared offsets falls                                  the branches (bank 0 +15 ps there, +2 ps routed):
                                                       bank 7 came out 27 ps early, and a delay cell
                                                       on a long wire left 123 ps of slew
Taps in the ECO stage, each gate judged alone          bank 2 +37 to -0.4 ps, bank 6 +21 to +10 ps;
                                                       the loaded tap net made banks 3 and 7 later
Taps in the ECO stage, all groups judged together      banks 2, 3 and 6 within 10 ps (largest 11.6 ps);
                                                       setup -13.8 ps before repair, and a setup
                                                       repair that resized every cell took the wires
                                                       off 7,220 nets and ended at -63.8 ps
No taps, port registers moved before repair            setup +2.3 ps, but hold at FF -3.5 ps: the
                                                       moves were routed after hold repair had run
=====================================================  ===============================================

The same trials on the changed RTL (four-entry record slot) went further:

=====================================================  ===============================================
Trial, changed RTL                                     Result
=====================================================  ===============================================
Gates where the placer put them                        the gates of banks 4, 5 and 7 stood between
                                                       their SRAMs; bank 5's registers came 88 ps after
                                                       the ungated mean at the clock-tree stage, with
                                                       172 ps of slew behind its gate
Gates at the centre of their registers                 tree skew 152 ps; after routing every bank's
                                                       group was 15 to 38 ps late, and the ECO rounds
                                                       (taps, then 66 port registers moved) ended at
                                                       setup -27.9 ps and hold at FF -13.3 ps
Gates at the fence edge that faces the middle band     tree skew 115 ps; every group within 10 ps of
                                                       the ungated mean at the clock-tree stage
=====================================================  ===============================================

What the flow keeps: each bank's gate stands at the edge of its fence that faces the middle band,
above the centre of its registers. The clock-tree stage feeds a gate whose group is more than
10 ps from the ungated mean (on estimated wires) from another point of the tree, or gives the
buffer it drives another size, whichever lowers the sum of the squared offsets of all groups by a
tenth or more, and then moves registers on port paths further than 20 ps from the mean to a leaf
of their own gate, at most three to a leaf (nine on one leaf made it 24 ps late). The ECO stage
does not move the clock: on the routed design each tap or move needs a new route, and the repair
after it could not win back the setup and hold that the shifted groups cost. Setup repair in the
ECO stage touches only failing paths, and hold is repaired to 6 ps.

Port registers at their pins
----------------------------

The packet-data intake (4.0 ps) and the mirror output (4.3 ps) were the tightest hops of run 13's
routed bus plan. Both carry over a thousand hold cells, and their setup slack is the 5 ps that hold
repair keeps, less what routing adds, so the registers' distance from the pins does not set it. The
intake registers lie a median 16 um from their pins (up to 67 um), which stand along the east edge
behind the copy-buffer SRAMs, so a region could bring them no nearer than the channel between the
SRAM columns. The mirror output registers lie a median 43 um from theirs (up to 147 um). Placing
either group by region was not tried in this run.
