# Dziggetai-ROB

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It takes one 96-bit header per
cycle, looks up the sending peer in a 2,048-entry table, buffers early headers of ordered peers and releases every
ordered peer's headers in sequence order on two 96-bit lanes; unordered peers pass through an in-order bypass. It
is built in ASAP7 at 900 MHz as a top level (`rob_top`) holding four copies of one hardened partition (`rob_slice`,
512 peers each) on the switchable rail VDDR, with clamps, an APB3 register slave, MBIST on every macro and an
IEEE 1149.1 TAP on the always-on rail VDD.

<img src="runs/top_placed.png" width="480" alt="rob_top placed: peer table west, four slices in a row, north strip with merge and bypass">

The picture is the placed top (run `place_top_5`, commit 616d91b): the peer table on the west edge, the four
slices in one row, the merge, bypass buffer and lane registers in the north strip.

The specification is [doc/plan.rst](doc/plan.rst), ports and registers are in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in the last column, at the commit given there. Nothing here is signed off:
no level has yet given SIGNOFF PASS.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Arrival rate, peak workload | at least 99% | 100% (`bench_in_rate_pct`) | `signoff --only design,bench`, 90cc382 |
| Headers out per cycle | 2 | 2 (`bench_out_peak`) | same |
| In-order latency, empty chain | at most 11 cycles | 9, every slice | same |
| One slice alone, one peer in blocks of 32 | one op per cycle | 92.6% (two or more peers: 100%) | slice smoke runs, ff03433 (not in the repository's tests) |
| Slice setup, every mode and corner | 0 or more | +16.9 ps (func SS) | `signoff_slice_2`, 0a1bff9 (netlist older than ff03433) |
| Slice hold, every mode and corner | 0 or more | +3.9 ps | same |
| Slice static IR drop (its share) | at most 0.4% | 0.169% | same |
| Slice DRC, slew, load, clock skew | clean | 0 DRC, 0 slew or load misses, skew 20 ps | same |
| Top setup / hold | 0 or more | +13.9 / -1.0 ps in the flow's routed estimate; not signed off | `route_top_2` (RTL older than 6c6b69f) |
| Top static IR drop (its share) | at most 2.0% | not run | |
| Slice outline | 1:1.6 at 56% | 86.40 x 138.24 um, 55.8% planned, 52.8% placed | `place_slice_4`, `signoff_slice_1` |
| Top channels | at most 10 um | 8.64 um | `place_top_5` |
| SLVT share | at most 28% of cells | slice 24.7%, top 20.2%, unit 23.9% | `scripts/vt_share.py` on the routed slice and placed top |
| Placed cells | about 110,000 | 4 x 30,513 + 31,197 = 153,249 (missed) | `signoff_slice_2`, `route_top_2` |
| SRAM macros | 40 | 36 (one insertion engine per slice) | RTL default |
| Mutants caught | 85% all, 70% control | top 26 of 30, control passed; slice 27 of 30, control passed | `signoff --only mutants`, 6c6b69f |
| Line and branch coverage | 90% | passed at both levels | `signoff --only coverage`, 692daf8 |

The cell count is far over the 110,000 estimate at every engine count (runs/first_synthesis.rst); one engine per
slice, the count nearest the target, was taken, which leaves 8 macros per slice and 36 in all.

## What is closed and what is open

Closed: the specification, review table and protocol models; the whole RTL at full size with its testbench,
which passes `signoff run --only lock,design,bench,coverage,mutants` at both levels; both levels placed on their
designed floorplans with positive placed setup slack; the slice routed, streamed out and run through the whole
sign-off twice (`runs/slice_signoff_1.rst`), the second time with every layout and timing check met.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top is routed and streamed out (`runs/top_route_1.rst`), but its ECO round ended with 37 router markers, so
  the GDS comes from the routed database with a -1.0 ps hold miss and 31 slew misses (`test_mode` reaches 2.13 ns
  at clock gates). The sign-off command, flat timing and the top's IR drop have not run on it, and it was
  synthesized from RTL older than the last top fixes.
- The slice's second sign-off still fails `rtl` (its netlist predates the last slice RTL changes), `gatesim`
  (the `tap_mbist` run reads IDCODE 0 after `trst_n` from a random start, not diagnosed) and the record.
- The four-state reset check (`scripts/xcheck.py`) failed on the synthesized netlists until the APB link
  reset was added and passes on them at 90cc382; it has not run on routed netlists. The scan flush passes every chain of both levels (the routed
  slice and the placed top, 20 chains of 182 to 1,415 flops, rail held and clamps open throughout).
- The placed cell count (about 153,000) misses the 110,000 estimate.
- RTL freeze has not been declared.

## Building

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off on the sources with mutants at both levels, the slice through placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off |
| `make slice-place`, `make top-place` | synthesis, floorplan and grid, scan, placement of a level |
| `make slice-final`, `make top-final` | clock tree, routing, ECO, fill and GDS |
| `make checks` | the project's own scripts (scan flush, four-state reset, isolation, flat timing, Vt share, macro power) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and `make checks` |
| `make model` | the Murphi models of per-peer sequencing and of the slice pipeline |

`build/` may be a link to a folder elsewhere; every stage writes there and reads only committed files besides.
