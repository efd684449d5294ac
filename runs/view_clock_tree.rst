Clock tree paths of the top's timing views
==========================================

Release 2.0's top views gave core_clk a max_clock_tree_path under its min_clock_tree_path at typical and fast
(``views_4``). The cause is in write_timing_model. It picks the earliest and latest sink of a clock on their latency
with each macro's own clock tree from its Liberty view, which at a slice's core_clk pin adds the slice's tree, and
then writes only the arrival at the chosen pin. Both runs below read the routed top of ``route_top_12`` with the
slices' views of the same corner.

``report_clock_latency -include_internal_latency`` in the typical view session, before the model is written (with
the constraints' derates), shows the sink that the model took for the late bound:

.. code-block:: text

   Clock core_clk
   rise -> rise
       min     max
       0.0     0.0 source latency
     326.3         network latency u_regs/counter[15][29]$_SDFF_PN0_/CLK
             290.3 network latency u_slice3/core_clk
       0.0   182.1 internal clock latency
   ---------------
     326.3   472.4 latency

The model's late bound was 276.5 ps, the pin arrival without derates. At slow the early bound went the same way:
the model wrote 314.6 ps, a slice pin's arrival, whose sum with the slice's early tree of 152.4 ps is the 467.0 ps
of the new view. The bounds that no slice decides (apb_clk, tck, and core_clk's late bound at slow, set by a bypass
macro) equal the model's to the last digit.

Fix
---

flow/scripts/top_views.tcl runs the view script and then writes the bounds of every clock port again from that
report, taken after the script has removed the derates, as the model is written without them. It stops when a
bound has no latency or a late bound lies under its early one. The slice keeps the view script alone, since its
register files have no clock tree of their own, and its bounds equal the report's. make removes a top view whose
session stopped.

``views_5`` ran ``make views`` on the build of ``route_top_12`` after the top's three old views were removed by hand,
because a checksum file made for the first time, here that of top_views.tcl, gets the oldest date and would not
redo them. The slice's views were not written again. The manifest passed with 29 views (handoff_manifest PASS).
The script's comment was shortened after the run, and the build's checksum file for it was set to the new content
with the oldest date, since no command changed.

================ ======== ==================== ====================
core_clk, rising Corner   Before (``views_4``) After (``views_5``)
================ ======== ==================== ====================
early bound      slow     314.6 ps             467.0 ps
late bound       slow     589.7 ps             589.7 ps
early bound      typical  343.5 ps             343.5 ps
late bound       typical  276.5 ps             458.6 ps
early bound      fast     270.9 ps             270.9 ps
late bound       fast     240.3 ps             388.4 ps
================ ======== ==================== ====================

Falling, the new bounds are 504.6 to 649.4 ps (slow), 375.5 to 491.6 ps (typical) and 285.4 to 417.3 ps (fast).
Each view differs from the old one only in these lines.

The check was seen to fail once. A copy of the script that kept the model's values in place of the report's
stopped the fast session with "views: clock tree paths of core_clk positive_unate rise: min 270.90686 max
240.25761".
