12 Port registers near the mean clock arrival
=============================================

The whole sign-off run on run 11's layout (``signoff run signoff/primula.toml -j 4 --record``,
commit 003b52f, 113 minutes) passed every check but one. With six times the default time the
timing audit finished in both modes, and sdc, exceptions and constrained passed. The clocks check
failed:

::

  FAIL  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.041412 ns (at most 0.037035),
        g_bank[2].u_bank.reserved_state[74]$_DFFE_PP_/CLK at 0.4718, mean 0.4303;
        2 of 1791 port registers over
  SIGNOFF FAIL primula (not signed off): 26 passed; failed: clocks

Sign-off holds every register on a port path within 5% of the period (37.0 ps) of the mean
clock arrival, at every corner. Its SS sinks and port-register lists gave two registers over in
the functional mode and four in scan shift:

==================================================  ==========  ===========================
Register                                            From mean   On which port path
==================================================  ==========  ===========================
``g_bank[2].u_bank.reserved_state[74]``             +41.4 ps    last flop of scan chain 5
``g_bank[3].u_bank.reserved_state[74]``             +40.1 ps    first flop of scan chain 9
``g_bank[3].u_bank.reserved_state[77]``             +37.7 ps    last flop of scan chain 9
``g_bank[3].u_bank.entry_state[2][65]``             +37.7 ps    first flop of scan chain 10
==================================================  ==========  ===========================

The chains start and end at the south edge, so their end flops are the flops of banks 2 and 3
along that edge. The branch of each bank's gated tree that serves the edge was slow. In bank 2 a
BUFx12f drove 18 leaves (39.5 fF, 56 ps), and the leaf buffer under it took 75 ps. FF and TT
were within the limit.

Fix tried in run 12
-------------------

The clock-tree stage now finds the registers on port paths (fan-out of the data inputs and
fan-in of the outputs, in both modes). After the tree is built, each register that lies more than
20 ps from the mean arrival at SS moves to the nearest leaf net behind the same clock gate whose
arrival is within 10 ps of the mean. Seven registers moved, five of them 38 to 68 um. The flow's
own setup at SS after the ECO stage was -3.2 ps, TNS -3.2 ps, at the input port
``pb_rd_tdata[102]``. The ECO's hold repair had put two hold cells on that path, and the route
after it made the path slower than the repair had estimated. The route check failed on that
endpoint, so run 12 went no further. The ECO stage's hold repair now keeps 5 ps of setup slack
(run 13).

Two further ways to bring the late branches in were tried on run 12's placed tree at the
clock-tree stage, and neither was kept:

- Sizing up, one change at a time, the three buffers above each late port register. The
  registers of bank 3 gained 3 to 14 ps and stayed 24 ps after the mean.
- A buffer of its own for each late port register, fed from the net above its leaf. With a
  10 ps window this caught at least 58 registers, most of them in the descriptor intake. Their
  buffers loaded the parent nets and made them 20 to 50 ps later. Setup at SS before repair
  fell to -123 ps, and the trial was stopped.

The moves leave long wires on a few leaf nets, and the routed arrivals of the moved registers
came out later than the stage's estimate (next record).
