# Dziggetai-ROB

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It takes one 96-bit header per
cycle, looks up the sending peer in a 2,048-entry table, buffers early headers of ordered peers and releases every
ordered peer's headers in sequence order on two 96-bit lanes; unordered peers pass through an in-order bypass. It
is built in ASAP7 at 900 MHz as a top level (`rob_top`) holding four copies of one hardened partition (`rob_slice`,
512 peers each) on the switchable rail VDDR, with clamps, an APB3 register slave, MBIST on every macro and an
IEEE 1149.1 TAP on the always-on rail VDD.

<img src="runs/top_2_0_overview.png" width="640" alt="rob_top of release 2.0: four slices in a row with their macros and cells, the peer table on the west edge, the bypass macros in the north strip">

The picture shows release 2.0's top as signed (build of `release_7b`, commit f307d2c): the four slices with their
eight macros each, the peer table on the west edge, the three bypass macros in the north strip, and the cell density
of the slices and of the top, drawn by `scripts/layout_overview.py` from the final DEFs. It keeps release 1.1's
outline, pins and floorplan.
runs/top_eco_overview.png and runs/top_overview.png show the tops of releases 1.1 and 1.0 in the same way.

The specification is [doc/plan.rst](doc/plan.rst), ports and registers are in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Release 2.0

Release 2.0 makes LOST exact, gives each slice its own clamp registers, lays the top out anew from its RTL
(doc/plan.rst, sections Lost headers and Isolation), and mends two faults found at the ports (doc/design_review.rst,
rows C8 and C9). Main holds:

- release 1.1's rail protection change folded into rtl/top and tb (commit 1926da3 applies the two patches and
  nothing else);
- LOST counted in headers (eb082df): rob_power keeps the number of headers inside each slice and, at the first
  cycle of slice reset, adds the four counts, the header ops held in the distributor and those loaded onto the slice
  bus at that edge. Every accepted header is released, counted in a DROP register or counted in LOST, exactly once;
- three clamp registers in each slice's rob_iso, each with its own reset_sync_n and test_mode gate, placed beside the
  slice's pins by flow/scripts/place_clamps.tcl;
- the slot allocator offering every free slot to the bank loop (84772b7), so that an early header is dropped as
  full only when the slice lacks the slots it needs. The testbench's early-buffer limit test (66 cases at 254 and 255
  slots used) fails 32 cases on the previous allocator and passes on this one;
- each reset copy that another clock domain reads (rst_n at apb_clk, apb_rst_n and trst_n at core_clk) registered
  before its logic (36b1a56), with the crossing entries narrowed so that the sign-off's crossing check fails on the
  previous RTL and passes on this one;
- the testbench and model checking LOST exactly at every stop and rail fault, and stuck memory cells injected into
  MBIST runs (tests/cases/README.rst);
- the main flow with what release 1.1 built in its ECO flow (the corrected slice views, the top's stream-out with one
  definition of each cell, one view script for both levels, and the rail fault simulation, clamp path and GDS cell
  checks in `make checks`). The top's timing ECO reads the constraints again after the parasitics and repairs slews,
  and the top's floorplan has no rows in the switched mesh's halo beside slices 0 and 3;
- the top's clock stage building one tree for each region of the top's registers (three pieces of the north strip,
  three of the south strip and the west column, flow/scripts/region_clock.tcl), fed from a root buffer at the
  core_clk port and balanced at their taps (e935d69, 28b6ff8, runs/top_clock_regions.rst). As one tree, its branch
  points fell in the slice row and the west branch ran three 144 um hops through a channel, which put the arrival
  registers 68.4 ps after the mean;
- the slice's floorplan stage removing the gates whose output a tie cell decides (flow/scripts/constants.tcl;
  doc/plan.rst, section Floorplan), which brings the slice's final utilization into its band of 55 to 57%;
- the port stage of the top's clock (flow/scripts/port_clock.tcl) with taps that reach at most 50 um, at most one on
  each tree net, each taken out again where it does not bring its registers nearer the mean than their own leaf; the
  same script moves the slice branch's third trunk buffer 8.532 um west before routing (92264fc,
  runs/release_7.rst). No M3 global-routing capacity along the channels between the slices (flow/scripts/route.tcl),
  and a hold floor of 12 ps in the slice's timing ECO, repaired to 14 ps;
- the timing ECO ending its session at a pin without access point (DRT-1231) and make running the stage again in a
  fresh session, at most four tries, which routes that pin's net with the ECO's nets (e164f3f).

The list of cells that the top's timing ECO moved, flow/retired/rob_top_eco_cells.tcl, is kept outside the build and
CI: the flow no longer reads it, and it ran in the top's timing ECO at commits up to 82b1599.

### Present state (`release_7b`, commit f307d2c)

Both levels of release 2.0 are built and signed by one `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
f307d2c with an empty build folder (`release_7b`, 3 h 47 min, runs/release_7.rst), which ended with status 0. The
commits after f307d2c change only documents and run records. It gave:

- the slice: SIGNOFF PASS under the release bars (`signoff_slice_24`, 29 checks, record 22 of 22), setup +26.2 ps,
  hold +14.0 ps, 22.12 mW, final utilization 56.71% in its band of 55 to 57%;
- the top: SIGNOFF PASS under the release bars (`signoff_top_20`, 30 checks, record 23 of 23), setup +19.2 ps, hold
  +8.65 ps at FF (0.95 ps under release 1.1's), core_clk port skew 24.9 ps at SS, 16.8 ps at TT and 16.3 ps at FF
  against 55.55 ps, worst slew 0.2653 ns, IR VSS 1.68%, 105.6 mW;
- every project check of `make checks` and both floorplan checks passed, the clamp term included (0.4750 ns against
  the stated 0.52 ns), and `make views` handed off 29 views (manifest PASS).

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

Each release is rebuilt from its commit with an empty build folder:

| Release | Commit | Command | What it gives |
|---|---|---|---|
| 2.0 | f307d2c | `make signoff SIGNOFF_FLAGS=--release` | both levels of release 2.0, signed, with `make checks` and `make views` (3 h 47 min, `release_7b`) |
| 1.0 | 212fbb4 | `make signoff SIGNOFF_FLAGS=--release` | both levels of release 1.0, signed, with `make checks` and `make views` (about 5 h 20 min) |
| 1.1 | 111dc85 | `make signoff SIGNOFF_FLAGS=--release` | both frozen levels, the ECO on the top, the slice and the ECO's top signed, checks and the hand-off views (about 7 h 40 min) |
| 1.0's top | 111dc85 | `make signoff-top-1.0 SIGNOFF_FLAGS=--release` after the line above | release 1.0's top signed again (`signoff_top_10`) |

## Targets and results

Release 2.0's rows come from `release_7b` at f307d2c: its sign-offs `signoff_slice_24` and `signoff_top_20`, and the
`make checks` and `make views` that it ran (runs/release_7.rst), unless they name another run. The other figures are
those of releases 1.0 and 1.1 and come from the runs named in the last column; `release_2` and its sign-offs ran at
commit 212fbb4, `signoff_eco_3` at commit fdcaeb9 on the ECO built at 2634c7f, `release_3` and its sign-offs at
84e6f77, and `release_3b` and its sign-offs at 111dc85 on `release_3`'s build.

| Item (release 2.0) | Target | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks, record 22 of 22; setup +26.2 ps, hold +14.0 ps, 22.12 mW; mutants 28 of 30, 20 of 20 | `signoff_slice_24` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks, record 23 of 23 | `signoff_top_20` |
| Top setup / hold, every mode, SS and FF | +12.0 / +9.6 ps (release 1.1's) | +19.2 ps (SS) / +8.65 ps at FF (hold missed by 0.95 ps, u_distributor/bus_hdr[69] into u_slice0) | `signoff_top_20` |
| Top port skew, core_clk | 55.5 ps | 24.9 ps (SS), 16.8 ps (TT), 16.3 ps (FF), none of 441 port registers over | `signoff_top_20` |
| Top slew | 0.32 ns; clock pins 60 ps at TT | 0.2653 ns at FF; clock pins 55.5 ps | `signoff_top_20` |
| Top IR drop | 2% per rail | VSS 1.68%, VDDR 1.49%, VDD 1.27% at 105.6 mW | `signoff_top_20` |
| Flat setup / hold, every mode, SS and FF | +9.0 ps hold at FF (release 1.1's) | setup +19.3 ps (SS), hold +13.7 ps (FF) | `scripts/flat_timing.py` in `release_7b` |
| Top outline and pins | equal to release 1.1's | DIEAREA and 428 pins equal | `scripts/pin_compare.py` on `route_top_12`; the top's floorplan scripts are unchanged from 28b6ff8 to f307d2c, and the comparison was not run in `release_7b` |
| Free slots offered to the bank loop | a drop as full only without free slots | 66 of 66 cases pass; 32 fail on the previous allocator (tests/cases/README.rst) | `+test=blocks,free_slots,slot_offers`, `signoff_slice_24` |
| Reset copies in the other clock domain | registered before any logic | crossing check 21 of 21 on the final netlist; 20 of 23 on the previous RTL (runs/free_slots_and_reset_copies.rst) | `signoff_top_20` |
| Scan chains | every flop shifted | slice 4 x 969, top 4,479 flops on 20 chains; shift PASS | `scripts/scan_shift.py` in `release_7b` |
| Clamp term, detection time at SS | 0.52 ns and 4.853 ns (stated) | 0.4750 ns (u_iso1/data_clamp_q to its farthest clamp), 4.808 ns | `scripts/clamp_paths.py` in `release_7b` |
| rst_n to the farthest clamp | at most 1.05 ns at SS | 0.8871 ns | same |
| Rail fault simulation at the stated bound | every case | 22 of 22 at 4.853 ns on the final netlists | `scripts/rail_fault_sim.py` in `release_7b` |
| Slice final utilization | 55 to 57% | 56.71% (4,031.9 um2 of cells) | `scripts/check_floorplan.py --final` in `release_7b` |
| Other project checks | all pass | four-state reset, isolation, clock tree, Vt share (unit SLVT 20.0%), GDS cells, macro power, IR sum (VSS 2.26% at 1.25 x): pass; both floorplan checks pass | `make checks` in `release_7b` |
| Hand-off views | every view | 29 views, manifest PASS; the top's clock tree paths with the slices' own trees (core_clk 268.5 to 415.1 ps rising at FF) | `make views` in `release_7b` |
| Mutants, coverage at the top | 85% all, 70% control, 90% | 28 of 30, 20 of 20; lines 99.05%, branches 97.96% | `signoff_top_20` |
| Slice acceptance rates on the RTL | the specification's throughput table | 2,560 in 2,560, 640 in 693, 200 in 200 and 300 in 300 cycles at ENGINES 1, 2 and 3 | `scripts/slice_rates.py` (`make checks`, CI) |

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
| Slice DRC coverage | every window | 125 of 126 windows checked by 18 decks, no marker outside the stock rules; (8, 5) drawn by none of seeds 0 to 199 | runs/drc_coverage.rst |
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

Closed for release 2.0 in main: the RTL (LOST in headers, local clamp registers, every free slot offered to the bank
loop, reset copies registered in the other clock domain) with its testbench and model, whose new cases fail on the
previous RTL; the crossing entries narrowed to the resets' own synchronizers; mutants and coverage at the top; the
constraints, UPF and the project's clamp and rail checks for the twelve clamp enables; the main flow with the
corrected slice views, the one-definition stream-out, one view script and the top's clock tree by region; the clamps
placed beside the slice pins by script; the slice's tie-decided gates removed, which brings its final utilization
into its band; the port stage's taps, the slice trunk buffer's place and the channel routing that mend the top's
port skew, slew and hold; both levels built and signed under the release bars by one clean `make signoff` that ends
with status 0 (`release_7b`: `signoff_slice_24`, `signoff_top_20`), with `make checks`, both floorplan checks and
`make views`; the top's views with the slices' own clock trees; the slice's rates measured on the RTL by a harness in the repository; four-state RTL runs under Icarus; the
mutant comparison that answers the survivors; the
documents' corrections of the PEER_DATA stall, stopping, route decisions, register rules, slice ports, slice rates
and the reset rules; CI on the new sources.

Closed for releases 1.0 and 1.1, each at its own commit: both levels built by one clean `make signoff
SIGNOFF_FLAGS=--release` and signed by its own calls under the release bars (`release_2`, `release_3`), with every
project check, both floorplan checks and the hand-off views.

Open, each with its figure and record:

- the top's hold is +8.65 ps at FF (`signoff_top_20`), 0.95 ps under release 1.1's +9.6 ps, on
  u_distributor/bus_hdr[69] into u_slice0/in_hdr[69]: the slice branch is aimed at the top's mean at SS, and at FF
  the slices' pins are reached later against the top's registers. The same path reads +16.7 ps on the routed top; on
  the final top the slice trunk's third stage arrives 4.7 ps later though the timing ECO kept its wires, most likely
  from the coupling of the ECO's new wires, which was not measured (runs/release_7.rst, section Hold on the worst
  path). Flat timing, with the slices as netlists, reads +13.7 ps at FF, on paths into the slices and over all.
- `scripts/xcheck.py --rtl` and `scripts/isolation_sim.py --rtl` simulate rob_slot_alloc and rob_slice_in as the
  Verilog processes that Yosys (read_slang) writes from them, because Icarus 13 takes a variable index only in the
  last dimension of a packed array. A write at an unknown index then makes the whole vector unknown, where the RTL
  skips the write. The reset check keeps the slices in reset behind closed clamps, so it does not reach these two
  modules; the isolation run sends traffic through them.
- the review draw of mutants (seed 2) at the top catches 25 of 30, under the bar of 26 that the sign-off's default
  draw meets. None of its eight survivors changes a top port in the twelve bench runs, compared beside the unchanged
  unit by tests/mutants/compare.py, so no testbench case can catch them; each is answered by reasoning in
  tests/cases/README.rst.
- DRC of the present layouts ran on the sign-offs' own draws only: 185 of the top's 924 windows
  (`signoff_top_20`) and 36 of the slice's 126 (`signoff_slice_24`), each without a marker outside the stock rules;
  no further seed has run on them. The earlier region-tree top of `route_top_12` was drawn on 441 of its windows
  over seeds 0, 2, 3, 4, 5 and 7 (runs/release_5.rst). On release 1.0's slice, window (8, 5), mostly under a g_match
  macro, was drawn by none of seeds 0 to 199 (runs/drc_coverage.rst).
- rst_n's path through the reset synchronizer's clear to the clamps is timed only by the project's
  scripts/clamp_paths.py, since the sign-off's timing does not follow a clear arc.
- the one-peer pattern in blocks of 32 is accepted at 92.2%, under one header per cycle, because each block's
  in-order header waits for the previous block's drain to write back (runs/bench_rates.rst). When one slice holds
  an op in the distributor's shared hold places, arrivals stop for the whole unit, the bypass included (201 cycles
  in the measured case); the specification states this.
- the top views model the func mode only. With capacitance ranges they still ask up to 1.1 ps less hold than the
  timed top on scan_in[14], tdi, tms and scan_in[12], from the input wires' resistance, which Liberty cannot hold
  (measured on release 1.1's top).
- release 1.0's hand-off Liberty views of both levels keep their faults (early clock-to-output arcs up to 373 ps
  late at the top at SS, input hold checks up to 52 ps short); release 1.1's and 2.0's views are corrected.

## Building

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off on the sources with mutants at both levels, the slice through placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off, and the slice's acceptance rates on the RTL |
| `make slice-place`, `make top-place` | synthesis, floorplan and grid, scan, placement of a level (the top's clamps placed by flow/scripts/place_clamps.tcl) |
| `make slice-final`, `make top-final` | clock tree, routing, timing ECO, fill and GDS (the top's stream keeps one definition of each cell) |
| `make slice-views` | the routed slice's abstract and corrected timing views, one corner a session, with which the top is timed |
| `make checks` | the slice's acceptance rates on the RTL against the specification's throughput table (scripts/slice_rates.py), and the project's own scripts on the final databases: scan flush, four-state reset, isolation, flat timing, clock tree, Vt share, rail fault simulation, clamp paths, GDS cells, macro power and the IR sum across the levels |
| `make views` | the hand-off views of both levels from their final databases, by one script, under build/handoff/ with MANIFEST.tsv |
| `make signoff` | both levels from a clean checkout to GDS, the `signoff` command on the slice (beside the top's build) and on the top (beside the layout checks and `make views`), then the report checks and both floorplan checks; `SIGNOFF_FLAGS=--release` applies the release bars, and `--record` belongs in a run of its own |
| `make model` | the Murphi models of per-peer sequencing and of the slice pipeline |

`build/` may be a link to a folder elsewhere; every stage writes there and reads only committed files besides.
