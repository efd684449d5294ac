Release 1.1 build
=================

Release 1.1 is built and signed by the make target alone from a clean clone of commit 84e6f77 with an empty build
folder (run ``release_3``):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It rebuilds both frozen levels from RTL to GDS with the V1 keep-outs in the flow, writes the corrected slice views,
makes the rail protection ECO on the frozen top's final database, signs the slice and the ECO's top under the release
bars, runs ``make checks`` on the ECO's netlists, the floorplan check of both final databases and ``make views`` of
the ECO's top. Release 1.0's top is built on the way but signed only by its own target (``make signoff-top-1.0``),
which was run afterwards on this build (section Release 1.0's top in its own target).

It ran with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on the flow's 8 routing threads and 6
sign-off threads, from 11:54 UTC on 26 December. It ended at 19:32 UTC with exit status 0, after 7 h 38 min. The
locked limits were in place beside the clone, so the sign-off's lock check ran against them. Other runs shared the
machine at a lower priority: the DRC seeds of runs/drc_coverage.rst, the project's flat timing, clamp path and view
sessions on the working build, and two CI runs of .ci/run.

Stages
------

The times are the ends of each stage's log. The slice's sign-off ran beside the top's build, and the ECO's
synthesis beside the top's.

==================================== ============== ===============================================================
Stage                                Ended (UTC)    Result
==================================== ============== ===============================================================
slice synthesis                      11:56          29,291 cells
slice floorplan, scan, placement     12:04
slice clock tree                     12:06
slice route                          13:04          setup +9.4 ps, hold +9.0 ps
slice ECO, final, views              13:09          final DEF and netlist equal to release_2's, byte for byte
slice views of release 1.1           13:21          one corner a session; equal to the working build's
top synthesis to placement           13:35
top clock tree and port balance      13:49
top route                            15:16          setup +29.1 ps, hold -47.9 ps, as in release_2
top ECO                              15:55
top final                            15:59          setup +29.7 ps, hold +5.5 ps; final DEF and netlist equal to
                                                    release_2's, byte for byte
ECO synthesis of the patched RTL     13:23          beside the top's synthesis
ECO stitch and route                 16:40          routed SPEF equal to the working build's but for its date
ECO repair                           17:26
ECO fill, extraction, stream-out     17:30          setup +12.0 ps, hold +9.6 ps; final DEF and netlist equal to
                                                    the working build's (``signoff_eco_3``), byte for byte
==================================== ============== ===============================================================

The ECO's GDS differs from the working build's in 1,404 bytes. Read record by record, the two streams are equal once
the dates of their 234 BGNLIB and BGNSTR records are left out.

The route stage's own report reads hold +1.4 ps (before repair), where the working build's reads +8.1 ps. The stage
times with the corrected slice views, which its make rule does not list, and the working build's route ran before
those views existed, with release 1.0's, and was not run again, since its database would not change. The report
reads the top's constraints without the ECO's false path, so its setup figure (-187.5 ps, from the reset
synchronizer through the clamp gates) is that path's. The repair stage lists the views and the ECO's constraints,
and its result is the same in both builds.

Sign-off
--------

The slice's sign-off ran from 13:09 to 13:36 beside the top's build (``signoff_slice_13``, 1,580 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``signoff_slice_12`` (release_2): setup +9.4 ps, hold +9.0 ps, 22.11 mW, die 11,698.5
um2 at 56.82%, lines 98.5%, branches 97.4%, mutants 28 of 30 and 20 of 20, DRC 0 markers outside the stock rules.

The ECO's sign-off started after the ECO's GDS and the slice's verdict, at 17:30, with the layout checks beside it,
and ended at 18:33 (``signoff_eco_4``, 3,765 s):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 428 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 3365 s
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal those of ``signoff_eco_3``, which ran without the release bars on the working build:

========================== ============================ ============================
Figure                     signoff_eco_3                signoff_eco_4 (release_3)
========================== ============================ ============================
setup / hold               +12.0 / +9.6 ps              +12.0 / +9.6 ps
cells added / nets routed  313 / 1,172                  313 / 1,172
port skew SS               42.5 ps                      42.5 ps
power                      105.96 mW                    105.96 mW
IR drop (worst rail, VSS)  1.869%                       1.869%
mutants caught             28 of 30, 20 of 20           28 of 30, 20 of 20
lines / branches           98.6 / 97.4%                 98.6 / 97.4%
DRC                        185 of 924 windows, none     185 of 924 windows, none
                           outside the stock rules      outside the stock rules
checks passed              30 (record not run)          31 (record included)
verdict                    SIGNOFF PASS                 SIGNOFF PASS under the release bars
========================== ============================ ============================

Checks
------

The make ran the layout checks beside the ECO's sign-off, then the report checks, the floorplan check of both final
databases and the hand-off views. Every one passed:

================ ======================================================================================
Check            Result
================ ======================================================================================
scan_shift       every chain of both levels shifts its pattern through; chain 16 at 1,425 flops
xcheck           no control output unknown after reset
isolation_sim    VDDR cycled in mid-traffic: 3,956 headers sent and released, 1,811 while the rail was
                 off, 96 ordered after power-up, 0 unknown samples
flat_timing      setup +9.4 ps (SS), hold +11.8 ps (SS) and +9.0 ps (FF), every mode; out of the slices
                 hold +67.7 ps (SS) and +10.8 ps (FF)
clock_tree       pass
vt_share         SLVT 22.2% of the slice's cells, 11.9% of the ECO's top, 20.1% of the unit
rail_fault_sim   22 of 22 fault cases, at the clamp path of that commit (1.44 ns, bound 5.773 ns)
gds_cells        217 cells checked against the kit or the slice, 0 wrong
macro_power      every macro at or over its estimate
ir_budget        VSS 2.494%, VDDR 1.997%, VDD 1.804% at 1.25 times, against 3%
check_floorplan  slice 56.82% of its core; the ECO's top: channels 8.64 um, chains 16 to 18 balanced on
                 the frozen flops, the ECO's 20 flops on chain 16; both 0 failed
views            29 views of both levels in build/handoff with MANIFEST.tsv naming the ECO's run folder,
                 handoff_manifest PASS
================ ======================================================================================

.. code-block:: text

   rail         top     slice       sum     x1.25    x1.25   limit
               (mV)      (mV)      (mV)      (mV)      (%)     (%)
   VDD       10.100         -    10.100    12.625    1.804     3.0
   VDDR      10.400     0.783    11.183    13.979    1.997     3.0
   VSS       13.100     0.867    13.967    17.459    2.494     3.0
   ir_budget: PASS

What commit 84e6f77's hand-off lacks
------------------------------------

Commit 84e6f77 is the commit that the clean build signs. The commits after it add the clamp path check
(scripts/clamp_paths.py), the clamp path of 1.45 ns in the fault simulation, the ECO's false path in the hand-off
constraints, and the corrected Liberty views of the top (flow/eco/views_top.tcl). None of them is an input of a
stage, so none changes a database. release_3's hand-off therefore has top views written by release 1.0's script
(early arcs up to 373 ps late, input checks without derates) and mode SDCs without the false path.

The same target at 111dc85
--------------------------

The clone was then brought to commit 111dc85, the sign-off reports, logs and hand-off of release_3 were moved aside,
and the same command ran again in the same build folder with the same environment (run ``release_3b``), from 19:55
to 22:38 UTC, exit status 0, 2 h 43 min. The make rebuilt no stage: its log holds no synthesis, placement or routing
command, and every stage database kept its date.

============================ ============== ==========================================================================
Step                         Ended (UTC)    Result
============================ ============== ==========================================================================
slice sign-off               20:25          SIGNOFF PASS, 29 checks (``signoff_slice_14``)
ECO's sign-off               21:24          SIGNOFF PASS, 31 checks (``signoff_eco_5``; drc 3,526 s, mutants 3,197 s)
layout checks                22:10          scan_shift, xcheck, isolation_sim, flat_timing, clock_tree, vt_share,
                                            rail_fault_sim, clamp_paths, gds_cells: PASS
report checks, floorplan     22:10          macro_power, ir_budget, check_floorplan --final at both levels: PASS
top views of release 1.1     22:31          flow/eco/views_top.tcl, one corner a session
hand-off                     22:38          29 views, handoff_manifest PASS
============================ ============== ==========================================================================

Every figure of both sign-off reports equals release_3's but the bench's simulation time. The logs of the checks
that ran in both runs are equal, byte for byte. The two checks whose inputs changed read:

.. code-block:: text

   detection bound 5.783 ns: pin 1.0 + 3 x 1.111 + clamp path 1.45; VDDR held 1.05 ns after pwr_vddr_en falls
   rail_fault_sim: 22 of 22 cases pass; the clamps closed 3.472 to 4.343 ns after pwr_vddr_good fell

   corner  source   slice 0   slice 1   slice 2   slice 3  (ns, closing edge at the farthest clamp output)
   slow    reset     0.9437    0.9839    1.0335    1.0463
   slow    clamp     1.3398    1.3800    1.4296    1.4424
   fast    reset     0.5255    0.5656    0.5809    0.6303
   fast    clamp     0.7781    0.8181    0.8335    0.8829
   reset: rst_n through the synchronizer's clear, 1.0463 ns at SS (u_iso3/g_data[55].u_clamp/Y) against 1.050 ns
   clamp: core_clk pin through the clamp registers, 1.4424 ns at SS (u_iso3/g_data[55].u_clamp/Y) against 1.450 ns
   clamp_paths: PASS

Against release_3's MANIFEST.tsv, 22 of the 29 hand-off files have the same SHA-256. The seven that differ are the
top's three Liberty views, now from flow/eco/views_top.tcl and equal, byte for byte, to those written on the working
build (runs/eco_rail.rst, section The top's views), and the top's four mode SDCs, each of which now holds the ECO's
false path from the reset synchronizer through the two clamp gates, four lines more. The manifest names the ECO's
run folder and commit 111dc85 for every top view; for the Liberty views of both levels it names the level's run folder,
not the folder that the corrected views were written in (build/rob_top_views, build/rob_slice_views).

Release 1.0's top in its own target
-----------------------------------

``make signoff-top-1.0 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` then ran at 111dc85 in the same build folder, from
00:02 to 00:59 UTC on 27 December, exit status 0 (``signoff_top_10``). Its ``make top-final`` rebuilt nothing, and
the sign-off judged the frozen top that release_3 rebuilt:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 3434 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of ``signoff_top_9`` (release_2): setup +30.0 ps, hold +5.5 ps, port skew 42.4 ps at SS,
105.9 mW, IR drop VSS 1.86%, VDDR 1.49%, VDD 1.44%, mutants 28 of 30 and 20 of 20, lines 98.6%, branches 97.3%, DRC
0 markers outside the stock rules.

Not run
-------

* No DRC seed beyond the sign-off's own sample was drawn in either build. The seeds of runs/drc_coverage.rst ran on
  the working build's ECO GDS, whose stream equals release_3's but for the record dates.
* release_3b is not a clean build: its databases are release_3's, judged again at a later commit whose changes lie
  outside every stage's inputs.
