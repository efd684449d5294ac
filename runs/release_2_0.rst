Release 2.0: exact LOST, local clamp registers and the top laid out anew
=========================================================================

Release 2.0 folds release 1.1's rail protection change into the top's RTL (commit 1926da3 applies eco/rtl.patch and
eco/tb.patch and nothing else), makes LOST count headers, gives each slice its own clamp registers (eb082df) and
builds the top anew from that RTL with the main flow. The slice's RTL, database and views stay release 1.0's. This
record covers the RTL, the testbench, the flow and the first layout of the new top on 27 December. No clean
``make signoff`` of release 2.0 has run yet.

RTL
---

rob_power keeps ``slice_headers[s]``, nine bits for each slice: plus one for a header op on the slice's bus
(``bus_valid[s]`` with ``bus_op`` 0), minus ``out_valid[s]`` and the slice's four drop counts of the cycle, all taken
through the clamps in their own cycle. The counts clear while slice reset is asserted. In the first cycle of slice
reset (``slices_closed``, at a stop or a rail fault) the four counts, the header ops in the distributor's hold places
(``held_headers``) and those on the bus are copied, and LOST takes the copy at the next edge. The credit term, the
used-slot sum and the second count of a stop at the fault edge are gone. An assertion fails when a slice releases or
drops more headers than it was sent.

Each slice's rob_iso holds ``data_clamp_q``, ``status_clamp_q`` and ``credit_clamp_q``, loaded from rob_power's
``data_clamp_next`` and ``status_clamp_next`` (the sequencer's next state) and kept apart by ``keep``, since synthesis
would otherwise merge the twelve registers into two. Each drives its own kit AND2 gate with ``reset_sync_n`` and NOT
``test_mode``. The top synthesizes with 492 clamps and 12 clamp registers.

Testbench
---------

At the quiet point after every stop and rail fault the bench reads LOST and the sixteen DROP registers and requires
that accepted headers equal released ones plus the drops plus LOST (tests/cases/README.rst, section LOST in the
testbench). All 12 runs pass on the new RTL in 34.8 s of simulation. On release 1.1's RTL (1926da3) the power,
directed and resets runs fail, for example:

.. code-block:: text

   after power-down: LOST reads 21, expected 17
   case 29: LOST after the stop: register 074 reads 00000020, expected 00000018
   DROP_FLUSH1 reads 0 and LOST 8, where the chain held 6
   LOST reads 18, where the slices held 14 headers

A copy of the new RTL without the bus term in LOST's sum (review finding R1) fails ``+rail=send`` at steps 3 to 6.
The mutants check at rob_top (run ``mutants_top_1``) catches 28 of 30 and 20 of 20, with the two survivors that
tests/cases/README.rst explains, and coverage reads 98.65% of lines and 97.38% of branches. CI (.ci/run on a clean
clone of 7c43c44 with an empty HOME, run ``ci_16``) passed 7 of 7 steps in 14 min 30 s.

Flow
----

The ECO stages and their configurations left main (8b3ffd2). The corrected slice views are now written into
build/rob_slice by flow/scripts/views.tcl, one corner a session, and on release_3's slice database they come out
byte for byte as release_3's build/rob_slice_views, with the abstract unchanged and no slice stage rebuilt. The same
script writes the top's views (b7df01f), and the top's final rule streams the GDS again with one definition of each
cell (aae38b6): on release_3's repaired ECO database it gives the final DEF and netlist byte for byte and a GDS
equal record by record but for its dates, and scripts/gds_cells.py passes on it (217 cells) and fails on release
1.0's top GDS (187 cells defined twice).

Release 1.1's top views asked up to 1.8 ps less hold than the timed top. The cause is write_timing_model's one
capacitance per input, the largest of its net, which an outside driver also sees on early paths, where the routed top
loads it with its cells' smallest pin capacitance, so data arrives later and the view asks too little hold. The top's
inputs now carry rise and fall capacitance ranges (80252af). On release 1.1's top at SS the difference falls from
-1.76 to -0.42 ps to -1.14 to -0.01 ps, and 325 of 332 rows lie within 0.5 ps. The rest, on scan_in[14], tdi, tms and
scan_in[12], follows the input wires' resistance, which Liberty cannot hold.

The isolation simulation of the synthesized top first failed: from a random start pwr_vddr_en pulsed at time 0, the
bench's regulator queued good for 200 ns later and never lowered it, and the sequencer waited for good to fall. The
regulator now cancels a pending change at each change of the request, as the rail fault bench's does (cdf029c).

First layout of the new top
---------------------------

The top was built by the main flow from synthesis to GDS in one working build, from 02:31 to 06:30 UTC, on 8 threads,
while its stage scripts were being written (they were merged at 8411faa). The slice's database and its corrected
views were copies of the working build's (release 1.0's slice, the views of runs/release_3.rst), and no slice stage
ran. Some stages ran again as their scripts changed, so this build is a development run, not a release build. Its run
is ``route_top_6``.

============================ ============== ================================================================
Stage                        Ended (UTC)    Result
============================ ============== ================================================================
synthesis                    02:33          492 clamps, 12 clamp registers
floorplan, scan              02:34
global placement             02:56          clamps placed beside the slice pins first
detailed placement           03:01          setup +6.5 ps, hold +3.1 ps (estimate), 25,977 cells
clock tree                   03:25          setup +13.5 ps, hold +10.2 ps after repair
port clock balance           03:31          port registers -31.0 to +59.0 ps of their mean (17 taps, 82 delay buffers)
global route and repair      (route stage)  setup +8.8 ps, hold +21.3 ps, 32,354 cells, no overflow
detailed route               05:15          setup +21.1 ps, hold -4.8 ps, 0 markers
timing ECO                   06:19          175 hold buffers for 201 endpoints under 16 ps, 0 markers
final, stream                06:30          setup +20.2 ps, hold +13.5 ps (flow's own timing)
============================ ============== ================================================================

flow/scripts/place_clamps.tcl places each slice's clamps, clamp registers and gates before global placement and
holds them FIRM, with room for the widest drive of each cell. The farthest clamp lies 42.1 um from its slice pin
(slices 0 to 2, at the top of the channel), and every clamp register lies within 15.1 um of its farthest clamp. In
release 1.1 the placer left them up to 447 um and 401 um away.

.. code-block:: text

   clamps: u_slice0, data clamps 42.1 um from their pins, 6.2 um from their register; ... credit clamps 1.9 um
   clamps: u_slice3, data clamps 3.5 um from their pins, 15.1 um from their register; ... credit clamps 19.5 um

The route stage now repairs hold to 22 ps at global route and the timing ECO to 16 ps, and the ECO repairs a routed
hold under 10 ps or setup under 15 ps at the top (flow/rob_top/config.mk). Release 1.0's flow ended the top at hold
+5.5 ps; this one ends the flow at +13.5 ps.

The outline and pins equal release 1.1's: ``python3 scripts/pin_compare.py`` on release_3's
build/rob_top_eco/final.def and this build's final DEF reads ``428 pins, 0 changed; DIEAREA ( 0 0 ) ( 419904
218160 )`` and PASS. The same script fails on a copy with one pin moved by one database unit.

The port balance leaves the latest port register 59.0 ps after the mean at the clock tree stage, over the 55.5 ps
that the top's ports allow. Four groups of late port registers in the west region (38 registers) found no tree net
within reach. The port clock script now gives such a group the latest earlier net within reach (2522c7a), which
brought the latest register from +78.3 to +59.0 ps.

Sign-off of the first layout
----------------------------

``signoff run signoff/rob_top.toml -j 8`` (run ``signoff_top_11``, without the release bars) judged this build from
06:37 UTC, with the lock compared, the slice's corrected views as its macro views and 8411faa's configuration. By
07:15 these groups had ended:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, coverage, gatesim, lvs, crossings, rtl, placement,
         power, grid, macros, parasitics, corners, clocks, constrained, sdc
   FAIL  electrical   21 of 25 items passed
         fail slew/func/FF: 27 pins over; worst u_merge/_21961_/B 0.3343 ns (at most 0.32)
   FAIL  slack        80 of 84 items passed
         fail hold/func/FF: -0.008178 ns (at least 0), scan_in[16] to u_regs/counter[15][20]$_SDFF_PN0_/SI;
              40 of 9784 endpoints miss, by 0.136 ns in all

The same two misses appear in all four modes. Every mode's worst setup is +20.2 ps at SS (+257.9 ps at FF, +519.1
and +748.4 ps in scan_shift), and hold is +16.6 ps at SS and -8.2 ps at FF. The run ended at 07:35 with SIGNOFF FAIL, 25
groups passed (mutants, routing, drc, exceptions and goals among them) and three more failed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail drop/VSS: 2.0876 % (at most 2), 14.6 mV at wire5087 (37.098, 112.86)
   FAIL  levels       0 of 1 items passed
         fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 23 items passed
         fail power_mw: 17.841, recorded as 105.88 (within 2.12)
   SIGNOFF FAIL rob_top (not signed off): 25 passed; failed: ir, slack, electrical, levels, record

The working build holds no sign-off of the slice, so levels fails and the slices' power is not counted (17.8 mW
where release 1.0 recorded 105.9 mW); the VSS drop of 2.09% at the wire buffer wire5087, west of u_slice0, was
therefore taken without the slices' current and must be measured again beside the slice's own sign-off. record
compares the release 1.0 figures that signoff/rob_top.toml was recorded with (cell area 4,433.7 against 4,238.5 um2,
5,476 excepted endpoints against 1,296), so the new top needs a run with ``--record`` once it is signed.

The hold misses are input paths from the scan ports at FF. The sign-off times the input budgets at each corner from
the register nearest the mean clock arrival at that corner (u_regs/counter[0][2] at 0.326 ns at FF), while the
flow's timing ECO, which read +13.5 ps, repairs against one reference. The ECO stage must time the ports at FF as the
sign-off does, and the 27 slew misses at FF, all in u_merge, must be repaired in the same stage.

Project checks on the final netlist
-----------------------------------

scripts/clamp_paths.py (with the bound of 0.52 ns of 212d935):

.. code-block:: text

   corner  slice     reset    clamp  insertion     path  register
   slow    0        0.7423   0.5133     0.1082   0.4051  u_iso0/data_clamp_q$_DFF_P_
   slow    1        0.8224   0.4283     0.0121   0.4162  u_iso1/data_clamp_q$_DFF_P_
   slow    2        0.9226   0.4063     0.0000   0.4063  u_iso2/data_clamp_q$_DFF_P_
   slow    3        0.9924   0.4886     0.1203   0.3683  u_iso3/data_clamp_q$_DFF_P_
   reset: rst_n through the synchronizer's clear to the farthest clamp, 0.9924 ns at SS against 1.050 ns
   clamp: clamp register to its farthest clamp, less the synchronizer's clock, 0.5133 ns at SS against 0.520 ns
   detection time 4.846 ns at SS: pin 1.0 + 3 x 1.111 + 0.5133, stated 4.853 ns
   clamp_paths: PASS

The first run, with the budget of 0.40 ns that the check had before this layout existed, failed on the same figures.
scripts/gds_cells.py passed on the streamed GDS. scripts/rail_fault_sim.py on the final netlists, with the slice
outputs unknown from the bound of 4.853 ns on, passed 22 of 22 cases (a fault in each power state at five phases of
core_clk, the VDDR power cycle in mid-traffic and rst_n with core_clk stopped) in about 45 minutes:

.. code-block:: text

   case on phase 0.800: clamps closed 4.022 ns after good fell, 0.831 ns before the bound; LOST 8 ORDERED_OFF 4,
   ordered accepted 24 released 26; pass
   11683 headers sent, 11647 released, 3560 while the rail was lost; bypass 11179 of 11179; ordered 468 of 504
   rail_fault_sim: PASS

The other project checks (scan flush, four-state reset, isolation, flat timing, clock tree, Vt share, macro power,
IR sum) have not been run on this build.

Before and after
----------------

============================== ========================= =========================================
Figure                         Release 1.1 (release_3)   Release 2.0, first layout (route_top_6)
============================== ========================= =========================================
Top setup / hold (sign-off)    +12.0 / +9.6 ps           +20.2 ps / -8.2 ps (hold at FF)
Hold at the end of the flow    +9.6 ps (ECO repair)      +13.5 ps (timing ECO)
Clamp term at SS               1.442 ns (stated 1.45)    0.513 ns (stated 0.52)
Detection time at SS           5.78 ns                   4.853 ns
rst_n to the farthest clamp    1.046 ns                  0.992 ns
Farthest clamp from its pin    up to 447 um              42.1 um
Outline and pins               release 1.0's             equal to release 1.1's (428 pins)
============================== ========================= =========================================

Not run
-------

No clean ``make signoff`` of release 2.0 has run, so neither its duration nor its stage times are measured. The
new top's views, the flat timing of both levels and the DRC screening of the new top's windows have not run.
global_place.tcl and eco.tcl, which the slice shares, gained branches that only the top takes (the clamp placement,
and floors that only the top's configuration names); the slice's stages have not been run with them, so the slice's
database is not yet shown to come out unchanged.
