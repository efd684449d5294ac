Rail protection ECO on the routed top
=====================================

Release 1.1 changed rob_top's behaviour as a functional ECO on the routed top of release 1.0 (doc/plan.rst, section
Rail faults): the clamps close with rst_n, a rail fault in initializing, on or stopping takes the sequencer to off and
sets RAIL_FAULT, the merge keeps its slice queues over a fault, LOST counts the ops lost with the slices, and MBIST
ends a run whose slices failed with the rail. The frozen RTL and flow were left untouched. eco/rtl.patch was the RTL
change and eco/tb.patch the bench's, and the ECO's stages started from build/rob_top/final.odb as make rebuilt it. The
runs below ran in one build folder that held release 1.0's databases: the ECO and its sign-off at commits 9189529 to
fdcaeb9, the flat timing at 233eca2, the clamp path check and the fault simulation at 1.45 ns at 7f5418d, and the top
views at 9b9a7de. The clean release build is recorded in runs/release_3.rst.

The ECO flow has since left the repository. eco/, flow/eco/, flow/eco.mk, flow/constraints/rob_top_eco.sdc,
signoff/rob_top_eco.toml and designs/rob_top_eco.json, with every file under them that this record names, are kept
at commit 111dc85 (release 1.1). The two patches were applied to rtl/top and tb in commit 1926da3, and the corrected
views, the stream-out with one definition of each cell and the reset false path moved into the main flow
(flow/scripts/views.tcl, flow/scripts/stream.tcl and stream.py, flow/constraints/rob_top.sdc).

How the change is made
----------------------

The added logic is written as three small modules in eco/rail_protection_logic.v, whose ports flow/eco/rail_map.txt
ties to pins and nets of the frozen netlist (a register's D pin, its QN, a clamp gate's input). flow/eco/stitch.py
synthesizes each module alone with the slow RVT cells and checks that every port is mapped exactly once; a map
missing ``eco_mbist done_n``, and one naming a port ``resets``, both stop it. flow/eco/rail_eco.tcl then adds the
twenty new flops (RAIL_FAULT, the fault delayed one and two cycles, and the copies that LOST is summed from) to the
chain of the sequencer, after u_power/vddr_en_q, rewires the merge's queue counters to the core reset alone (one
inverter and seven pin moves), stitches the logic, places every new cell in free sites with the others locked, and
routes the changed nets and the nets that cross a new cell on M1 to M3.

.. code-block:: text

   eco: frozen top, setup 29.7 ps, hold 5.5 ps
   eco: 20 flops added to the chain before u_mbist/table_write
   eco: 287 cells added, 407 nets changed
   eco: new cells legalized within 5.4 um of their start
   eco: 619 nets cross a new cell on M1 to M3 and are routed again
   eco: unrouting 1029 nets
   [INFO DRT-0199]   Number of violations = 1563.   (then 77, 21, 0; 34 min on 8 threads)

A repair stage (flow/eco/rail_repair.tcl) reads the extracted parasitics with the corrected slice views (below) and
the ECO's constraints. It found the clamp register's path through the new gate into the merge queues 82.3 ps short
(the clamp register is clocked 0.57 ns after the pin at SS) and hold at +1.4 ps, swapped 11 cells to a faster
threshold, added 26 hold buffers and routed 219 nets again (860 markers, then 0, 32 min). The final stage fills,
extracts and streams out: setup +12.0 ps, hold +9.6 ps in the flow's own report.

The ECO's cells sit in the top's west strip, between the peer table and slice 0: the sequencer's 258 (x 26 to 47 um,
y 88 to 172 um), the registers' 22 and MBIST's 6 beside them, and one inverter in the merge. runs/top_eco_overview.png
shows the routed ECO top, drawn by scripts/layout_overview.py from its final DEF.

Bench cases on release 1.0's RTL
--------------------------------

The bench cases of eco/tb.patch were run on release 1.0's RTL with the patched bench (Verilator, -O0, one run a
case) before the RTL change existed. Every case fails there:

=============================== ======================================================================================
Run                             Failure on release 1.0's RTL
=============================== ======================================================================================
``+test=power +rail=on``,       pwr_vddr_en still high three edges after pwr_vddr_good fell (8, 4, 1 and 1 errors)
``stopping``, ``initializing``,
``restoring``
``+test=power +rail=pulses``    the low pulse of 3.336 ns is missed (missing the four shorter ones is allowed)
``+test=power +rail=race``      the STATUS write ends with pslverr, and no fault is seen
``+test=peers``                 a write to STATUS ends with pslverr
``+test=tap_mbist``             MBIST ends with 0003 where 1E03 is expected
``+test=resets``                a fault before rst_n is not seen; the reset checks themselves pass on release 1.0
=============================== ======================================================================================

The same bench passed every run on the patched RTL in each of the ECO's sign-offs (``signoff_eco_4``: bench 17 of
17). Five mutated copies of an earlier version of the patched RTL were each caught: the merge queues reset with the
slice reset again, LOST without the held ops, a clear that wins over a fault in the same cycle, restoring that does
not wait for the merge, and MBIST without the not-run bits. Release 2.0's bench keeps these cases and checks LOST
exactly at every stop and rail fault, and release 1.1's RTL fails it (Test cases, section LOST in the testbench).

What failed on the way
----------------------

=========== ================================================== ======================================================
Run         What was seen                                      Cause and fix
=========== ================================================== ======================================================
route 1     setup -469.3 ps from u_distributor/credit_count[0] LOST summed 54 bits in one cycle, from credit registers
            to u_power/lost_amount[10] (20 gates, 1.25 ns)     clocked 0.3 ns late. The counts are now copied a cycle
                                                               after the fault and summed at the next (used_total_q,
                                                               dropped_q, fault_counted).
route 1     hold -6.9 ps into u_regs/used_slots_q[28]          The new clamp term read the clamp register's QN and
                                                               bypassed its two hold buffers. It now reads the net at
                                                               the clamp gate.
route 2     "the edits leave 1 cells driving nothing:          The slices_on rewire also moved the new AND gate's own
            u_regs/_4331_"                                     input, a loop. The rewire now skips new cells.
route 2     setup -187.5 ps from u_reset/u_sync/sync_out to    The reset synchronizer's output now reaches the clamp
            u_merge/queue_entry[1062]                          gates. It rises only at the edge that also sets both
                                                               clamp registers, so these paths carry no transition: a
                                                               false path in flow/constraints/rob_top_eco.sdc, with an
                                                               assertion in rob_power.
sign-off 1  equiv: u_power.dropped_q[4], dropped_q[5] differ   The RTL took 8 less a credit count in 6 bits, the ECO's
                                                               logic in 4. They differ only for counts over 8, which
                                                               never occur. The RTL now wraps in 4 bits; the run was
                                                               stopped and repeated.
sign-off 2  exceptions: the false path from rst_n through the  See below. The exception was taken out and the run
            clamp gates matches no path                        stopped and repeated as sign-off 3.
=========== ================================================== ======================================================

With the preset and clear arcs enabled in a session of its own, rst_n reaches credit_count[9] through the
synchronizer's clear and the clamps in 1.24 ns, over the 1.0 ns bound that the constraints give rst_n. What the clamps
feed is held in core reset from the next edge on, so these paths have no setup or hold relation. A false path for them
was tried in sign-off 2, whose exceptions check failed because it matched no path: the sign-off's timing does not
follow a register's clear arc. So these paths are timed only by scripts/clamp_paths.py, which states their length to
the clamps, and the sign-off neither times nor bounds them.

Timed paths of the detection time
---------------------------------

scripts/clamp_paths.py reads the ECO's final netlist with its extracted parasitics and the corrected slice views in
sta. It cuts the data arc of every clamp and times each source alone, rst_n through the synchronizer's clear with
the preset and clear arcs enabled, then the core_clk pin through the two clamp registers, with the other sources'
clock arcs cut. The latest closing edge at each of the 492 clamp outputs is read, and the worst clamp of each slice
is traced again as a path from its source alone, which must arrive at the same time:

.. code-block:: text

   corner  source   slice 0   slice 1   slice 2   slice 3  (ns, closing edge at the farthest clamp output)
   slow    reset     0.9437    0.9839    1.0335    1.0463
   slow    clamp     1.3398    1.3800    1.4296    1.4424
   fast    reset     0.5255    0.5656    0.5809    0.6303
   fast    clamp     0.7781    0.8181    0.8335    0.8829
   reset: rst_n through the synchronizer's clear, 1.0463 ns at SS (u_iso3/g_data[55].u_clamp/Y) against 1.050 ns
   clamp: core_clk pin through the clamp registers, 1.4424 ns at SS (u_iso3/g_data[55].u_clamp/Y) against 1.450 ns
   clamp_paths: PASS

An earlier session read 1.439 ns for slice 3's clamp path from the 20 worst paths through its clamps to their
endpoints, which missed the latest clamp output. The fault simulation and the documents took 1.44 ns from it. The
script fails against 1.44 ns (1.4424 ns is over it), and fails on release 1.0's top, whose clamps rst_n does not
reach. The figure used is now 1.45 ns.

pwr_vddr_good reaches its first synchronizer stage in 38 ps against the 1.0 ns bound. The detection time is
therefore 1.0 ns + 3 x 1.111 ns + 1.45 ns = 5.78 ns at SS, over the plan's estimate of about 4.6 ns, because the
clamp register is clocked 0.57 ns after the pin and its enable tree to slice 3 takes 0.87 ns. The integration notes
state 5.8 ns.

Sign-off
--------

Sign-off 3 (``signoff run signoff/rob_top_eco.toml --record``, 10 jobs, 08:14 to 09:03 UTC, without the release
bars) gave SIGNOFF PASS with 30 checks passed. Its [frozen] table keeps pins, pin order, outline and placement of
the frozen top (0 changes each), equivalence is proved against the resynthesized patched RTL, and the goals set
before it hold:

.. code-block:: text

   goals: cells_added 313 (at most 350), nets_rerouted 1172 (at most 2000)
   ir: drop/VSS 1.8694 % (at most 2), 13.1 mV at slice_clock_leaf_04649
   mutants 28 of 30 and 20 of 20, lines 98.6%, branches 97.4%
   port skew 42.5 ps, 105.96 mW, 31,426 placed cells
   SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup and hold of each mode at SS and FF, from the sign-off's slack check, against release 1.0's
``signoff_top_9``. Release 1.0 timed the slices with its own views, release 1.1 with the corrected ones:

=========== ====== ====== =========== =========== ================================================================
Mode        Corner Check  1.0         1.1         1.1's worst path
=========== ====== ====== =========== =========== ================================================================
func        SS     setup  +30.0 ps    +12.0 ps    u_power/data_clamp_q/QN to u_merge/queue_count[3][2]/D
func        SS     hold   +8.4 ps     +11.8 ps    u_peer_table/u_table/u_macro/rd_out[12] to u_distributor/hold_item[0]/D
func        FF     setup  +223.1 ps   +223.9 ps   scan_in[14] to u_apb/request_word[8]/SI
func        FF     hold   +5.5 ps     +9.6 ps     u_slice0/out_hdr[45] to u_merge/queue_entry[429]/D
slices_off  SS     setup  +30.0 ps    +27.5 ps    u_distributor/credit_count[0]/QN to u_power/dropped_q[5]/D
slices_off  SS     hold   +8.4 ps     +11.8 ps    u_peer_table/u_table/u_macro/rd_out[12] to u_distributor/hold_item[0]/D
slices_off  FF     setup  +223.1 ps   +223.9 ps   scan_in[14] to u_apb/request_word[8]/SI
slices_off  FF     hold   +5.9 ps     +10.1 ps    u_regs/counter[6][12]/QN to u_regs/counter[6][15]/D
scan_shift  SS     setup  +545.0 ps   +544.9 ps   u_apb/response_storage[0][33]/QN to u_apb/apb_prdata[24]/D
scan_shift  SS     hold   +8.4 ps     +11.8 ps    u_peer_table/u_table/u_macro/rd_out[12] to u_distributor/hold_item[0]/D
scan_shift  FF     setup  +750.1 ps   +750.1 ps   u_apb/response_storage[0][33]/QN to u_apb/apb_prdata[7]/D
scan_shift  FF     hold   +5.9 ps     +9.6 ps     u_slice0/out_hdr[45] to u_merge/queue_entry[429]/D
mbist       SS     setup  +30.0 ps    +12.0 ps    u_power/data_clamp_q/QN to u_merge/queue_count[3][2]/D
mbist       SS     hold   +8.4 ps     +11.8 ps    u_peer_table/u_table/u_macro/rd_out[12] to u_distributor/hold_item[0]/D
mbist       FF     setup  +223.1 ps   +223.9 ps   scan_in[14] to u_apb/request_word[8]/SI
mbist       FF     hold   +5.5 ps     +9.6 ps     u_slice0/out_hdr[45] to u_merge/queue_entry[429]/D
=========== ====== ====== =========== =========== ================================================================

Corrected slice views
---------------------

Release 1.0's slice views gave the paths out of the slices about 12 ps more hold than flat timing. Traced in sta on
the frozen databases: the views' constraints keep ``set_load 5`` on the outputs, and the report written before
``write_timing_model`` leaves that load cached in the arrivals, so every clocked output drives a 5 fF load twice
(+6.8 ps at FF, +13.4 ps at SS per arc); and the model keeps only the latest arrival at each output, which the top
then uses for hold too (+8.8 ps at FF, +17.2 ps at SS). Their input checks also carry no derate and an ideal input
edge. flow/eco/views_slice.tcl writes the views from the same slice database without port loads or port delays,
before any report, with an early arc beside each late one, the clock pin's slowest edge from the frozen top
(54, 56 and 60 ps at FF, TT and SS), and input checks measured with the slice's derates over the input slew; it
stops if its own margins and arcs disagree with the model's (a copy fed release 1.0's fast view stopped). On the
frozen top these views give func hold at FF +0.7 ps, against +5.5 ps with release 1.0's views and +1.4 ps flat, and
leave setup unchanged in every mode. The frozen top was not signed again with them; these figures are from sta
sessions of their own. The ECO's stages, its sign-off and its hand-off use them.

The top's views
---------------

flow/scripts/views.tcl also writes the top's hand-off views, and they have the same faults. The top's views of
release 1.0's script, written from the ECO's routed top one corner a session, were timed as one instance in a wrapper
and compared with the routed top itself under the same port conditions (5% derates, 5 fF loads, no port budgets, the
clock ports' edges from the constraints' BUFx4): 1,668 rows per corner, 251 clocked outputs with rise and fall, min
and max, and 166 data inputs with setup and hold. The worst ports, view minus timed, in ps:

======================= ====== ================ ============ ===================================================
Ports                   Corner Min arc          Max arc      Main cause
======================= ====== ================ ============ ===================================================
arr_ready               SS     +373.0           +7.6         late-only arc used for early paths (+379.0), load
                                                             counted twice (+13.6)
rel*_hdr, rel*_valid    SS     +275.2           +8.9         late-only arc (+275.7), load twice (+14.0 to +14.9)
pwr_vddr_en             SS     +197.5           +7.8         late-only arc (+194.2), load twice (+13.7)
apb_prdata, pready      SS     +44.3            -3.8         late-only arc (+34.7), ideal clock edge (-14.4)
scan_out                SS     +36.8            +12.1        load twice (+17.9), late-only arc (+20.8)
arr_hdr, arr_valid      SS     hold -47.7       setup -53.2  input checks without derates (-46.7, -47.5)
scan_in (core_clk)      SS     hold -52.4                    input checks without derates (-50.8)
======================= ====== ================ ============ ===================================================

Over all rows the old view misses a 2 ps tolerance in 1,633 rows at SS, 1,593 at TT and 1,602 at FF. The top's
constraints run timing while they are read (the port reference procedure), so the 5 fF of set_load is fixed in the
reduced parasitics before write_timing_model runs. write_timing_model also takes each output's load slope from the
driver cell's table at a lumped load, which leaves out the wire between driver and pin (arrivals up to 17.3 ps too
early at 20 fF at SS). No port path of the top passes a slice, so the slice's views add nothing to the top's port
arcs, and the ECO's exception changes no port arc.

flow/eco/views_top.tcl, modelled on the slice's script, reads both constraint files without drivers, loads and port
delays, gives each clock port an ideal edge for early paths and the BUFx4 edge (68, 44 and 32 ps at SS, TT and FF)
for late ones, measures data input checks with the top's derates over seven input transitions, adds an early arc to
each clocked output from its earliest arrival from a register, and corrects the load slope from a second
measurement at 5 fF after the SPEF is read again. It stops if a late arc at its own load differs from the arrival by
over 0.5 ps, or a margin of the model from its own measurement by over 0.01 ps. A copy that kept set_load stopped
("apb_pready rise late arc 147.02 at its own load against an arrival of 153.09", FF). Its views against the timed top:

====== ================ ================= =============== =============== ==================
Corner Outputs at 5 fF  Outputs at 20 fF  Setup checks    Hold checks     Rows within 2 ps
====== ================ ================= =============== =============== ==================
SS     0.0              -1.0 to +3.1      0.0 to +1.4     -1.8 to -0.4    all at 5 fF
TT     0.0              not run           0.0 to +1.4     -1.5 to -0.3    all at 5 fF
FF     0.0              -0.7 to +1.9      0.0 to +1.3     -1.3 to -0.2    all at 5 fF
====== ================ ================= =============== =============== ==================

The 5 fF rows are exact because the slope is fitted there; the 20 fF rows are the independent test. The hold rows ask
up to 1.8 ps less hold than the timed top, most likely because the wrapper's driver sees a lumped pin load, which was
not tested. Only the func mode is modelled, as in release 1.0. ``make signoff`` now hands these views off
(TOP_LIB_DIR, flow/eco/views_top.mk). The clean release build at 84e6f77 predates them and hands off top views of
release 1.0's kind, and the same target at 111dc85 on that build hands off these (runs/release_3.rst). ``make views``
with the ECO's top, the corrected slice views and TOP_LIB_DIR, run into a scratch hand-off folder on this build, wrote
the three top views byte for byte as in the trial above, every mode's SDC with the ECO's false path, and a manifest of
29 views (handoff_manifest PASS).

One definition of each cell
---------------------------

Release 1.0's top GDS holds 187 of its 217 checked cells twice over: the 178 kit cells that both levels use and 9
vias named alike in the top's DEF and the slice's GDS (TAPCELL_ASAP7_75t_R 66 shapes against the kit's 33).
flow/eco/stream.py empties the macro cells that the DEF makes and fills each from the first stream that defines it,
skipping later copies. scripts/gds_cells.py compares every cell with the kit's GDS or the slice's own and fails on
release 1.0's GDS (187 of 217 wrong); on the frozen DEF streamed the new way it passed, and so did the sign-off's
LVS (7 of 7) and DRC on that file. The ECO's GDS is streamed the same way.

The project's checks on the ECO's top
-------------------------------------

``make checks TOP_LEVEL=rob_top_eco`` reads build/rob_top_eco, the ECO's sign-off folder and the patched RTL:

============== ======== =========================================================================================
Check          Result   Figure
============== ======== =========================================================================================
scan_shift     PASS     every chain shifts 0011 and zero patterns; chain 16 holds 1,425 flops and inverts
xcheck         PASS     no control output unknown after reset
isolation_sim  PASS     release 1.0's VDDR power cycle under traffic with the slice outputs unknown
vt_share       PASS     top 11.9% SLVT, unit 20.1%
macro_power    PASS     every macro at or over its estimate
ir_budget      PASS     VSS 2.494%, VDDR 1.997%, VDD 1.804% over both levels at 1.25 times, against 3%
flat_timing    PASS     both levels' final netlists with both constraint files, every mode: setup +9.4 ps (SS), hold
                        +11.8 ps (SS) and +9.0 ps (FF); paths out of the slices hold +67.7 ps (SS), +10.8 ps (FF)
clock_tree     PASS     the tree's latency and skew at both levels and flat, with the ECO's top
rail_fault_sim PASS     22 of 22 fault cases on the ECO's final netlist with the 1.45 ns clamp path (bound 5.783 ns);
                        the clamps closed 3.47 to 4.34 ns after pwr_vddr_good fell; fails on release 1.0's; also
                        passed at 1.44 ns
clamp_paths    PASS     rst_n to the farthest clamp 1.046 ns (SS) against 1.05, clamp path 1.442 ns against 1.45;
                        fails against 1.44 and on release 1.0's top
gds_cells      PASS     217 cells of the ECO's GDS checked against the kit or the slice, 0 wrong
floorplan      PASS     check_floorplan.py --final on the ECO's top, 61 checks; chains 16 to 18 balanced on the frozen
                        flops (1,405, 1,404, 1,404), the ECO's 20 listed
============== ======== =========================================================================================

Not run or not checked
----------------------

* The runs of this record were made in a build folder that held release 1.0's databases: the ECO's route at d5319f6
  with release 1.0's slice views (the route itself is not timing-driven), its repair and final stages at 2634c7f with
  the corrected ones, and the sign-off without the release bars. The clean release build (runs/release_3.rst) made
  the same final DEF and netlist and signed them under the release bars.
* The bench cannot see which clamp is closed, since the RTL slices' outputs are never unknown; the clamps under
  rst_n are covered by the four-state simulation of the netlist only.
* Release 1.1's LOST at a fault left out the headers in a slice's output queue and release pipeline. Its bench
  measured 3 in each stalled slice of its fault cases and allowed up to 6. In the four-state netlist simulation,
  whose traffic differs, at least 12 and 8 ordered headers of two faults were lost without being counted, and that
  simulation only reported LOST and did not judge it. Release 2.0 counts these headers (specification, section Lost
  headers).
* The fault simulation's bound adds no aperture width (10 ps) to pin bound and three periods.
* The corrected top views (section The top's views) model the func mode only, and their hold rows ask up to 1.8 ps
  less hold than the timed top; the cause of that difference has not been traced.
* rst_n's paths through the reset synchronizer's clear are not timed by the sign-off (it does not follow a clear
  arc); scripts/clamp_paths.py times them (section Timed paths of the detection time).
