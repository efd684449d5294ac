# Dziggetai-ROB

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It takes one 96-bit header per
cycle, looks up the sending peer in a 2,048-entry table, buffers early headers of ordered peers and releases every
ordered peer's headers in sequence order on two 96-bit lanes; unordered peers pass through an in-order bypass. It
is built in ASAP7 at 900 MHz as a top level (`rob_top`) holding four copies of one hardened partition (`rob_slice`,
512 peers each) on the switchable rail VDDR, with clamps, an APB3 register slave, MBIST on every macro and an
IEEE 1149.1 TAP on the always-on rail VDD.

<img src="runs/top_routed.png" width="480" alt="rob_top routed: four slices in a row, peer table and control on the west edge">

The picture is the signed-off top (run `signoff_top_4`, M4 to M7): the four slices in one row, the peer table
and control on the west edge, the strips north and south of the row.

The specification is [doc/plan.rst](doc/plan.rst), ports and registers are in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in the last column (records in runs/). Both levels come from the fourth pass: the
slice built at commit 494f180, the top's clock design at commit 9476962 and its timing ECO at commit 8f3ba42. Both
give SIGNOFF PASS (`signoff_slice_8`, `signoff_top_4`). The flat timing figures come from commit 4bf6aeb's script
on the same databases. The RTL is frozen at c8e21cb.

| Item | Target | Measured | Run |
|---|---|---|---|
| Arrival rate, peak workload | at least 99% | 100% (`bench_in_rate_pct`) | `signoff_top_4` |
| Headers out per cycle | 2 | 2 (`bench_out_peak`) | same |
| In-order latency, empty chain | at most 11 cycles | 9 | same |
| Slice setup / hold, every mode and corner | 0 or more | +9.4 / +9.0 ps | `signoff_slice_8` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff_slice_8` |
| Slice die area | at most 11,700 um2 | 11,698.5 um2 (85.97 x 136.08 um), 56.8% of the core | `signoff_slice_8`, `scripts/check_floorplan.py --final` |
| Slice IR drop (own share 0.4%) | 3% per rail with the top's, at 1.25 x peak power | VDD 0.112%, VSS 0.124% at 22.11 mW | `signoff_slice_8`; the sum with the top is `scripts/ir_budget.py` |
| Top setup / hold | 0 or more | +30.0 / +5.5 ps | `signoff_top_4` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff_top_4` |
| Top port skew | 55.5 ps | 42.4 ps (SS), 39.2 ps (TT), 37.0 ps (FF), none of 441 port registers over | `signoff_top_4` |
| Top IR drop | 2% per rail | VSS 1.85%, VDDR 1.49%, VDD 1.43% at 105.9 mW | `signoff_top_4` |
| IR drop over both levels, 1.25 x | 3% per rail | VSS 2.46%, VDDR 2.00%, VDD 1.79% | `scripts/ir_budget.py` on `signoff_slice_8` and `signoff_top_4` |
| Flat setup / hold, every mode, SS and FF | 0 or more | +9.4 / +1.4 ps (hold at FF, out of the slices) | `scripts/flat_timing.py` on the databases of `signoff_slice_8` and `signoff_top_4` |
| SLVT share | at most 28% of cells | slice 22.2%, top 12.0%, unit 20.1% | `scripts/vt_share.py`, fourth-pass final netlists |
| Placed cells | about 110,000 | 4 x 31,089 + 30,844 = 155,200 (missed) | `route_slice_7`, final top of `signoff_top_4` |
| Slice DRC coverage | every window | 119 of 126 windows drawn over 13 seeds, no marker outside the stock rules; 7 windows mostly over macros never drawn | runs/drc_coverage.rst |
| SRAM macros | 40 | 36 (one insertion engine per slice) | RTL default |
| Mutants caught | 85% all, 70% control | top 27 of 30, 20 of 20; slice 28 of 30, 20 of 20 | `signoff_top_4`, `signoff_slice_8` |
| Line and branch coverage | 90% | passed at both levels | same |

## What is closed and what is open

Closed: the specification, review table and protocol models; the RTL at full size with its testbench, frozen at
c8e21cb; the slice at its 56% outline, which gives SIGNOFF PASS in every mode and corner with its die-area goal met
(`signoff_slice_8`); the top with its designed clock (a branch of its own for the slices, port registers balanced on
global-route parasitics), which gives SIGNOFF PASS with port skew within 55.5 ps at every corner
(`signoff_top_4`); flat timing of both levels in every mode at SS and FF; the floorplan check on both final
databases; the IR sum over the levels; the scan shift, four-state reset, isolation, clock tree and Vt share scripts
on the fourth pass.

Open, with their diagnosis in [runs/full_pass_4.rst](runs/full_pass_4.rst); the two that fail a check or a target
have their figure in [signoff/pending](signoff/pending):

- the margin of flat hold at FF, +1.4 ps on paths from the slices' outputs into the top's late registers (-7.0 ps
  on the route before the last ECO). The slice's timing view gives those paths about 12 ps more hold than the flat
  session, and the slice branch is still aimed on the placement estimate, so the slices' registers sit after the
  top's.
- the V1.S.2 mechanism at the ICG*DC clock pins, reproduced and removed on a small case by cut-sized V1 keep-outs
  (runs/v1s2.rst). On the slice the keep-outs give a route identical to the signed-off one, since the router reaches
  every such pin on its strap; they are not in the flow, because the top has not been routed with them. Seven of the
  slice's DRC windows and most of the top's have never been drawn.
- the macro power script (scripts/macro_power.py), which fails on the fourth pass because the peer table macro
  counts 2.499 mW (1.886 mW from its Liberty at the workload's activity and the 0.613 mW that the sign-off
  configuration adds) against its estimate of 2.5 mW.
- the placed cell count (about 155,200 against about 110,000).

## Building

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off on the sources with mutants at both levels, the slice through placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off |
| `make slice-place`, `make top-place` | synthesis, floorplan and grid, scan, placement of a level |
| `make slice-final`, `make top-final` | clock tree, routing, ECO, fill and GDS |
| `make checks` | the project's own scripts (scan flush, four-state reset, isolation, flat timing, clock tree, Vt share, macro power, IR sum across the levels) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and `make checks` |
| `make model` | the Murphi models of per-peer sequencing and of the slice pipeline |

`build/` may be a link to a folder elsewhere; every stage writes there and reads only committed files besides.
