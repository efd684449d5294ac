Second release build
====================

Release 1.0 was signed by hand on its build (runs/release_1.rst), because the make target's own sign-off calls
stopped on a flag error. This run repeats the release from a clean clone of commit 212fbb4 with an empty build
folder, by the make target alone, so that the verdicts come from its own calls (``release_2``):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It ran with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on the flow's 8 routing threads
and 6 sign-off threads, from 16:49 UTC on 25 December. It ended at 22:11 UTC with exit status 0. The clone stood beside the locked limits, so the lock check
compared them. Other runs shared the machine at a lower priority: the top's route with the V1 keep-outs
(runs/v1s2.rst, until 19:05) and DRC seeds (runs/drc_coverage.rst).

Stages
------

The times are the ends of each stage's log. The top is synthesized and placed after the slice's views, and the
slice's sign-off ran beside the top's synthesis, placement and tree.

==================================== ============== ===============================================================
Stage                                Ended (UTC)    Result
==================================== ============== ===============================================================
slice synthesis                      16:52          29,291 cells
slice floorplan, scan, placement     16:58          placed.odb equal to release_1's, byte for byte
slice clock tree                     17:01          cts.odb equal, byte for byte
slice route                          17:55          setup +9.4 ps, hold +9.0 ps
slice ECO, final, views              18:00          final DEF and netlist equal; Liberty views and abstract equal,
                                                    byte for byte
top synthesis to placement           18:14          placed.odb equal, byte for byte
top clock tree and port balance      18:27
top route                            19:46          setup +29.1 ps, hold -47.9 ps, as in release_1
top ECO                              20:36
top final                            20:39          setup +29.7 ps, hold +5.5 ps; final DEF, netlist and slow
                                                    SPEF (but its date) equal to release_1's
==================================== ============== ===============================================================

The databases between the stages differ from release_1's in their bytes, as they did there from the fourth pass, and
the final DEF and netlist of both levels are equal. The build took 3 h 50 min to the top's GDS, 20 minutes more than
release_1, which had the machine to itself.

Sign-off
--------

The slice's sign-off ran from 18:00 to 18:27 beside the top's synthesis, placement and tree (``signoff_slice_12``, 1,587 s):

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``signoff_slice_11``: setup +9.4 ps, hold +9.0 ps, 22.11 mW, die 11,698.5 um2 at 56.82%,
lines 98.5%, branches 97.4%, mutants 28 of 30 and 20 of 20, DRC 0 markers outside the stock rules.

The top's sign-off started after the top's GDS and the slice's verdict, at 20:40, with the layout checks beside it,
and ended at 21:59 (``signoff_top_9``; its DRC took 4,748 s on the six threads it shared with the other checks):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 2857 s
   PASS  mutants      2 of 2 items passed, 3916 s
   PASS  drc          3 of 3 items passed, 4748 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of ``signoff_top_8``:

========================== ============================ ============================
Figure                     signoff_top_8 (release_1)    signoff_top_9 (release_2)
========================== ============================ ============================
setup / hold               +30.0 / +5.5 ps              +30.0 / +5.5 ps
port skew SS / TT / FF     42.4 / 39.2 / 37.0 ps        42.4 / 39.2 / 37.0 ps
power                      105.9 mW                     105.9 mW
IR drop VSS / VDDR / VDD   1.86 / 1.49 / 1.44%          1.86 / 1.49 / 1.44%
mutants caught             28 of 30, 20 of 20           28 of 30, 20 of 20
lines / branches           98.6 / 97.3%                 98.6 / 97.3%
DRC                        185 of 924 windows, none     185 of 924 windows, none
                           outside the stock rules      outside the stock rules
verdict                    SIGNOFF PASS, by hand        SIGNOFF PASS, by make signoff
========================== ============================ ============================

The make target starts the top's sign-off only after the slice's has ended, so the top found the slice's report in
place (``levels`` passed, and the slices were counted at 22.11 mW each).

Checks
------

The make ran the layout checks beside the top's sign-off, then the report checks, the floorplan check of both final
databases and the hand-off views. Every one passed:

================ ======================================================================================
Check            Result
================ ======================================================================================
scan_shift       every chain of both levels shifts its pattern through
xcheck           no control output unknown after reset
isolation_sim    VDDR cycled in mid-traffic on the final netlists: 3,956 headers sent and released,
                 1,500 in the 1,500 cycles after the rail went off, 96 ordered after power-up,
                 0 unknown samples
flat_timing      setup +9.4 ps (SS), hold +8.4 ps (SS) and +1.4 ps (FF), every mode
clock_tree       pass
vt_share         SLVT 22.2% of the slice's cells, 12.0% of the top's, 20.1% of the unit
macro_power      every macro at or over its estimate
ir_budget        VSS 2.476%, VDDR 1.997%, VDD 1.804% at 1.25 times, against 3%
check_floorplan  slice 56.82% of its core at 1:1.598, top channels 8.64 um, both pass
views            29 views of both levels in build/handoff with MANIFEST.tsv, handoff_manifest PASS
================ ======================================================================================

.. code-block:: text

   rail         top     slice       sum     x1.25    x1.25   limit
               (mV)      (mV)      (mV)      (mV)      (%)     (%)
   VDD       10.100         -    10.100    12.625    1.804     3.0
   VDDR      10.400     0.783    11.183    13.979    1.997     3.0
   VSS       13.000     0.867    13.867    17.334    2.476     3.0
   ir_budget: PASS

Not run
-------

No further seed of DRC was drawn in this build; the seeds of runs/drc_coverage.rst were drawn on the release_1
build, whose final databases are the same.
