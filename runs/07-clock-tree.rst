07 Clock tree and the SRAM clock pins
=====================================

The clock stage builds one tree from ``clk`` and then repairs setup and hold in both modes at
SS and FF, with the HB delay cells freed for hold. The figures below come from
``scripts/clock_report.tcl``, which takes each sink's arrival midway between early and late,
as sign-off does, and groups the registers by the clock gate above them. All are from
placement estimates before timing repair.

The first tree kept the 48 SRAM clock pins on ``clk``. They came out close to the registers on
average, but the north bank macros, whose clock pins sit at the far end of their channels, were
clocked up to 75 ps after the latest register:

::

  macros                 48  first  398.9  mean  416.5  last  532.8  offset from registers  +22.0
  worst clock slew     144.4 at g_bank\[4\].u_bank.u_ram_lo.u_macro/clk

We then took the macro pins off ``clk`` for the build and hung them on the register tree. Hanging
them straight on the nearest leaf net put up to eight 25 fF pins on one leaf 75 um away. The
register-file clocks then came 346 ps after their write-data registers, and hold repair stopped
at -324 ps on ``u_copy_buffer.g_ram[15].u_ram.u_macro/wdata_in[62]`` at FF. Each macro now gets
its own BUFx12, fed from the net two levels above its nearest leaf of the ungated tree, so that
the new buffer stands for the leaf level. It is placed at the pin and joins the bank's fence,
since the channel is part of the fence.

The tree builder could not place leaf buffers inside the bank fences, so leaves outside drove
long wires into them. Every leaf buffer whose registers all lie in one bank now joins that
bank's fence. The tree is also built without timing, because port budgets and the port
register checks count from the mean arrival and skew on purpose only widens them.

=========================================== ============ ============ ============ ============
Tree (func, SS, estimates)                  Macro offset Register     Worst clock  Routed WNS
                                            (ps)         skew (ps)    slew (ps)    at groute
=========================================== ============ ============ ============ ============
macros on ``clk``                           +22.0        81.9         144          not run
one buffer each, from the leaf's parent     +62.3        79.9         161          not run
BUFx12 each, two levels above the leaf      -8.6         117.5        199          -201.7
and leaf buffers in the bank fences         -8.2         84.3         142          -63.7
=========================================== ============ ============ ============ ============

The first three rows were run on the RTL before its last change, so their register skew is not
comparable with the last row. The RTL change added 2,000 registers and raised the skew of the
same tree to 117.5 ps, and the leaf buffers in the fences took it back to 84.3 ps (45.5 ps at
FF). At global route the worst path had carried about 210 ps of hold cells that the larger skew
had asked for.

Still open: the skew is above the 37 ps (5% of the period) that sign-off allows for registers on
port paths, and the worst clock slew (142 ps at SS, at the input of
``macro_clock_buffer_8``) is above the 60 ps that sign-off allows at the typical corner. Both
come from long wires into the channels and have not been measured at the typical corner.
