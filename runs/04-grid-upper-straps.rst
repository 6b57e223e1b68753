04 Joining the M5 and M6 straps to the M8 and M9 grid
=====================================================

The grid has M1 and M2 rails, M5 and M6 straps over the cells and the macros, and M8 and M9
straps fed from the bumps. The first grid script joined M6 to M8 directly, and the grid
generator stopped:

::

  [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (343.4400, 171.1890) on M6 for nets: VDD, VSS
  [WARNING PDN-0195] Removing 9576 via(s) between M6 and M8 at (172.2600 um, 6.8650 um) for VSS
  [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west in ASAP7, so their straps never cross and every via between
them was thrown away. M6 now joins the M9 straps through a via stack, and M8 joins M9. Both
connections use a cut pitch of 0.114 um, because the generator's default cuts above M6 break
the via spacing rules. The grid was built without errors and ``check_power_grid`` found every
shape of VDD and VSS connected. One PDN-0178 warning for M6 remains and is not understood yet.

Earlier, taps and rails inside the keep-out were cut off from the grid, since M3 and M4 are
blocked there. The floorplan now splits the rows around the keep-out with a margin of 0.54 um,
so no row, tap or rail lies in it.

The macros take their M4 supply bars up to the M5 straps of the core grid, which run over them.
A separate strap pattern over the macros left channels between the copy-buffer pairs that the
generator could not fill, so it was dropped.
