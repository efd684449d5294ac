# Dziggetai-ROB

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It takes one 96-bit header per
cycle, looks up the sending peer in a 2,048-entry table, buffers early headers of ordered peers and releases every
ordered peer's headers in sequence order on two 96-bit lanes; unordered peers pass through an in-order bypass. It
is built in ASAP7 at 900 MHz as a top level (`rob_top`) holding four copies of one hardened partition (`rob_slice`,
512 peers each) on the switchable rail VDDR, with clamps, an APB3 register slave, MBIST on every macro and an
IEEE 1149.1 TAP on the always-on rail VDD.

<img src="runs/top_routed.png" width="480" alt="rob_top routed: four slices in a row, peer table and control on the west edge">

The picture is the routed top (run `route_top_3`, M4 to M7): the four slices in one row, the peer table and
control on the west edge, the strips north and south of the row.

The specification is [doc/plan.rst](doc/plan.rst), ports and registers are in [doc/interface.rst](doc/interface.rst),
integration notes in [doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the runs named in the last column (records in runs/). The slice's come from commit 3f3485a,
where it gave SIGNOFF PASS; the top is not signed off. The RTL is frozen at c8e21cb.

| Item | Target | Measured | Run |
|---|---|---|---|
| Arrival rate, peak workload | at least 99% | 100% (`bench_in_rate_pct`) | `signoff_top_1` |
| Headers out per cycle | 2 | 2 (`bench_out_peak`) | same |
| In-order latency, empty chain | at most 11 cycles | 9 | same |
| Slice setup / hold, every mode and corner | 0 or more | +21.3 / +7.9 ps | `signoff_slice_6` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff_slice_6` |
| Top setup / hold | 0 or more | -10.8 / +9.9 ps | `signoff_top_1` |
| Top port skew | 55.5 ps | 95 ps, 34 of 441 port registers over | same |
| Top IR, power, LVS, crossings | pass | pass | same |
| SLVT share | at most 28% of cells | slice 23.9%, top 11.7%, unit 21.4% | `scripts/vt_share.py`, final netlists |
| Placed cells | about 110,000 | 4 x 30,779 + 31,792 = 154,908 (missed) | `route_slice_5`, `route_top_3` |
| SRAM macros | 40 | 36 (one insertion engine per slice) | RTL default |
| Mutants caught | 85% all, 70% control | top 27 of 30, 20 of 20; slice 28 of 30, 20 of 20 | `signoff_top_1`, `signoff_slice_4` |
| Line and branch coverage | 90% | passed at both levels | same |

## What is closed and what is open

Closed: the specification, review table and protocol models; the RTL at full size with its testbench, frozen at
c8e21cb; the slice, which gives SIGNOFF PASS in every mode and corner (`signoff_slice_6`); the top's equivalence
with the slices' rewired scan inputs held at 0; the scan tracer's chain 16 fault; flat timing and the clock tree
script, which now annotate every net that crosses a slice edge. The last three were judged on the routed top of
the second pass.

Open, each with its figure in [signoff/pending](signoff/pending) and its diagnosis in
[runs/full_pass_3.rst](runs/full_pass_3.rst) and [runs/full_pass_2.rst](runs/full_pass_2.rst): the top's
sign-off on its third-pass layout, rebuilt around the signed-off slice with a new clock stage (repeaters on long
tree nets, port registers raised towards the west region's), which had not finished at this commit; until then
the top's figures above are those of `signoff_top_1`, with its port skew, clock slew and setup misses, the
V1.S.2 markers at clock-gate pins and 8 undecided registers in the RTL comparison. Flat hold misses by 0.1 ps at
the fast corner on the second pass's views. The V1.S.2 mechanism at clock-gate pins is not removed, although the
slice's deck windows showed none this time. The placed cell count is missed.

## Building

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off on the sources with mutants at both levels, the slice through placement with its early sign-off and floorplan check, the top's synthesis with its early sign-off |
| `make slice-place`, `make top-place` | synthesis, floorplan and grid, scan, placement of a level |
| `make slice-final`, `make top-final` | clock tree, routing, ECO, fill and GDS |
| `make checks` | the project's own scripts (scan flush, four-state reset, isolation, flat timing, clock tree, Vt share, macro power) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, and `make checks` |
| `make model` | the Murphi models of per-peer sequencing and of the slice pipeline |

`build/` may be a link to a folder elsewhere; every stage writes there and reads only committed files besides.
