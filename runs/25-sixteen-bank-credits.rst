25 The 16-bank derivative on the RTL with read credits at the intake
====================================================================

Run 25 is the 16-bank derivative built by the flow of commit 0eb3502 at 8 threads from an empty
build folder, on the RTL that takes read credits at the intake (runs/24). The 16-bank settings
are run 23's. The dispatch root's fence no longer names the credit count, which moved to the
intake.

==========================================  ================  ================
Flow, SS func (hold at FF)                  Run 23            Run 25
==========================================  ================  ================
Setup at placement                          +25.2             +8.0
Setup after the clock tree / TNS            -39.0 / -3,131    -57.4 / -16,013
Setup after the global route / TNS          -75.2 / -15,053   -104.7 / -25,865
Setup after the detailed route / TNS        -38.7 / -3,280    -54.0 / -3,327
Setup after the ECO and finish / TNS        -2.3 / -8.8       -10.1 / -139.7
Hold at FF after the finish                 +6.5              +4.5
Setup in scan_shift, SS                     +7.52 ns          +6.15 ns
Ungated mean arrival, SS                    476.8 ps          465.9 ps
Gated groups from the ungated mean          -6.2 to +7.0      -9.5 to +15.4
Register skew, SS                           44.5 ps           45.9 ps
SRAM clock pins after the registers         +12.0 ps          +13.7 ps
Cells after routing                         253,357           258,456
SLVT share                                  6.0%              9.0%
Global-route overflow, last route           1 track           2 tracks
Router violations                           0                 0
==========================================  ================  ================

The placement now reads its worst path inside the dispatch root, from the central random value
into the start count's partial products (+8.0 ps), and the rest of the flow follows from a
different placement. After the finish stage at least 40 endpoints miss setup at SS. The worst
are record outputs from the output queue's read pointer ``u_record_export.out_read`` to
``rec_tdata`` (-10.1 ps), one packet-buffer request output (-9.2 ps), a bank's record into its
quadrant's record station, ``pb_req_ready`` into the request queue, and bank registers into their
SRAMs (down to -2.0 ps). Bank 7's gated group arrives 15.4 ps after the ungated mean and bank 3's
5.2 ps after it, against the 10 ps aimed at. Hold at FF is 0.5 ps short of its 5 ps aim.

Sign-off's slack check alone (``signoff run signoff/primula16.toml --only slack -j 4``) read the
routed layout at SS and FF before the session ended, and its TT corner had not finished:

==========================================  ================
Sign-off timing, run 25                     Setup / hold
==========================================  ================
func, SS                                    -1.9 / +10.8 ps
func, FF                                    +116.2 / +5.5 ps
scan_shift, SS                              +6.15 ns / +10.8 ps
==========================================  ================

Sign-off counts an output budget from the reference register's late arrival, so the record and
request outputs that the flow read at -10.1 ps pass there. Five endpoints miss setup at SS, by
1.9 ps at most: ``u_key_hash.hash_entry[99]`` into the head register, bank 2's record slot into
quadrant 0's record station, two bank registers into their SRAMs and ``pb_req_ready`` into the
request queue.

No change to the 16-bank settings was tried on this RTL. Not run: the rest of sign-off, the
equivalence of the routed netlist, IR drop, and port-register and TT slew readings.
