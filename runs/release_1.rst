Release build
=============

Release 1.0 was built by one ``make signoff`` from a clean clone of commit 00fb485, with an empty build folder,
on 8 routing threads and 6 sign-off threads (``release_1``). It started at 09:49 UTC and reached the top's GDS at
13:20 UTC. Both levels came out equal to the fourth pass, which was built in pieces over several sessions. On that
build both give SIGNOFF PASS under the release bars at commit 60dbf64 (``signoff_slice_11``, ``signoff_top_8``),
after the faults and the power setting described below. Release 1.0 is the commit whose README gives these figures;
its design and flow files are those of 60dbf64.

Stages
------

The times are the ends of each stage's log. The top's synthesis ran beside the slice's, and the slice's sign-off
beside the top's route.

==================================== ============== ===============================================================
Stage                                Ended (UTC)    Result
==================================== ============== ===============================================================
slice synthesis                      09:51          29,291 cells
slice floorplan, scan, placement     09:58          placed.odb equal to the fourth pass's, byte for byte
slice abstract (placed)              10:00
slice clock tree                     10:00          cts.odb equal to the fourth pass's, byte for byte
slice route                          10:49          routed SPEF equal apart from its date line
slice ECO, final, views              10:54          ECO found nothing to repair; final DEF and netlist equal, slice
                                                    Liberty views equal, byte for byte
top floorplan to placement           11:04          built from the routed slice's abstract; placed.odb equal to
                                                    the fourth pass's, byte for byte
top clock tree and port balance      11:16
top route                            12:40          setup +29.1 ps, hold -47.9 ps, as in ``route_top_5``
top ECO                              13:17          slice_clock_trunk_24644 moved by the ECO's list, as before
top final                            13:20          setup +29.7 ps, hold +5.5 ps; final DEF and netlist equal to
                                                    the fourth pass's (the databases between differ in their bytes)
==================================== ============== ===============================================================

The stages repeat exactly at a fixed thread count, so the sign-off figures of the fourth pass stand for this build,
except power and IR drop, which the release commit changed (below).

Two faults of the make target
-----------------------------

The target placed the top beside the slice's routing, from the abstract of the placed slice. The routed slice's
abstract has other obstructions (its occupied area starts at y = 0.805 um instead of 1.057 um), so when the slice's
views wrote it, the top went back to its floorplan and the early placement was wasted. 44660d1 places the top only
after the slice's views again.

Both sign-off runs stopped at once, because the release bars compare figures with the record and refuse to write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build went on to the top's GDS and ran the layout checks. Both sign-offs were then run by hand in the same build
with ``--release`` alone, the slice's beside the top's route and the top's beside the layout checks:

.. code-block:: text

   signoff run signoff/rob_slice.toml --out build/signoff/rob_slice -j 6 --release
   signoff run signoff/rob_top.toml --out build/signoff/rob_top -j 6 --release

The clone stood beside the locked limits, so the lock check compared them. The README gives
``make signoff SIGNOFF_FLAGS=--release`` for a release and ``--record`` only for a run of its own.

Sign-off
--------

The first pair ran at commit 00fb485. The slice passed every check (``signoff_slice_9``):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top failed IR drop on VSS (``signoff_top_5``), and the run was stopped after that check to free its cores:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2148 s
           fail drop/VSS: 2.3319 % (at most 2), 16.3 mV at slice_clock_leaf_04649 (36.342, 74.52)

The layout is that of ``signoff_top_4``, which gave 1.85%. What changed is the power that the configuration adds to
the peer table. 00fb485 counted the macro at its Liberty figure in the workload plus its whole estimate less leakage
(1.886 + 2.371 = 4.257 mW), so that its count would never again fall a microwatt short of the estimate as the
fourth pass's 2.499 mW did. The peer table stands on the west edge from y = 2.2 to 168.8 um, and the leaf buffer
at (36.3, 74.5) um lies 14 um east of it, so the extra 1.76 mW came through the same VSS straps. The estimate of 2.5 mW is the
macro's power, and counting it on top of the Liberty figure states power that nothing asks for. 3d7cd23 adds 0.65
mW instead (2.536 mW counted, 36 uW of margin for a change of workload).

Both levels were then signed again at 3d7cd23 on the same build, which also carries the testbench cases added after
00fb485. The slice passed every check but ``record`` (``signoff_slice_10``), because the release bars compare every
figure with the record and the new bench runs print four figures that it did not hold:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_block_rate_pct,
           bench_held_slice_bypass_rate_pct, bench_held_slice_other_rate_pct, bench_held_slice_stall_cycles

The top's run (``signoff_top_6``) passed every check up to IR drop and was stopped there to start the last pair
sooner, since it would have failed ``record`` the same way. Its IR figure does not count (see below). Bench-only runs with
``--record`` wrote the four figures for each level (60dbf64), and the last pair ran at 60dbf64 with ``--release``,
side by side (``signoff_slice_11``, ``signoff_top_7``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1504 s
           note: survivor 3 (all): rtl/slice/rob_slice_mbist.sv:132: 'drain == 2'd1' stuck at 0 ...
           note: survivor 21 (all): rtl/slice/rob_seq_bank.sv:455: rst_n stuck at 1 in 'if (!rst_n) begin' ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna,
   rebuilt, faults

The top's run beside the slice's failed two checks, both for that reason (``signoff_top_7``):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 17.482, recorded as 105.88 (within 2.12)

The top reads the slice's own sign-off for the slices' power and for its verdict, and a sign-off run empties its
folder when it starts. With both started together the top found no slice report, counted the four slices at no
power (VDDR drop 0 mV) and could not see the slice's PASS. The same holds for ``signoff_top_6``. Every other check
of ``signoff_top_7`` passed, with the fourth pass's timing (setup +30.0 ps, hold +5.5 ps, port skew 42.4 ps at SS).
The make target runs the slice's sign-off beside the top's routing, which ends long after the slice's sign-off, so
it does not meet this. The top was signed once more alone, after the slice's PASS (``signoff_top_8``):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 2000 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================== ====================== =========================== ============================
Figure                     signoff_top_4          signoff_top_5 (00fb485)     signoff_top_8 (60dbf64)
========================== ====================== =========================== ============================
peer table, counted        2.499 mW               4.257 mW                    2.536 mW
power                      105.9 mW               not reported                105.9 mW
IR drop VSS / VDDR / VDD   1.85 / 1.49 / 1.43%    2.33% on VSS, fail          1.86 / 1.49 / 1.44%
setup / hold               +30.0 / +5.5 ps        slack check passed          +30.0 / +5.5 ps
port skew SS / TT / FF     42.4 / 39.2 / 37.0 ps  clocks check passed         42.4 / 39.2 / 37.0 ps
mutants caught             27 of 30, 20 of 20     not reached                 28 of 30, 20 of 20
DRC                        185 of 924 windows     not reached                 185 of 924 windows, no
                                                                              marker outside the stock rules
verdict                    SIGNOFF PASS           FAIL ir                     SIGNOFF PASS, release bars
========================== ====================== =========================== ============================

Checks
------

The make ran the layout checks beside the top's first sign-off, on the build's final netlists and parasitics, and
every one passed:

================ ======================================================================================
Check            Result
================ ======================================================================================
scan_shift       every chain of both levels shifts its pattern through
xcheck           no control output unknown after reset
isolation_sim    VDDR cycled in mid-traffic on the final netlists, slice outputs unknown while it is off:
                 3,956 headers sent and released, 1,500 in the 1,500 cycles after the rail went off,
                 96 ordered ones after power-up, 0 unknown samples at the top's outputs
flat_timing      setup +9.4 ps (SS), hold +8.4 ps (SS) and +1.4 ps (FF), every mode
clock_tree       pass
vt_share         SLVT 22.2% of the slice's cells, 12.0% of the top's, 20.1% of the unit
check_floorplan  slice 56.82% of its core at 1:1.598, top channels 8.64 um, both pass
================ ======================================================================================

The report checks ran while the sign-offs of 3d7cd23 were still going, so ir_budget found no report and failed.
Both report checks were run again on the last pair:

.. code-block:: text

   PASS macro_power
   PASS ir_budget
   rail         top     slice       sum     x1.25    x1.25   limit
               (mV)      (mV)      (mV)      (mV)      (%)     (%)
   VDD       10.100         -    10.100    12.625    1.804     3.0
   VDDR      10.400     0.783    11.183    13.979    1.997     3.0
   VSS       13.000     0.867    13.867    17.334    2.476     3.0

The peer table counts 2.536 mW (1.886 mW from its Liberty, 0.650 mW added) against its estimate of 2.5 mW.

Not run
-------

``make views`` is not in the make target of 00fb485. It was run in the same build at 60dbf64 beside the top's last
sign-off (``make views -j 4 THREADS=1``, about 6 minutes) and wrote all 29 views of both levels, listed in
build/handoff/MANIFEST.tsv with their SHA-256 (``handoff_manifest: PASS``). The top's DRC draws only its sign-off's sample of windows (runs/drc_coverage.rst).
