# Dziggetai-ROB

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It takes one 96-bit header per
cycle, looks up the sending peer in a 2,048-entry table, buffers early headers of ordered peers and releases every
ordered peer's headers in sequence order on two 96-bit lanes; unordered peers pass through an in-order bypass. It
is built in ASAP7 at 900 MHz as a top level (`rob_top`) holding four copies of one hardened partition (`rob_slice`,
512 peers each) on the switchable rail VDDR, with clamps, an APB3 register slave, MBIST on every macro and an
IEEE 1149.1 TAP on the always-on rail VDD.

<img src="runs/top_eco_overview.png" width="640" alt="rob_top of release 1.1: four slices in a row with their macros and cells, the peer table on the west edge, the bypass macros in the north strip">

The picture shows the routed top of release 1.1, the ECO's final DEF (equal in `release_3` and in the build that
`signoff_eco_3` judged): the four slices with their eight macros each, the peer table on the west edge, the three
bypass macros in the north strip, and the cell density of the slices and of the top. It is drawn by
`scripts/layout_overview.py` from the final DEFs. Release 2.0 keeps this outline, pin plan and floorplan.

The specification is [doc/plan.rst](doc/plan.rst), ports and registers are in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Release 2.0 (in progress)

Release 2.0 makes LOST exact, gives each slice its own clamp registers and lays the top out anew from its RTL
(doc/plan.rst, sections Lost headers and Isolation). The slice stays release 1.0's: its RTL, scripts and database
do not change. Main holds:

- release 1.1's rail protection change folded into rtl/top and tb (commit 1926da3 applies the two patches and
  nothing else);
- LOST counted in headers (eb082df): rob_power keeps the number of headers inside each slice and, at the first
  cycle of slice reset, adds the four counts, the header ops held in the distributor and those loaded onto the slice
  bus at that edge. Every accepted header is released, counted in a DROP register or counted in LOST, exactly once;
- three clamp registers in each slice's rob_iso, each with its own reset_sync_n and test_mode gate, placed beside the
  slice's pins by flow/scripts/place_clamps.tcl;
- the testbench and model checking LOST exactly at every stop and rail fault (tests/cases/README.rst, section LOST
  in the testbench); on release 1.1's RTL the power, directed and resets runs fail;
- the main flow with what release 1.1 built in its ECO flow: the corrected slice views, the top's stream-out with
  one definition of each cell, one view script for both levels, and the rail fault simulation, clamp path and GDS
  cell checks in `make checks`. The ECO stages, eco/ and signoff/rob_top_eco.toml have left main.

RELEASE20_STATUS

## Releases 1.0 and 1.1

Release 1.0 was built by one `make signoff` on a clean clone of commit 00fb485 (run `release_1`) and signed at
60dbf64 (`signoff_slice_11`, `signoff_top_8`, runs/release_1.rst). `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of commit 212fbb4 (run `release_2`) rebuilt both levels to the same final DEF and netlists and signed them by
its own calls (`signoff_slice_12`, `signoff_top_9`, runs/release_2.rst).

Release 1.1 is commit 111dc85. It adds rail protection to the top as a functional ECO on the routed top of release
1.0 (runs/eco_rail.rst). `make signoff SIGNOFF_FLAGS=--release` on a clean clone of 84e6f77 (run `release_3`, 7 h
38 min) gave SIGNOFF PASS at rob_slice (`signoff_slice_13`) and at the ECO's top (`signoff_eco_4`, 31 checks), and
the same target at 111dc85 on that build (`release_3b`) rebuilt no stage and handed off release 1.1's views
(runs/release_3.rst).

Both are rebuilt from their commits with an empty build folder:

| Release | Commit | Command | What it gives |
|---|---|---|---|
| 1.0 | 212fbb4 | `make signoff SIGNOFF_FLAGS=--release` | both levels of release 1.0, signed, with `make checks` and `make views` (about 5 h 20 min) |
| 1.1 | 111dc85 | `make signoff SIGNOFF_FLAGS=--release` | both frozen levels, the ECO on the top, the slice and the ECO's top signed, checks and the hand-off views (about 7 h 40 min) |
| 1.0's top | 111dc85 | `make signoff-top-1.0 SIGNOFF_FLAGS=--release` after the line above | release 1.0's top signed again (`signoff_top_10`) |

## Targets and results

Figures come from the runs named in the last column; `release_2` and its sign-offs ran at commit 212fbb4,
`signoff_eco_3` at commit fdcaeb9 on the ECO built at 2634c7f (the commits between change only constraints that the
ECO's stages read and the RTL's count width, runs/eco_rail.rst), `release_3` and its sign-offs at 84e6f77, and
`release_3b` and its sign-offs at 111dc85 on `release_3`'s build. The RTL is frozen at c8e21cb.

| Item | Target | Measured | Run |
|---|---|---|---|
| Arrival rate, peak workload | at least 99% | 100% (`bench_in_rate_pct`) | `signoff_top_9` |
| Arrival rate, one peer in blocks of 32 | one header a cycle | 92.2% (missed) | `+test=blocks`, runs/bench_rates.rst |
| Headers out per cycle | 2 | 2 (`bench_out_peak`) | `signoff_top_9` |
| In-order latency, empty chain | at most 11 cycles | 9 | same |
| Slice setup / hold, every mode and corner | 0 or more | +9.4 / +9.0 ps | `signoff_slice_12` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks | `signoff_slice_12` |
| Slice die area | at most 11,700 um2 | 11,698.5 um2 (85.97 x 136.08 um), 56.8% of the core | `signoff_slice_12`, `scripts/check_floorplan.py --final` |
| Slice IR drop (own share 0.4%) | 3% per rail with the top's, at 1.25 x peak power | VDD 0.112%, VSS 0.124% at 22.11 mW | `signoff_slice_12` |
| Top setup / hold | 0 or more | +30.0 / +5.5 ps | `signoff_top_9` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks | `signoff_top_9` |
| Top port skew | 55.5 ps | 42.4 ps (SS), 39.2 ps (TT), 37.0 ps (FF), none of 441 port registers over | `signoff_top_9` |
| Top IR drop | 2% per rail | VSS 1.86%, VDDR 1.49%, VDD 1.44% at 105.9 mW | `signoff_top_9` |
| IR drop over both levels, 1.25 x | 3% per rail | VSS 2.48%, VDDR 2.00%, VDD 1.80% | `scripts/ir_budget.py` on `signoff_slice_12` and `signoff_top_9` |
| Flat setup / hold, every mode, SS and FF | 0 or more | +9.4 / +1.4 ps (hold at FF, out of the slices) | `scripts/flat_timing.py` on `release_2` |
| SLVT share | at most 28% of cells | slice 22.2%, top 12.0%, unit 20.1% | `scripts/vt_share.py` on `release_2` |
| Macro power | each macro at least its estimate | every macro at or over it; peer table 2.536 mW (1.886 Liberty + 0.65 added) against 2.5 mW | `scripts/macro_power.py` on `signoff_top_9`, `signoff_slice_12` |
| Placed cells | about 110,000 (requirement); about 155,000 (specification, one engine) | 4 x 31,089 + 30,844 = 155,200 | `release_2` |
| SRAM macros | 40 (requirement); 36 (specification, one engine) | 36 | RTL default |
| Slice DRC coverage | every window | 124 of 126 windows drawn over 17 seeds, no marker outside the stock rules | runs/drc_coverage.rst |
| Top DRC coverage | every window | 723 of 924 windows drawn (392 of the 448 outside the slices) over 4 seeds on release 1.0's top and 17 on the ECO's, no marker outside the stock rules; every window that the ECO changed drawn on its GDS | runs/drc_coverage.rst |
| Mutants caught | 85% all, 70% control | top 28 of 30, 20 of 20; slice 28 of 30, 20 of 20 | `signoff_top_9`, `signoff_slice_12` |
| Line and branch coverage | 90% | passed at both levels | same |
| Top 1.1 (ECO) setup / hold, every mode, SS and FF | 0 or more | +12.0 / +9.6 ps | `signoff_eco_4`, `signoff_eco_5` |
| Top 1.1 sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks; frozen pins, pin order, outline and placement unchanged; equivalence with the resynthesized patched RTL | `signoff_eco_4` (`release_3`), `signoff_eco_5` (`release_3b`) |
| ECO cells added / nets routed again | at most 350 / 2,000 (goals set before the run) | 313 / 1,172 | `signoff_eco_4` |
| Top 1.1 IR drop, port skew | 2%, 55.5 ps | VSS 1.87%, VDDR 1.49%, VDD 1.45% at 106.0 mW; 42.5 ps | `signoff_eco_4` |
| Top 1.1 mutants, coverage | 85% all, 70% control, 90% | 28 of 30, 20 of 20; lines 98.6%, branches 97.4% | `signoff_eco_4` |
| Rail fault detection time (stated) | pin bound, three edges, clamp-enable path at SS | 1.0 + 3.333 + 1.45 = 5.78 ns (clamp path 1.442 ns, scripts/clamp_paths.py) | runs/eco_rail.rst |
| rst_n to the farthest clamp (stated) | timed | 1.05 ns at SS, 0.63 ns at FF (scripts/clamp_paths.py; the sign-off does not follow the synchronizer's clear arc) | runs/eco_rail.rst |
| Project checks on the ECO's netlists | all pass | scan shift (chain 16 at 1,425 flops), four-state reset, isolation, Vt share (unit 20.1%), macro power, IR sum (VSS 2.49%), clock tree, one definition per GDS cell, floorplan, rail faults (22 of 22 at a 1.45 ns clamp path), clamp paths (rst_n 1.046 ns, clamp path 1.442 ns at SS): pass; flat timing every mode setup +9.4 ps (SS), hold +9.0 ps (FF) | `release_3b`, runs/release_3.rst |

The requirement estimated about 110,000 placed cells and 40 macros with two insertion engines per slice. The
specification uses one engine, which gives 36 macros, and corrects the planned size to about 155,000 cells, because
the top's own logic is 2.5 times its estimate and the projection counts about 12,350 hold buffers on the macros' timed
inputs (doc/plan.rst, section Size and the engine count).

The testbench cases of 69eaf0b catch one more of the top's default draw. Every other survivor, of the default draw
and of a review draw (seed 2), has a new case or its reasoning in tests/cases/README.rst.

## What is closed and what is open

Closed: the specification, review table and protocol models; the RTL at full size with its testbench, frozen at
c8e21cb; both levels built by one clean `make signoff SIGNOFF_FLAGS=--release` and signed by its own calls with
SIGNOFF PASS under the release bars (`release_2`), with the slice at its 56% outline and die-area goal, and the top's
port skew within 55.5 ps at every corner; flat timing of both levels in every mode at SS and FF; the floorplan check
on both final databases; the IR sum over the levels; the scan shift, four-state reset, isolation (a VDDR power cycle
in mid-traffic on the final netlists), clock tree, Vt share and macro power scripts; the hand-off views of both levels
with their manifest (`make views`); the V1 keep-outs at the ICG*DC clock pins in the route and ECO stages, with both
levels routed through them to unchanged databases (runs/v1s2.rst). For release 1.1: the rail protection change with
its bench cases (each seen to fail on release 1.0's RTL, runs/eco_rail.rst), the ECO on the routed top, built from a
clean checkout by one `make signoff SIGNOFF_FLAGS=--release` and signed by its own calls with SIGNOFF PASS under the
release bars at the slice and the ECO's top, with every check, both floorplan checks and the hand-off views passing
(`release_3`, and `release_3b` at 111dc85), corrected timing views of the slice and of the top (release 1.0's views of
both levels held the constraints' output load twice and late-only clock-to-output arcs), a top GDS with one definition
of each cell, hand-off constraints with the ECO's false path, and the clamp path check (runs/eco_rail.rst).

Open, each with its figure and record:

- a rail fault loses the headers that a slice has already released into its output queue or release pipeline
  without counting them in LOST, since the frozen slice has no port that counts them: 3 in each stalled slice of the
  bench's fault cases, against its bound of 6. The detection time is 5.78 ns at SS, over the plan's estimate of
  about 4.6 ns, because the clamp register is clocked 0.57 ns after the pin.
- rst_n's path through the reset synchronizer's clear to the clamps is timed only by the project's
  scripts/clamp_paths.py (1.046 ns at SS against the stated 1.05 ns), since the sign-off's timing does not follow a
  clear arc.
- the make rule of the ECO's route stage does not list the corrected slice views, which the stage's own timing
  report reads, so a build whose route ran before them keeps an older report (hold +8.1 ps where `release_3` reads
  +1.4 ps before repair). The routed database does not depend on them (runs/release_3.rst).
- flow/eco/views_top.tcl repeats about 56 lines of flow/eco/views_slice.tcl. They are not shared, because a change
  to views_slice.tcl rewrites the slice views and so rebuilds the ECO's repair in every existing build.
- the one-peer pattern in blocks of 32 is accepted at 92.2%, under one header per cycle, because each block's
  in-order header waits for the previous block's drain to write back (runs/bench_rates.rst). When one slice holds
  an op in the distributor's shared hold places, arrivals stop for the whole unit, the bypass included (201 cycles
  in the measured case); the specification states this.
- release 1.0's margin of flat hold at FF, +1.4 ps on paths from the slices' outputs into the top's late registers.
  The slice branch is still aimed on the placement estimate, so the slices' registers sit after the top's. Release
  1.0's slice views gave those paths about 12 ps more hold than flat timing; the corrected views give +0.7 ps on the
  frozen top (own sta sessions; release 1.0's top was not signed again with them). The ECO's repair, timed with the
  corrected views, leaves these paths at +10.8 ps flat on the ECO's top, whose worst flat hold is +9.0 ps.
- release 1.0's hand-off Liberty views of both levels keep their faults (early clock-to-output arcs up to 373 ps
  late at the top at SS, input hold checks up to 52 ps short); only release 1.1's views are corrected. The corrected
  top views model the func mode only and ask up to 1.8 ps less hold than the timed top (runs/eco_rail.rst).
- DRC coverage: 2 of the slice's 126 windows, both mostly under a g_match macro, and 201 of the top's 924 (56 of
  them outside the slices) have never been drawn (runs/drc_coverage.rst).
- the review draw of mutants (seed 2) at the top catches 24 of 30, under 85%; the six survivors change nothing at the
  top ports (tests/cases/README.rst).
- release 1.0's top GDS holds the shapes of the standard cells and vias used inside the slice twice (187 of 217
  cells); release 1.1's stream-out keeps one definition of each, which scripts/gds_cells.py checks.

## Building

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off on the sources with mutants at both levels, the slice through placement with its early sign-off and floorplan check, and the top's synthesis with its early sign-off |
| `make slice-place`, `make top-place` | synthesis, floorplan and grid, scan, placement of a level (the top's clamps placed by flow/scripts/place_clamps.tcl) |
| `make slice-final`, `make top-final` | clock tree, routing, timing ECO, fill and GDS (the top's stream keeps one definition of each cell) |
| `make slice-views` | the routed slice's abstract and corrected timing views, one corner a session, with which the top is timed |
| `make checks` | the project's own scripts on the final databases: scan flush, four-state reset, isolation, flat timing, clock tree, Vt share, rail fault simulation, clamp paths, GDS cells, macro power and the IR sum across the levels |
| `make views` | the hand-off views of both levels from their final databases, by one script, under build/handoff/ with MANIFEST.tsv |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on the slice (beside the top's build) and on the top (beside the layout checks and `make views`), then the report checks and both floorplan checks; `SIGNOFF_FLAGS=--release` applies the release bars, and `--record` belongs in a run of its own |
| `make model` | the Murphi models of per-peer sequencing and of the slice pipeline |

`build/` may be a link to a folder elsewhere; every stage writes there and reads only committed files besides.
