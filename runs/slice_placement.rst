Slice placement
===============

The slice is built by ``make slice-place``: the outline from synthesis, the macros and pins by role, taps and
the M1 to M6 grid, the scan swap, timing-driven global placement, stitching, repair and detailed placement.
The run recorded here used the RTL with one insertion engine (eight macros).

.. code-block:: text

   outline: cells 3540.0 um2, macros 2247.2 um2, core 86.40 x 138.24 um (target 11915 um2)
   scan: 3874 flops swapped, 0 left off the chains
   [INFO GPL-0041] Total routing overflow: 0.0326
   stage repaired: setup -159.6 ps, tns -5283.6 ps, hold 3.1 ps, cells 28096, area 3740.3 um2, R 65.8%, L 8.8%, SL 25.4%
   stage placed: setup 6.6 ps, tns 0.0 ps, hold 3.1 ps, cells 28098, area 3740.8 um2, R 65.8%, L 8.8%, SL 25.5%

The core follows from (3540.0 x 1.25 + 2247.2) / 0.56 = 11,915 um2 at a ratio of 1:1.6. After the slew and
capacitance repair the worst path ran from the release engine's ``final_read`` flop into the bank forwarding
selects (``g_bank[0].u_bank/forward[2]``), 160 ps short. ``repair_timing`` closed it by sizing and threshold
swaps alone, and left SLVT at 25.5% of the cells. Timing here uses ideal clocks and placement parasitics.

=============================== ============ ============ ======== ====== ===========
RTL                             setup (ps)   hold (ps)    cells    SLVT   overflow
=============================== ============ ============ ======== ====== ===========
two engines, first RTL          +39.4        -10.3        (n/a)    (n/a)  0.0
two engines, later RTL          +33.9        -9.8         27,102   25.4%  0.0
one engine, current RTL         +6.6         +3.1         28,098   25.5%  0.0326
=============================== ============ ============ ======== ====== ===========

The earlier hold misses were the new scan inputs (``scan_in`` to SI with no delay); they now pass a port buffer.
``scripts/check_floorplan.py --level rob_slice`` passes all 40 items on this database. To show that it fails, it
was run on the scan stage's database, whose cells are unplaced and whose chains are not yet stitched:

.. code-block:: text

   FAIL every instance placed (28902 not)
   FAIL chain 0: scan_in to scan_out through 0 flops
   FAIL 0 of 3870 scan flops on the chains
   rob_slice: 6 failed                                  (exit status 1)

Not done in this pass: the clock tree, hold repair with propagated clocks, routing and the views from a routed
slice. The slack of 6.6 ps leaves little for the clock tree, and the bank forwarding path is the one to watch.
