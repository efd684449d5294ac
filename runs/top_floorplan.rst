Top floorplan and grid
======================

The top floorplan places the four slices in one row at y = 34.56 um with 8.64 um channels, the peer table in
the west region and the bypass buffers in the north strip, and builds the always-on grid with a mesh on M7 to
M9 and the switched mesh over the slice row. It took five runs to build cleanly.

The first grid stopped at once, because the slices' VDD pins had been joined to VDD:

.. code-block:: text

   [ERROR PDN-0224] VDDR is not a net in slice_row - u_slice0.

The first global-connection rule that matches a pin wins, so the VDDR rule for ``u_slice[0-3]`` now comes
before the general VDD rule. The next run built the slice grids but could not feed the cell rows in the
channels, since each slice's grid, with its halo, covers the channel and removes the always-on straps there:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (126.7920, 35.0910) - (133.2720, 172.2690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rows are now cut out of the channels before the taps go in, so the channels carry wires only. The clamps
that the architecture puts in the channels sit at the channel mouths in the strips, next to the same slice
pins. The grid then built, but three bump sites missed every M9 strap of their net:

.. code-block:: text

   bump VDDR at 225.0, 109.56 lands on no M9 strap of its net
   bump VSS at 325.0, 59.56 lands on no M9 strap of its net

pdngen ends each slice's straps inside the slice, about 4 um from its edge, and draws nothing in the channels.
Two changes followed. The M8 straps of VDDR and VSS are carried across each channel to the next slice, which
makes one switched mesh over the row, and bumps.py shifts the bump columns (to x = 49.75 um) so that no 16 um
footprint falls on a channel. Last, global placement diverged on the empty placement group that ``read_upf``
makes for PD_SLICE, whose members are hard blocks:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: PD_SLICE
   [WARNING GPL-0306] GPL component has no placed instances.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The group and its region are removed after reading the UPF, and the power domains stay.

============================================ ====================================================
Run                                          Result
============================================ ====================================================
VDD rule first                               PDN-0224, no grid
VDDR rule first                              PDN-0179, channel rails unfed
rows cut in the channels                     grid built, 3 sites on no strap
M8 bridges, columns at 49.75 um              grid built, 3 VDDR and 3 VSS sites over each slice
empty PD_SLICE group removed                 global placement runs
============================================ ====================================================

The die is 428.5 x 218.2 um. Bump rows lie at y = 9.56, 59.56, 109.56, 159.56 and 209.56 um, so three cross the
slice row and one lies over each strip. Not checked yet: static IR drop at the top (signoff ir with these
sources), and the cut spacing of the M6 to M7 and M8 to M9 vias, which only the sign-off DRC deck sees.
