Integration
===========

Dziggetai-ROB is delivered as one hard block, rob_top, which holds four placed instances of the hardened partition
rob_slice in one row. The slices are on the switchable rail VDDR. Everything else, the clamps at the slice outputs
included, is on the always-on rail VDD. The chip sees only rob_top. The rob_slice views are handed over as well,
because the top is built from the slice's abstract and timed with its Liberty.

Release 2.0 lays rob_top out anew from its RTL, which holds release 1.1's rail protection change, a count of the
headers lost at a stop or a rail fault (LOST), clamp registers beside each slice's clamps and registered reset copies
in the other clock domain. The top keeps release 1.1's outline, pins, pin order, floorplan, power grid and bump
sites, so its footprint in the chip does not change. The slice is laid out anew as well, on release 1.0's outline,
since its slot allocator now offers every free slot. Its Liberty views are written by the main flow's view script
(section Hand-off views).

Release 1.1 changed rob_top by one functional ECO made on the routed top of release 1.0 (build ``release_1``, whose
databases equal the fourth full pass's), which kept the top's outline, pins, pin order and every placed cell. Release
1.1 is commit 111dc85. Its databases were built and signed from a clean checkout by ``make signoff`` (run
``release_3``), and its hand-off comes from the same target at 111dc85 on that build (run ``release_3b``). The ECO
flow that made it (eco/, flow/eco/, flow/eco.mk and the ECO's own sign-off configuration) is kept at that commit and
is no longer part of the repository. What it added is now done by the main flow: the corrected slice views, a top
GDS with one definition of each cell, one script for the hand-off views of both levels, and the clamp path and rail
fault checks. The flat figures come from the project's flat timing script on each release's two final netlists,
with the slices as netlists inside the top, in every mode at SS and FF.

============= ================= ============== ============== ============== ======================================
Level         Run               Verdict        Setup          Hold           Die (um)
============= ================= ============== ============== ============== ======================================
rob_slice     signoff_slice_13  SIGNOFF PASS   +9.4 ps        +9.0 ps        85.968 x 136.08
rob_top 1.0   signoff_top_9     SIGNOFF PASS   +30.0 ps       +5.5 ps        419.904 x 218.16
rob_top 1.1   signoff_eco_4     SIGNOFF PASS   +12.0 ps       +9.6 ps        419.904 x 218.16
rob_slice 2.0 signoff_slice_24  SIGNOFF PASS   +26.2 ps       +14.0 ps       85.968 x 136.08
rob_top 2.0   signoff_top_20    SIGNOFF PASS   +19.2 ps       +8.65 ps       419.904 x 218.16
flat (1.0)    flat timing       pass           +9.4 ps        +1.4 ps        \
flat (1.1)    flat timing       pass           +9.4 ps        +9.0 ps        \
flat (2.0)    flat timing       pass           +19.3 ps       +13.7 ps       \
============= ================= ============== ============== ============== ======================================

Setup and hold are the worst slack over every mode at the slow and fast corners. Release 2.0's top was to keep at
least release 1.1's margins: setup +12.0 ps and hold +9.6 ps at the top, flat hold +9.0 ps at FF, port skew under
55.5 ps and the top's IR drop within its 2.0% share. It keeps the setup margin, the port skew (24.9 ps at SS, 16.3
ps at FF) and the IR share (VSS 1.68%), and misses the hold margin by 0.95 ps: its worst hold is +8.65 ps at FF, from
the distributor into slice 0, since at FF the slices' clock pins are reached later against the top's registers than
at SS. Flat timing, with the slices as netlists, reads hold +13.7 ps at FF over all paths and on paths into the
slices. Release 2.0's figures come from the build of ``release_7b`` (commit f307d2c), which ``make signoff`` builds
and signs from a clean checkout. The section Clock latency gives release 2.0's figures; the figures in the other later sections are
release 1.0's, from ``signoff_top_8`` (equal to ``signoff_top_9``'s), except where release 1.1 is named. The
interface specification gives the ports and registers in full. This document repeats what chip integration needs
from it.

Outline and pins
----------------

The top is 419.904 x 218.16 um. The slices stand in one row, each in R0, with their lower edge at y = 34.56 um and
their west edges at x = 38.88, 133.488, 228.096 and 322.704 um, so the channels between them are 8.64 um wide. The
peer table, APB slave, registers, TAP, MBIST controller and power sequencer sit in the west region, the arrival
registers and distributor in the south strip, and the merge, bypass buffer and lane registers in the north strip.
Each clamp is placed beside its slice pin.

============================ ======= ===== ======================================== ======
Ports                        Count   Edge  Position (um)                            Layer
============================ ======= ===== ======================================== ======
arr_valid, arr_hdr,          98      south x = 70.6 to 79.9                         M5
arr_ready
rel0_*, rel1_*               196     north x = 197.8 to 216.5                       M5
every other port             134     west  y = 172.2 to 216.2                       M4
============================ ======= ===== ======================================== ======

Signals are routed on M2 to M7 and the supply mesh uses M7, M8 and M9 over the whole die, so the abstract obstructs
every layer over the block. The top's DEF has no supply pins, and its abstract gives VDD, VDDR and VSS as pins on
their straps. The supplies are taken at the bump sites on the M9 straps (section Bump sites).

The slice keeps its signals on M6 and below and has its supply pins, VDD and VSS, on M6, which leaves M7 free for
the top. Inside the top the slice's VDD pin is connected to VDDR.

Hand-off views
--------------

``make views`` (flow/views.mk) writes the hand-off views of both levels from their final databases (final.odb,
final.gds and the final stage's parasitics) into build/handoff/, one folder per level, and ``make signoff`` runs it
beside the top's sign-off. It needs no setting of build or view folders. build/ is not part of the repository, so
the views are rebuilt from a checkout with ``make signoff``, which takes every level from RTL to GDS first. It also
runs ``make checks``, the project's own scripts on the final databases of rob_top and its slices: scan flush,
four-state reset, isolation simulation, flat timing, clock tree, Vt share, rail fault simulation, clamp paths, GDS
cells, macro power and the IR sum over both levels.

The Liberty views and abstracts of both levels come from one script, flow/scripts/views.tcl, one corner a session.
``make slice-views`` writes the slice's views and its routed abstract into build/rob_slice from the routed slice.
The top is placed with that abstract and timed with those views at every stage from its floorplan on, and the same
files are handed off. The top's views are written into build/rob_top from the top's final database, with the
slice's views of the same corner. For LEVEL = rob_top and rob_slice, the folder build/handoff/LEVEL/ holds the files
below.

=========== ================================= ====================================== =================================
View        File                              Corner or mode                         Content
=========== ================================= ====================================== =================================
layout      LEVEL.gds                         \                                      the top's GDS holds the slice's
                                                                                     layout
abstract    LEVEL.lef                         \                                      pins and obstructions
Liberty     LEVEL_slow.lib,                   slow, typical, fast                    timing model, one corner a
            LEVEL_typical.lib,                                                       session
            LEVEL_fast.lib
netlist     LEVEL.v                           \                                      without fill and tap cells
netlist     LEVEL_physical.v                  \                                      with fill and tap cells and the
                                                                                     supply connections
parasitics  LEVEL_slow.spef,                  slow, typical, fast                    one extraction (section Not
            LEVEL_typical.spef,                                                      checked)
            LEVEL_fast.spef
constraints LEVEL_MODE.sdc                    func, slices_off (top only),           written by the timer
                                              scan_shift, mbist
power       rob.upf                           \                                      both domains and the isolation
=========== ================================= ====================================== =================================

build/handoff/MANIFEST.tsv lists every file with its level, view, corner or mode, the run folder and git commit that
made it (the level's own build folder, build/rob_slice or build/rob_top, for every view), whether it is an estimate,
its size and its SHA-256. scripts/handoff_manifest.py writes it, and fails when a view is missing or empty or when the
top's GDS does not place the slice's own layout four times.

============ ================= ============= ===========
Corner       Kit libraries     Supply        Temperature
============ ================= ============= ===========
slow         SS                0.63 V        100 C
typical      TT                0.70 V        25 C
fast         FF                0.77 V        0 C
============ ================= ============= ===========

Each Liberty view was written in a session that held only its own corner's libraries and parasitics, and from
constraints without set_driving_cell, so that a driving cell on core_clk is not counted into every arc. The top's
Liberty views time the slices through the slice's Liberty of the same corner. Times are in ps and capacitances in
fF in the Liberty views and the SDC files alike, as in the kit's libraries.

Release 1.0's views kept the constraints' 5 fF output load in every clock-to-output arc, gave early paths the latest
arrival at each output (up to 373 ps too late at the top's arr_ready at SS), and measured input checks without the
derates (up to 52 ps too little hold at the top's scan inputs at SS). Release 1.1 corrected this in two scripts of its
ECO flow, which are now the one script of the main flow. The views are written without port loads, drivers or
budgets, carry an early arc beside each late one, and hold input checks measured with the level's derates over the
input transition. On release 1.1's top they matched the timed routed top within 1.8 ps at 5 fF and within 3.1 ps at
20 fF (20 fF at SS and FF only). On release 1.1's slice database the main flow's view script wrote views equal to
release 1.1's.

The hold rows of release 1.1's top views asked up to 1.8 ps less hold than the timed top. The cause is the input
capacitance. write_timing_model gives each input one capacitance, the largest of its net, and a driver outside the
block sees it on early paths too, whereas the routed top loads that driver with its cells' smallest pin capacitance
(arr_hdr[10]: 0.684 fF in the model against 0.539 fF on early paths). Data therefore arrives later at the view's pin,
and the view asks too little hold. The top's views now carry rise_capacitance_range and fall_capacitance_range on
every input beside the model's one value. On release 1.1's top, with a BUFx4 on the data inputs, the SS hold rows of
view minus timed went from -1.76 to -0.42 ps to -1.14 to -0.01 ps, and the setup rows stayed at +0.04 to +1.36 ps.
The remaining difference, up to 1.1 ps at scan_in[14], tdi, tms and scan_in[12], grows with the wire of the port's
net, whose resistance a Liberty view cannot hold. The slice's views keep the one capacitance, since flat timing
checks every path into the slice. Release 2.0's top has not been given views yet.

A user of the top's views must time them as follows:

* Clocks are propagated. With an ideal clock the timer takes the view's clock tree delay off its arcs.
* A clock port's edge lies between 0 ps (early) and 68, 44 and 32 ps (late) at SS, TT and FF, the edge that a BUFx4
  gives. On release 1.1's top a slower edge added up to 6.4 ps to core_clk outputs, 14.4 ps to apb_clk outputs and
  17.2 ps to tdo at SS.
* Each input's capacitance range must be read, with its lower end on early paths.
* The output arcs carry no derate, so the chip applies its own. The check tables already hold the top's derates and
  take no further check derate.
* The resets, pwr_vddr_good, scan_en and test_mode keep the setup checks that the timing model writes (rst_n at
  -470.8 ps to core_clk at SS in release 1.1), not the 1.0 ns bound of the crossing. The test_mode arc to pwr_vddr_en
  is late only.

The SDC files are written by the timer after it has read the mode's constraints on the final database with its
parasitics. They stand alone. The committed constraints source a Tcl file of the sign-off installation, which places
each port budget against the register nearest the mean clock arrival, whereas the written files hold the result
with that register named and refer to no other file. The register is chosen again in every build, over the slow and
fast corners together. In release 1.0's hand-off the top's files name u_regs/counter[5][17] for core_clk,
u_apb/apb_reset_previous for apb_clk and u_tap/state[7] for tck, and the slice's files name u_mbist/element[1]. Each
file is read back in a fresh timer session with only itself, the netlist and the slow libraries.

The top's constraints hold one timing exception inside core_clk in every mode. The paths from the reset
synchronizer's release through the twelve clamp gates (u_iso0 to u_iso3, pins u_data_clamp_gate/Y,
u_status_clamp_gate/Y and u_credit_clamp_gate/Y) are false. The synchronizer's output rises at the edge at which every
clamp register loads its reset value again, so no clamp opens on it. An assertion in rob_iso checks that every clamp
register is set in the cycle after the release.

The kit's SRAM macros (fakeram7_2048x39 and fakeregfile_32x46 at the top, fakeregfile_128x64 in the slice) have a
typical Liberty view only. They are timed at the slow and fast corners from that view with a 10% derate, which the
constraints set, so the Liberty views and the SDC timing of both levels are estimates, and the manifest marks them so.
The power and IR figures rest on the same views and are estimates too. The kit has no layout for these macros, so
the GDS holds each of them as an empty cell of the same name, which the chip's assembly must replace with the
memory's layout.

Supplies and power domains
--------------------------

======= ======= ===================================================================================================
Net     Voltage Use
======= ======= ===================================================================================================
VDD     0.7 V   always on, for the top logic, the peer table and bypass macros, the clamps, the TAP and rob_power
VDDR    0.7 V   the four slices, switched by the package regulator
VSS     0 V     common ground
======= ======= ===================================================================================================

The workload's power at the typical corner is 105.9 mW (``signoff_top_8``, an estimate), of which the four slices
draw 4 x 22.11 mW, about 88.4 mW on VDDR, and the rest, about 17.4 mW, is on VDD.

flow/rob.upf describes the domains for both levels, and the flow reads it at floorplan. It holds twelve isolation
strategies, one for each slice's data, status and credit clamps (iso_slice0_data to iso_slice3_credit), each with
its own isolation signal in that slice's rob_iso. OpenROAD reads only the two domains, because its set_isolation
takes one signal for a whole domain and no -elements. The supplies, the power states and the isolation strategies
are written for tools that read the supply commands.

=========== =================================== ============== ======================================================
Domain      Elements                            Primary supply States
=========== =================================== ============== ======================================================
PD_TOP      the top (``.``)                     VDD, VSS       VDD ON at 0.7 V
PD_SLICE    u_slice0, u_slice1, u_slice2,       VDDR, VSS      VDDR ON at 0.7 V or OFF
            u_slice3
=========== =================================== ============== ======================================================

The power state table rob_pst has two states, all_on (VDD on, VDDR on) and slices_off (VDD on, VDDR off). VDDR must
never be on while VDD is off. pwr_vddr_en is low while rst_n is asserted and test_mode is low, so holding rst_n until
VDD is stable keeps VDDR off through power-up.

The library has no isolation cell. The clamps are ordinary kit AND gates (AND2x2_ASAP7_75t_R) in the RTL, in VDD,
placed beside the slice pins, and the UPF describes them with use_interface_cell, so no cell is inserted. Every slice
output clamps to 0, which is its inactive value. Each slice has three clamps, each with its own isolation signal in
that slice's rob_iso (u_iso0 to u_iso3).

====== ================================ ====================== ===== ================ ======================
Clamp  Slice outputs                    Isolation signal       Sense Clamps per slice Placed
====== ================================ ====================== ===== ================ ======================
data   all outputs but init_done, idle  u_isoS/data_isolate    high  120              north end of the slice
       and in_credit
status init_done, idle                  u_isoS/status_isolate  high  2                north end of the slice
credit in_credit                        u_isoS/credit_isolate  high  1                south strip
====== ================================ ====================== ===== ================ ======================

S is the slice number. Every isolation signal comes from a clamp register of its own slice, placed beside that slice's
clamps and loaded by the power sequencer. The register's output is ORed with the inverted output of the core reset
synchronizer, so that rst_n closes the clamps without a clock edge, and then passes a kit AND gate with NOT test_mode
(u_isoS/u_data_clamp_gate, u_status_clamp_gate and u_credit_clamp_gate). pwr_vddr_en leaves through a kit OR gate with
test_mode (u_power/u_vddr_gate). While test_mode is high the clamps are open and the rail is requested, so scan patterns
can never close a clamp or drop the rail. Slice inputs need no isolation, and no level shifter is needed, because both
rails are at 0.7 V.

Bump sites
----------

The block's bump sites are 16 um square on a 50 um grid, with power and ground alternating in a checkerboard. The
columns are at x = 48.75 + 50c um (c = 0 to 7) and the rows at y = 9.56 + 50r um (r = 0 to 4), measured at the site
centres from the die's lower-left corner. The column origin keeps every site off the channels, which carry no M9
strap, and the three middle rows lie over the slice row. A site is VSS where c + r is odd. Other sites carry VDDR
over the slice row and VDD over the strips.

========= ======== ======== ======== ======== ======== ======== ======== ========
y (um)    x 48.75  x 98.75  x 148.75 x 198.75 x 248.75 x 298.75 x 348.75 x 398.75
========= ======== ======== ======== ======== ======== ======== ======== ========
209.56    VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
159.56    VSS      VDDR     VSS      VDDR     VSS      VDDR     VSS      VDDR
109.56    VDDR     VSS      VDDR     VSS      VDDR     VSS      VDDR     VSS
59.56     VSS      VDDR     VSS      VDDR     VSS      VDDR     VSS      VDDR
9.56      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
over      u_slice0 u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3 u_slice3
========= ======== ======== ======== ======== ======== ======== ======== ========

========= ======= ===================================================
Net       Sites   Where
========= ======= ===================================================
VDD       8       rows 0 and 4, over the south and north strips
VDDR      12      rows 1 to 3, three over each slice
VSS       20      every row, three over each slice
========= ======= ===================================================

The west region has no site of its own, and its cells are fed along the M9 to M7 mesh from the first columns. Each
site lands on the M9 straps of its net (1.6 um wide at a 10.8 um pitch). The chip's bump map must place its VDD, VDDR
and VSS bumps on exactly these sites. scripts/bumps.py derives the sites from the floorplan, writes the feed points
inside each footprint (signoff/rob_top.bumps.toml, generated and committed) and counts the sites of each net over
each slice.

The static IR limit is 3% of the supply at 1.25 times the peak-workload power, which is 2.4% at the workload's own
power. It is split into 2.0% for the top and 0.4% inside the slice, from the bump to the cell, so the package and the
chip's own distribution come on top of it.

=========== ================= ================= ============== ==========================================
Rail        Top               Slice             Sum at 1.25 x  Runs
=========== ================= ================= ============== ==========================================
VDD         1.44% (10.1 mV)   \                 1.80%          ``signoff_top_8``
VDDR        1.49% (10.4 mV)   0.112% (0.78 mV)  2.00%          ``signoff_top_8``, ``signoff_slice_11``
VSS         1.86% (13.0 mV)   0.124% (0.87 mV)  2.48%          ``signoff_top_8``, ``signoff_slice_11``
=========== ================= ================= ============== ==========================================

The sum is taken by scripts/ir_budget.py, which adds the two levels' worst drops per rail and scales them to 1.25
times the power, against 3%.

Clocks
------

============ ============================= ================= =================== ===============================
Clock        Period                        Uncertainty       Relation            Port register limit
============ ============================= ================= =================== ===============================
core_clk     1.111 ns, 10 ns in scan_shift setup 30 ps,      \                   55.5 ps (5% of the period)
                                           hold 8 ps
apb_clk      10 ns                         as core_clk       asynchronous        0.5 ns
tck          40 ns                         as core_clk       asynchronous        2 ns
============ ============================= ================= =================== ===============================

The hold uncertainty applies at the fast corner too. Timing carries 5% on-chip variation on cells and nets, early and
late, and 10% on the SRAM macros. Clock pin slew is at most 60 ps at the typical corner (55.5 ps at
u_iso3/status_clamp_q in release 2.0's ``signoff_top_20``).

Every crossing between the three clocks is a dual-clock FIFO with Gray pointers, a synchronized level or data held
behind a synchronized flag, constrained with set_max_delay of 1.0 ns and set_false_path -hold. The chip needs no
relation between the clocks.

Clock latency
~~~~~~~~~~~~~

The constraints define each clock at its port with no source latency, and every port budget counts from one figure,
the mean arrival of that clock at the top's own registers. The constraints name the register nearest that mean at
every corner as the reference of each budget. The clock stage builds one tree for each region of the top's registers
(three pieces of the north strip, three of the south strip and the west column, flow/scripts/region_clock.tcl), fed
from a root buffer at the core_clk port and balanced at their taps. It then brings the port registers of core_clk to
the same mean (flow/scripts/port_clock.tcl), and aims the slices' branch at that mean less the slice's insertion
delay (flow/scripts/slice_clock.tcl), so that the slices' registers are clocked with the top's at SS. The chip must
therefore treat each clock pin of the block as a sink with the insertion delay below, and deliver the clock to that
pin this much earlier than to its own registers that exchange data with the block. The figures are release 2.0's.

=========== =========== =========== =========== ====================================================
Clock       SS          TT          FF          Run
=========== =========== =========== =========== ====================================================
core_clk    510.1 ps    380.5 ps    307.0 ps    ``signoff_top_20``, mean over the top's registers
apb_clk     77.4 ps     57.4 ps     46.7 ps     ``signoff_top_20``
tck         70.7 ps     52.4 ps     42.8 ps     ``signoff_top_20``
=========== =========== =========== =========== ====================================================

The core_clk port registers (441 of them) lie within 24.9 ps (SS), 16.8 ps (TT) and 16.3 ps (FF) of that mean in
``signoff_top_20``, none over the 55.5 ps limit. The farthest at SS is u_merge/rel1_hdr[21], early at 485.2 ps, and at
TT and FF u_merge/rel0_hdr[45], late at 397.2 ps and 323.3 ps. The apb_clk port registers lie within 5.5 ps and the
tck port registers within 13.5 ps. Release 1.0's top had 518.0 ps (SS) and 327.7 ps (FF) of mean latency and 42.4 ps of port skew at SS
(``signoff_top_8``).

The top's Liberty views carry min_clock_tree_path and max_clock_tree_path arcs on each clock port, the latency of
its earliest and latest sink without derates and without the port's driving cell. A slice's sink counts with the
slice's own tree from its view. For core_clk rising they read 460.9 to 616.8 ps at slow, 340.9 to 488.7 ps at typical
and 268.5 to 415.1 ps at fast (``make views`` in ``release_7b``). write_timing_model writes only the arrival at a slice's pin for these
bounds, so flow/scripts/top_views.tcl writes both again from the latency report. A clock tree tool that balances the
chip against this block should still be given the mean above.

Inside the top the slice clock pins are reached at 378.1 to 395.6 ps (SS) and 265.3 to 283.2 ps (FF), slices 0 and
1 earlier than 2 and 3, as scripts/clock_tree.py measured on the final databases of ``release_7b``. The slice's own
insertion delay, taken midway between the rising min and max clock tree paths of its Liberty views, is 196.4 ps
(SS), 149.6 ps (TT) and 122.6 ps (FF).

Port timing
-----------

Every top port is registered next to its pin. Every port is driven in the constraints by a BUFx4_ASAP7_75t_R and
loaded with 5 fF, and the minimum input and output delay is 0 on every clocked port. The budgets below are the time
taken outside the block, counted from the reference of the section Clock latency. The arrival and release budgets
stay at their absolute values in scan_shift, where core_clk runs at 10 ns.

=============================== ===== ========== ===================== ================= ==========================
Ports                           Dir   Clock      func, slices_off,     scan_shift        Left inside the block in
                                                 mbist                                   func
=============================== ===== ========== ===================== ================= ==========================
arr_valid, arr_hdr,             in    core_clk   500 ps                500 ps            611 ps less setup and
rel0_ready, rel1_ready                                                                   uncertainty
arr_ready, rel0_valid,          out   core_clk   445 ps                445 ps            666 ps less uncertainty
rel0_hdr, rel1_valid, rel1_hdr
pwr_vddr_en                     out   core_clk   444.4 ps (40%)        4 ns (40%)        666.6 ps
scan_in[18:0]                   in    core_clk   444.4 ps (40%)        4 ns (40%)        666.6 ps
scan_out[18:0]                  out   core_clk   444.4 ps (40%)        4 ns (40%)        666.6 ps
scan_in[19], scan_out[19]       both  apb_clk    4 ns (40%)            4 ns (40%)        6 ns
apb_psel, apb_penable,          in    apb_clk    5 ns                  5 ns              5 ns
apb_pwrite, apb_paddr,
apb_pwdata
apb_prdata, apb_pready,         out   apb_clk    5 ns                  5 ns              5 ns
apb_pslverr
tms, tdi                        in    tck rise   20 ns                 20 ns             20 ns to the rising edge
tdo                             out   tck fall   20 ns                 20 ns             20 ns from the falling edge
rst_n, apb_rst_n, trst_n,       in    none       max delay 1.0 ns      as func           to the synchronizer or
pwr_vddr_good                                    to the first flop,                      asynchronous reset pin
                                                 no hold check
scan_en, test_mode              in    none       held at 0 by case     held at 1 by      see section Scan
                                                 analysis              case analysis
=============================== ===== ========== ===================== ================= ==========================

The slice view is timed against the same kind of reference inside the slice. Each slice port has 60% of the period
outside (666.6 ps in func and mbist, 6 ns in scan_shift) with a minimum of 0, against the mean arrival at the slice's
registers. These budgets matter only to a tool that times the slice on its own.

TAP and tdo timing
~~~~~~~~~~~~~~~~~~

tdo is launched on the falling edge of tck. Its 20 ns output delay is timed against the falling edge, as a probe that
samples TDO on the falling edge sees it. The block therefore guarantees tdo at its pin only by the end of the next half
period, which leaves no setup margin for a device that samples on the next rising edge. The chip's TAP chain must take
this into account, for example by sampling this tdo on the falling edge or by retiming it before the next device.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in every clock domain that it
clears. Functional flops take a synchronous reset from the synchronizer, because no ASAP7 scan flop has an
asynchronous reset, so the clocks named below must run while a reset is asserted. The synchronizers and the TAP use
flops with an asynchronous reset, which stay off the scan chains.

=========== ========= ================================================= =================== ================
Reset       Minimum   Effect when asserted alone                        Clocks that must    Needed, margin
            length                                                      run
=========== ========= ================================================= =================== ================
rst_n       200 ns    clears the top, the slices (through slice_rst_n), core_clk, apb_clk   40 ns, 5 x
                      both sides of both APB FIFOs and every register.
                      rob_power returns to off, and the peer table is
                      cleared after the release. APB transfers during
                      it end with apb_pslverr and no effect. One whose
                      apb_pready is already high when rst_n asserts,
                      or rises at the next apb_clk edge, ends with
                      that response.
apb_rst_n   100 ns    clears the APB side and, through a synchronizer,  apb_clk, core_clk   34.4 ns, 2.9 x
                      the core side of the APB FIFOs. No register
                      changes. An access that the core had started
                      completes, but its response is discarded.
trst_n      100 ns    returns the TAP to Test-Logic-Reset with IDCODE   core_clk, to stop   4.4 ns, 22 x
                      selected and stops any MBIST run. The unit still  MBIST
                      refuses arrivals until rst_n.
=========== ========= ================================================= =================== ================

The minimum lengths hold for any phase of the reset against every clock. Each clock may run slower than its rated
frequency. The minimum lengths are for the rated periods, and at a slower clock a reset must last as many of that
clock's edges (rst_n at least 180 core_clk and 20 apb_clk edges). At a slower core_clk the detection time (section
VDDR sequencing) holds three of its periods in place of 3.333 ns. tms must be high when trst_n is released, so
that the TAP stays in Test-Logic-Reset whatever the phase of the release against tck. arr_ready, rel0_valid,
rel1_valid and pwr_vddr_en fall with rst_n itself, without a clock edge. Every clamp closes with rst_n as well, with
core_clk running or stopped, once the path from rst_n to the farthest clamp has settled (specification, section
Isolation). Every core_clk flop is reset by the fourth core_clk edge after rst_n falls, which needs core_clk running.

At power-up the resets are applied in this order.

1. Ramp VDD with rst_n, apb_rst_n and trst_n low, and test_mode and scan_en low. pwr_vddr_en is then low, so VDDR stays
   off, and the TAP is defined without any tck edge.
2. Start core_clk and apb_clk. tck may stay parked.
3. Hold each reset for at least its minimum length with both clocks running.
4. Release the three resets in any order, trst_n with tms high.

Afterwards each reset may be asserted alone at any time. No port accepts a transfer while the logic behind it is in
reset or initializing. After rst_n, arr_ready stays low until the peer table has been cleared. An APB transfer whose
setup phase is sampled while rst_n is asserted or at the first apb_clk edge after the release ends with apb_pslverr
and no effect. One sampled at the second edge either ends so or is held and then completes normally, and later ones
complete normally. After apb_rst_n, a transfer that starts in the first apb_clk cycle is held with apb_pready low until
the APB side leaves reset and then completes. After trst_n, the TAP follows tms from the next rising edge of tck.

Registers
---------

The APB3 slave answers every access from the core_clk domain, so apb_pready stays low for several apb_clk cycles, and
a peer-table access can wait longer behind arrival traffic. Registers are 32 bits wide, reserved bits read 0, and
apb_paddr bits 1:0 are ignored. An access to an offset not listed, or a write to an RO register, ends with
apb_pslverr and has no effect. A write to STATUS ends without apb_pslverr and changes only RAIL_FAULT, which a 1 in
bit 6 clears (W1C). A rail fault in the same cycle as that write leaves RAIL_FAULT set, and core reset clears it.

====== ============== ==== ==========================================================================================
Offset Name           Kind Content
====== ============== ==== ==========================================================================================
0x000  ID             RO   0x524F_4201
0x004  CTRL           RW   bit 0 SLICES_ON, request the slices in service
0x008  STATUS         W1C  bits 1:0 power state (0 off, 1 restoring, 2 initializing, 3 on or stopping), bit 2 all
                           slices report init_done, bit 3 all slices idle, bit 4 peer table cleared, bit 5 slices
                           stopping, bit 6 RAIL_FAULT (a rail fault was seen, write 1 to clear). Bits 2 and 3 are
                           taken after the status clamp, one core_clk cycle behind the slices, so they read 0 in off
                           and restoring and may still read 1 in the first cycle of off
0x00C  MBIST          RO   bit 0 started, bit 1 done, bit 2 any fail, bit 4 top macros fail, bits 8:5 fail of slice s,
                           bits 12:9 slice s not run
0x010  PEER_INDEX     RW   bits 10:0 peer number for PEER_DATA
0x014  PEER_DATA      RW   the peer-table entry of PEER_INDEX, with bit 0 ordered, bits 2:1 slice, bits 11:3 local
                           index, bits 27:12 initial sequence
0x020  USED_SLOTS0-3  RO   bits 8:0 early-buffer slots in use in slice s, at 0x020 + 4s
0x030  DROP_LATE0-3   RC   late headers dropped by slice s, at 0x030 + 4s
0x040  DROP_DUP0-3    RC   duplicate headers dropped by slice s, at 0x040 + 4s
0x050  DROP_FULL0-3   RC   early headers dropped for want of a slot in slice s, at 0x050 + 4s
0x060  DROP_FLUSH0-3  RC   buffered headers discarded by peer resets in slice s, at 0x060 + 4s
0x070  ORDERED_OFF    RC   headers of ordered peers sent to the bypass while the slices were out of service
0x074  LOST           RC   headers bound for the slices and neither released nor dropped when the slices were
                           stopped or the rail failed
====== ============== ==== ==========================================================================================

RC counters are 32 bits wide, wrap, and are cleared by a write of any value and not by a read. A PEER_DATA write is a
read of the old entry and a write of the new one. When the slices are in service it also sends a peer-reset op to the
old location if it was ordered, and to the new one if it is ordered and the old entry was not ordered at the same
location, which clears the expected sequence there and discards the peer's buffered headers (DROP_FLUSH). PEER_DATA
accesses end with apb_pslverr while the table is being cleared and after MBIST has started.

Software sequences
------------------

Bring-up after core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold rst_n for at least its minimum length (section Resets). arr_ready stays low, and headers are not accepted,
   until the peer table has been cleared.
2. Poll STATUS until bit 4 (peer table cleared) is set. The clear takes 2,048 core_clk cycles, and ``+test=resets``
   saw arr_ready rise 2,052 cycles after the release of rst_n.
3. Program every ordered peer through PEER_INDEX and PEER_DATA, with its slice, local index and initial sequence.
   Peers left at zero are unordered.
4. Set CTRL.SLICES_ON and poll STATUS until bits 1:0 read 3 and bit 2 is set. Ordered headers go to the slices from
   then on. The VDDR power-up behind this step is given in the section VDDR sequencing.

Headers may arrive from step 2 on. Ordered headers that the distributor takes before the unit is on pass through the
bypass and are counted in ORDERED_OFF.

Taking the slices out of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Stop ordered traffic at its source.
2. Poll STATUS bit 3 (all slices idle) and USED_SLOTS0 to USED_SLOTS3 until every slot count reads 0.
3. Clear CTRL.SLICES_ON. STATUS bit 5 is set while the slices stop, and ordered headers still arriving go to the bypass
   and are counted in ORDERED_OFF.
4. Poll STATUS until bits 1:0 read 0 and bit 5 is clear. pwr_vddr_en is then low. LOST gains nothing when step 2
   was completed. When bit 6 is set as well, the rail failed during the stop, LOST has gained the headers that the
   fault lost, and bit 6 must be cleared before the next bring-up.

Unordered traffic continues through the bypass throughout.

Returning to service after a rail cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rail cycle loses every expected sequence, and the slices restart with every entry invalid, so each peer takes its
expected sequence from the initial sequence in the peer table.

1. Set CTRL.SLICES_ON and poll STATUS until bits 1:0 read 3 and bit 2 is set.
2. Before ordered traffic resumes, rewrite the PEER_DATA entry of every ordered peer with the sequence that the peer
   will send next as its initial sequence. The entries may also be rewritten while the slices are off, since no
   peer-reset op is sent then and the slices' entries are invalid after the power-up.
3. Resume ordered traffic.

Recovery after a rail fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rail fault leaves the unit in off with STATUS bit 6 set and SLICES_ON unchanged (section VDDR sequencing).
Unordered traffic and ordered headers, which now go to the bypass and count in ORDERED_OFF, continue throughout.

1. Read STATUS, which shows bits 1:0 at 0 and bit 6 set, and read LOST for the headers that the fault lost.
2. Clear CTRL.SLICES_ON, so that the next step does not start the bring-up before the peers are rewritten.
3. Write STATUS with bit 6 set, and read it back as 0.
4. Rewrite the PEER_DATA entry of every ordered peer with the sequence that the peer will send next as its initial
   sequence. No peer-reset op is sent while the slices are off.
5. Set CTRL.SLICES_ON and poll STATUS until bits 1:0 read 3 and bit 2 is set.

With SLICES_ON left at 1, the write of step 3 starts the bring-up at once, and step 4 must then come before it.
After a fault during a stop, SLICES_ON is already 0 and step 2 has nothing to do.

Transport
---------

Every ordered peer's sender must keep its window of unreleased sequence numbers below 32,512. While a drain runs,
the peer's expected sequence lags the released headers by up to 255, and a header more than 32,767 ahead of it is
taken for late, so a larger window can lose a header that is in fact early.
A header dropped for want of a slot is counted but not reported, and the transport retransmits it, so arrival
never waits for a slot.

Back-pressure
-------------

Ordered and unordered headers share the arrival port, the distributor and the release lanes. When an op for a slice
must wait for that slice's input credit, arr_ready falls for every header, unordered ones included, until the op has
been sent. This happens when the release lanes are held long enough to fill the merge and the slice, and when one
slice stops returning credits on its own, which it does while every queued op is held for a peer that an engine
owns, while a walk finds the insertion engine busy, and while its release queue, output queue or record write queue
is full. The receive pipeline
therefore cannot rely on the bypass to keep unordered traffic moving while ordered traffic waits.

VDDR sequencing
---------------

rob_power sequences the rail from the CTRL.SLICES_ON bit. It drives pwr_vddr_en to the package regulator, reads
pwr_vddr_good back through a two-flop synchronizer in every state, drives slice_rst_n and loads the clamp registers of
every slice. The credit clamp opens and closes with the data clamp.

============= ==== =========== =========== ============ ========== ===================================================
State         Code pwr_vddr_en slice_rst_n Status clamp Data clamp Leaves when
============= ==== =========== =========== ============ ========== ===================================================
off           0    low         asserted    closed       closed     SLICES_ON is 1, RAIL_FAULT is 0 and the synchronized
                                                                   pwr_vddr_good is low (to restoring)
restoring     1    high        asserted    closed       closed     the synchronized pwr_vddr_good has been high for 16
                                                                   cycles in a row and the merge holds no slice header
                                                                   (to initializing)
initializing  2    high        released    open         closed     every slice reports init_done (to on), or a rail
                                                                   fault (to off)
on            3    high        released    open         open       SLICES_ON is 0 (to stopping), or a rail fault (to
                                                                   off)
stopping      3    high        released    open         open       the stop conditions have held for 5 cycles in a row
                                                                   (to off), with STATUS bit 5 set, or a rail fault
                                                                   (to off)
============= ==== =========== =========== ============ ========== ===================================================

SLICES_ON is acted on in off and on only. A change during restoring or initializing takes effect once the unit is on,
and a stop, once begun, completes in off. In restoring, a low pwr_vddr_good restarts the count of 16 cycles. After
slice_rst_n is released each slice clears its four banks in 128 cycles and frees its 256 slots before it raises
init_done. The status clamp opens first, so that init_done can be read, while the data and handshake outputs stay
clamped.

The stop conditions are that the distributor holds nothing for a slice, every slice reports idle, and the merge queue
and credit counters of every slice are back at their reset values. When they have held for five cycles, rob_power
closes every clamp, asserts slice_rst_n and lowers pwr_vddr_en at the same core_clk edge, and adds the headers still
buffered in the slices' chains to LOST. The clamps are therefore closed before the rail can start to fall.

A low synchronized pwr_vddr_good in initializing, on or stopping is a rail fault. At the core_clk edge that sees it,
rob_power closes every clamp, asserts slice_rst_n, lowers pwr_vddr_en, enters off and sets STATUS bit 6 (RAIL_FAULT).
Every header inside the slices, held for them in the distributor or put on the slice bus at that edge is added to LOST
two cycles later. The headers that the merge had taken from the slices are delivered, and restoring waits until they
have left. Ordered headers go to the bypass and count in ORDERED_OFF. The interface specification, sections Rail faults
and Lost headers, gives the rules in full. The sequencer leaves off again only when RAIL_FAULT has been cleared and
SLICES_ON is 1 (section Recovery after a rail fault).

The regulator must behave as follows.

* While pwr_vddr_en is high it brings VDDR up and raises pwr_vddr_good once VDDR is within range. The block waits for
  pwr_vddr_good without a time limit.
* Whenever pwr_vddr_en is low, however briefly, it switches VDDR off and lowers pwr_vddr_good. rob_power raises
  pwr_vddr_en only after it has seen pwr_vddr_good low, so a regulator that kept its rail up through a short low would
  leave the sequencer waiting in off.
* It lowers pwr_vddr_good at least the detection time before VDDR leaves its range, whether the rail fails or is
  switched off on request. The detection time is given in the specification, section Detection time. It is the pin
  bound of 1.0 ns to the synchronizer (the crossing's max delay), three core_clk periods (3.333 ns) for the
  synchronizer and the sequencer, and the clamp term. For each clamp register the clamp term is its late clock arrival
  less the early clock arrival at the rail status synchronizer (without the common path's pessimism), plus its path to
  its farthest clamp. scripts/clamp_paths.py holds the term of every slice to 0.52 ns at SS on the final layout, so
  the detection time is at most 4.853 ns (1.0 + 3 x 1.111 + 0.52 ns), and scripts/rail_fault_sim.py drives the slice
  outputs unknown at that bound. The block sees the fall only while core_clk runs. A low pulse of pwr_vddr_good
  shorter than a core_clk cycle may be missed, and one that is seen in initializing, on or stopping is taken as a rail
  fault.

rst_n lowers pwr_vddr_en and closes every clamp through the reset synchronizer's asynchronous reset, without a clock
edge (section Resets). Its path to the farthest clamp holds no core_clk period, and scripts/clamp_paths.py holds it to
1.05 ns at SS, which is shorter than the detection time, so a regulator that keeps VDDR within range for the
detection time after pwr_vddr_en falls also covers rst_n, with core_clk running or stopped. These three bounds are
budgets for release 2.0's top, whose final layout has not been measured against them yet.

pwr_vddr_good may change at any time and needs no relation to any clock. While test_mode is high, pwr_vddr_en is high
whatever the state, so the regulator supplies VDDR through scan.

Scan
----

Scan flops are kit mux-D flops (SDFH) swapped in after synthesis, and chains are stitched by location with one clock
per chain. Every scan port is registered next to its pin. Each slice chain starts on a top flop beside its scan_in pin
and ends on a top flop beside its scan_out pin, after the slice's data clamp. scripts/scan_shift.py traces every
chain through the final netlists and then shifts 0011 and all-zero patterns through it in a gate-level simulation
with the rail modelled.

The top's chains are stitched from the top's own netlist, and each slice's four chains hold 969 flops. The figures
below were traced on the final netlists of the working build ``rel4`` in ``make checks``.

================== ============ ========= ======= ========== ==========================================================
Chains             Ports        Clock     Flops   Inverting  Content
================== ============ ========= ======= ========== ==========================================================
4s + k             scan_in and  core_clk  971     yes        a top flop, chain k of slice s (969 flops), a top flop
(s, k = 0 to 3)    scan_out of
                   the same
                   index
16                 as above     core_clk  1,422   no         the top's core_clk flops
17, 18             as above     core_clk  1,421   yes        the top's core_clk flops
19                 as above     apb_clk   183     yes        the top's apb_clk flops
================== ============ ========= ======= ========== ==========================================================

A chain inverts when it has an odd number of flops, because the scan flops chain through QN. The top has 4,479 scan
flops and each slice 3,876. The TAP's flops (on tck) and every synchronizer flop
are not on a chain. The scan connections are made in the layout, so the RTL ties scan_out low, and the sign-off's
equivalence checks compare the netlists with scan_en and test_mode at 0 and leave scan_out out. The chains are verified
by the shift simulation alone.

To shift, test_mode and scan_en are set to 1 and core_clk and apb_clk run at 10 ns. test_mode opens every clock gate
and clamp and holds pwr_vddr_en high, so the tester must wait for pwr_vddr_good before the first shift, because the
slice chains do not shift without VDDR. The resets need no particular value, since no chain flop has an
asynchronous reset.

In scan_shift, ``signoff_top_8`` gives setup slack of +545.0 ps (SS), +682.2 ps (TT) and +750.1 ps (FF) and hold slack
of +8.4 ps (SS), +19.9 ps (TT) and +5.9 ps (FF). Flat timing gives +545.0 ps setup at SS and +1.4 ps hold at FF.
The sign-off holds scan_en and test_mode by case analysis in every mode, so it does not time them. The flow times
both as core_clk inputs with no input delay and a multicycle of nine core_clk cycles (one 10 ns shift cycle), without
a hold check at the top. The tester must therefore change scan_en and test_mode only while the clocks are stopped,
and at least 10 ns before the next clock edge. Capture, with scan_en low and test_mode high, is not a mode of the
constraints and was not timed.

MBIST
-----

MBIST tests every macro with March C-. At the top these are the peer table and the three bypass macros, and in each
slice its eight register files, which are tested only while the slices are in service. MBIST is started and read
through the TAP, runs on core_clk and overwrites every table.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least significant bit first, which captures
0001.

=============== ====== ======================================================================
Instruction     Code   Data register
=============== ====== ======================================================================
EXTEST          0000   bypass (the boundary register belongs to the chip's pad ring)
IDCODE          0001   32 bits, 0x1D2B_0001, selected after Test-Logic-Reset
SAMPLE/PRELOAD  0010   bypass
MBIST_RUN       1000   bypass, and requests a run while this instruction is current
MBIST_STATUS    1001   13 bits, captured in Capture-DR
BYPASS          1111   bypass, also for every code not listed
=============== ====== ======================================================================

The MBIST_STATUS register holds started (bit 0) and done (bit 1) as seen through a synchronizer in the tck domain.
Bits 12:2 are the MBIST register's bits 12:2 once done is set, and read 0 before.

==== ================================================================================
Bit  Meaning
==== ================================================================================
0    started, a run has begun since the last core reset
1    done, the run has finished
2    any fail among the macros that were run
4    a top macro failed
8:5  slice s failed (bit 5 + s)
12:9 slice s not run, because the slices were out of service or the rail failed during the run
     (bit 9 + s)
==== ================================================================================

A run goes as follows.

1. Bring the slices into service (STATUS bits 1:0 read 3) if they are to be tested, and stop traffic. Slices out of
   service are reported as not run. What becomes of headers still inside the slices at the start is not defined.
2. Load MBIST_RUN. The request crosses into core_clk through a synchronizer, and the run starts on its rising edge.
   From then on arrivals and PEER_DATA accesses are refused until the next core reset. The controller waits until the
   top holds no header, then tests the three bypass macros together and the peer table after them, while the slices
   test their macros in parallel.
3. Load MBIST_STATUS, which ends the request without stopping the run, and repeat Capture-DR and Shift-DR until bit 1
   is set. The MBIST register at 0x00C over APB gives the same bits.
4. Read the result. 0x0003 is a pass with the slices in service, and 0x1E03 a pass with them out of service or
   after a rail fault during the run.
5. Assert rst_n for at least its minimum length and repeat the bring-up.

A rail fault during a run, from its start until done, sets all four not-run bits and stops the slices' runs. The
top's macros are still tested and the run reaches done with bits 8:5 at 0.

The run takes about 20,800 core_clk cycles after the drain, about 23 us at 900 MHz (320 cycles for the bypass macros
and 20,480 for the peer table, which takes each of its ten accesses per word in its own cycle). This figure is counted
from the controller and has not been measured. The run continues when the request falls, and only trst_n or rst_n
stops it. The flop that holds the request's previous value resets to 1, so a MBIST_RUN still current across a core
reset starts no second run. Another instruction must be loaded before MBIST_RUN starts a new one.

Not checked
-----------

The following was not run or not checked on the signed-off databases.

* DRC windows. The sign-off runs the kit's deck on a sample of windows of at most 10 um, and further seeds draw other
  samples. The slice's draws checked 124 of its 126 windows. The two never drawn, at (76.416, 48.600) and (76.416,
  58.320) um, lie 88% over g_match[0]. The top's draws, 4 on release 1.0's GDS and 17 on release 1.1's, checked 723
  of its 924 windows, 392 of the 448 outside the slices, and every window that the ECO changed. None found a marker
  outside the rules that stock blocks break (runs/drc_coverage.rst).
* Extraction corners. The kit has one set of extraction rules. The final stage extracts once and copies the result to
  the slow, typical and fast SPEF files, which are therefore identical, and the sign-off's own extraction uses the
  same rules. The corners differ only in their cell libraries.
* SRAM views. The macros have typical-only Liberty views, so every timing figure that passes through a macro, the
  Liberty and SDC views of both levels, and the power and IR figures are estimates. The macros have no layout, so DRC
  and LVS take them as their LEF pins.
* LVS. The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  device, and at the top the slice was traced to its pins only.
* Scan. Capture with test_mode high is not timed. scan_en and test_mode are timed only by the flow's multicycle, not
  by the sign-off. The sign-off's crossing check did not search scan_shift.
* MBIST run time. It is counted from the controller and has not been measured.
* Flat hold margin. In release 1.0, flat hold at FF passes by 1.4 ps on paths from the slices' outputs into the top's
  late registers, and missed by 7.0 ps on the route before the last ECO. Release 1.1's repair, timed with the
  corrected slice views, leaves these paths at +10.8 ps, and the ECO's top at +9.0 ps flat. The slice branch is still
  aimed on the placement estimate, so the slices' registers are clocked after the top's. Aiming it on global-route
  parasitics has not been run.
* V1.S.2 at the memory clock gates. The flow puts cut-sized V1 keep-outs on the CLK stubs of every ICG*DC gate while
  the router runs, which removes this fault on a small case. Both levels were routed with them and came out with the
  same final databases as the release build, so the keep-outs have not yet been seen to change a route
  (runs/v1s2.rst). Every ICGx8DC gate of both levels was run through the deck in a clip of its own (16 in the slice,
  7 in the top), and none holds a V1.S.2 marker.
* Bench rates. One ordered peer in blocks of 32 is accepted at 92.2% of one header per cycle. An op held for one slice
  in the distributor stops arrivals for the whole unit, the bypass included (runs/bench_rates.rst).
* Mutants. The sign-off's own draw of mutants passes at both levels. A review draw (seed 2) at the top catches 24 of
  30, under the 85% bar, and its survivors change nothing at the top ports (tests/cases/README.rst).
* Rail faults. The four-state fault simulation runs on netlists without delays, so it checks the order of events
  against the detection bound, and the bound itself rests on the clamp term that scripts/clamp_paths.py bounds
  (section VDDR sequencing). Both ran on release 2.0's final layout in ``release_7b``.
* Clamp timing. The sign-off does not follow the reset synchronizer's clear arc, so rst_n's path to the clamps is
  timed only by scripts/clamp_paths.py. The fault simulation's detection bound adds no aperture width to the pin bound
  and three periods.
* Top views. They model the func mode only. With the capacitance ranges, the hold rows of release 1.1's top views
  ask up to 1.1 ps less hold than the timed top at inputs on long port nets, because a Liberty view holds no wire
  resistance (section Hand-off views). That comparison has not been made on release 2.0's top views.
* Top GDS of release 1.0. Its stream-out merged the slice's GDS into the top's, and the standard cells and vias used
  inside the slice got their shapes twice, in cells of the same name (187 cells, for example AO221x1_ASAP7_75t_R with
  260 shapes for 130). Release 1.1's stream-out kept one definition of each cell, and the main flow now streams the
  top the same way (flow/scripts/stream.tcl and stream.py). scripts/gds_cells.py compares every cell of the top's GDS
  with the kit's or the slice's own, and passed on release 1.1's GDS.
