06 Sizing of scan flops in repair
=================================

After run 05 the two worst paths started at a flop with a large fanout, for example

::

  u_dispatch.random[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   fanout 12, slew 102.1, delay 98.0
  ...
  -21.0   slack (VIOLATED)   u_dispatch.random[7] -> u_dispatch.product_high[23]

The layout's list of barred cells held every scan flop, so repair could not size an SDFHx1 up.
Synthesis still maps every flop to DFFHQNx1, and the scan stage still makes each one an SDFHx1,
but repair may now size them among SDFHx1 to SDFHx4, which share the same pins. Falling-edge
scan flops, other flops, latches and clock gates stay barred.

============================== ========== ========== ======= ======= =======
Run                            WNS (ps)   TNS (ps)   SDFHx1  SDFHx2  SDFHx4
============================== ========== ========== ======= ======= =======
scan flops barred (run 05)     -48.3      -174.5     29,394  0       0
scan flops sized by repair     +19.5      0.0        29,075  261     58
============================== ========== ========== ======= ======= =======

Hold at placement, with ideal clocks, is +22.5 ps. The cell count after placement is 118,988
and the area of cells, taps and macros 34,895 um2.

The endpoints with the least slack, and so the RTL paths to shorten first, are:

========================================================= ======= ============ ================
Path                                                      Slack   Logic depth  Note
========================================================= ======= ============ ================
pb_req_ready to u_copy_alloc.queued                       +19.5   6            3 adder cells
g_bank[5].u_bank.b2_data to slot_count                    +24.5   21           aging scanner
u_desc_ingress.intake_data to u_key_hash.hash_entry       +25.5   11           CRC
u_dispatch.random to u_dispatch.product_low               +28.3   14           multiply
u_key_hash.head_rule to u_dispatch.product_high           +28.4   14           multiply
u_copy_sched.next_unit to current_copy_id                 +34.7   9
rec_tready to u_record_export.out_record                  +35.2   3
========================================================= ======= ============ ================

The queue count in copy_alloc adds the 400 ps input ``pb_req_ready`` through a carry chain in the
same cycle. A registered ready, or both counts made ahead and chosen by the input, would give
that path back most of its logic.
