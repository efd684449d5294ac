Integration
===========

Dziggetai-ROB is delivered as one hard block, rob_top, which contains four placed instances of the hardened partition
rob_slice. The chip sees only rob_top. The rob_slice views are handed over as well, because the top is built from its
abstract and timed with its Liberty. The ports and registers are given in the interface specification.

Hand-off views
--------------

The views are built by the Makefile into build/, which is not part of the repository. The file names below are those
that sign-off reads.

======== ====================================================== ======================================================
View     rob_slice                                              rob_top
======== ====================================================== ======================================================
GDS      build/rob_slice/final.gds                              build/rob_top/final.gds
LEF      build/rob_slice/rob_slice.lef (abstract for the top)   not defined yet
Liberty  build/rob_slice/rob_slice_slow.lib, _fast.lib and       not defined yet
         _typical.lib
Netlist  build/rob_slice/synth.v after synthesis                build/rob_top/synth.v after synthesis
SPEF     not defined yet                                        not defined yet
SDC      flow/constraints/rob_slice.sdc                         flow/constraints/rob_top.sdc
======== ====================================================== ======================================================

At present the Makefile builds the netlists, and the slice abstract and Liberty from the placed slice. Routing, the
GDS, the SPEF, the final netlists and the top's abstract and Liberty are not built yet.

The SDC files hold every mode. The mode is chosen by the Tcl variable ::sdc_mode or the environment variable
SIGNOFF_MODE (func, slices_off, scan_shift, mbist), and func is the default. Figures that rest on the SRAM macros'
typical-only views are estimates.

Supplies
--------

======= ======= ==================================================================================================
Net     Voltage Use
======= ======= ==================================================================================================
VDD     0.7 V   always on, for the top logic, its macros, the clamps and rob_power
VDDR    0.7 V   the four slices, switched by the package regulator
VSS     0 V     common ground
======= ======= ==================================================================================================

The regulator takes pwr_vddr_en and returns pwr_vddr_good. pwr_vddr_en is high in scan shift. pwr_vddr_good is
sampled through a two-flop synchronizer and may change at any time. The regulator must switch VDDR off and lower
pwr_vddr_good whenever pwr_vddr_en is low, however briefly, because rob_power raises pwr_vddr_en again only after it
has seen pwr_vddr_good low. No level shifter is needed, because both rails are at 0.7 V.

Bump sites
----------

The block's bump sites are 16 um square on a 50 um grid over the die, with power and ground alternating in a
checkerboard. Five rows of sites cross the 218.16 um die height: three over the slice row and one over each strip.
Power sites over the slice row, channels included, carry VDDR and all other power sites carry VDD. The top mesh uses
M7, M8 and M9, and the bumps land on M9. scripts/bumps.py writes the site list for the IR analysis
(signoff/rob_top.bumps.toml) and counts the sites of each net over each slice. The chip's bump map must place its
VDD, VDDR and VSS bumps on exactly these sites. The block's static IR share is 2.4% of the supply at the workload's
own power, from the bump to the cell, so the package and the chip's own distribution come on top of it.

Clock and port timing
---------------------

core_clk enters on the west edge. Inside the block it reaches every register of the top and, through a branch of its
own, the four slices. The slices' branch is set so that their registers are clocked with the top's at the slow corner:
each slice pin is aimed at the mean arrival of the top's registers less the slice's insertion delay, which its slow
timing view gives (188 ps, midway between its earliest and latest register).

Every port budget of the specification counts from one figure, the mean core_clk arrival at the top's own registers
(port registers within 55.5 ps of it). The block's constraints state it by reference to the register nearest that
mean, the clock stage balances the port registers to it, and the flat timing script uses the same reference register.
For the chip, the block's port registers therefore behave as clock sinks at that latency after the core_clk pin. On
the routed top of run ``route_top_5`` (extracted, before its timing ECO, not a sign-off figure) it was 512.5 ps at
the slow corner and 323.5 ps at the fast corner.

TAP and tdo timing
------------------

tdo is launched on the falling edge of tck. Its 20 ns output delay is timed against the falling edge, as a probe that
samples TDO on the falling edge sees it. The block therefore guarantees tdo at its pin only by the end of the next half
period, which leaves no setup margin for a device that samples on the next rising edge. The chip's TAP chain must take
this into account, for example by sampling this tdo on the falling edge or by retiming it before the next device.

trst_n resets the TAP asynchronously, so the TAP is defined at power-up without any tck edge. The rule for tms at the
release of trst_n is given in the specification, section Resets.

Transport
---------

Every ordered peer's sender must keep its window of unreleased sequence numbers below the limit given in the
specification, section Sequence order. A larger window lets a header be taken for late while a drain is under way.
A header dropped for want of a slot is counted but not reported, and the transport retransmits it, so arrival
never waits for a slot.

Back-pressure
-------------

Ordered and unordered headers share the arrival port, the distributor and the release lanes. When an op for a slice
must wait for that slice's input credit, arr_ready falls for every header, unordered ones included, until the op has
been sent. This happens when the release lanes are held long enough to fill the merge and the slice, and when one
slice stalls on its own (the cases are listed in the specification, section Hazard rules). The receive pipeline
therefore cannot rely on the bypass to keep unordered traffic moving while ordered traffic waits.

Software sequences
------------------

Bring-up after core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold rst_n for at least its minimum length. arr_ready stays low, and headers are not accepted, until the peer table
   has been cleared.
2. Poll STATUS until bit 4 (peer table cleared) is set. This takes 2,048 core_clk cycles.
3. Program every ordered peer through PEER_INDEX and PEER_DATA, with its slice, local index and initial sequence. Peers
   left at zero are unordered.
4. Set CTRL.SLICES_ON and poll STATUS until bits 1:0 read 3 (on). Ordered headers go to the slices from then on.

Headers may arrive from step 2 on. Until step 4 completes, ordered headers pass through the bypass and are counted in
ORDERED_OFF.

Taking the slices out of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Stop ordered traffic at its source.
2. Poll STATUS bit 3 (all slices idle) and USED_SLOTS0 to USED_SLOTS3 until every slot count reads 0.
3. Clear CTRL.SLICES_ON. STATUS bit 5 is set while the slices stop, and ordered headers still arriving go to the bypass
   and are counted in ORDERED_OFF.
4. Poll STATUS until bits 1:0 read 0 (off). pwr_vddr_en is then low. LOST reads 0 when step 2 was completed.

Unordered traffic continues through the bypass throughout.

Returning to service after a rail cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rail cycle loses every expected sequence, and the slices restart from the initial sequences in the peer table.

1. Set CTRL.SLICES_ON and poll STATUS until bits 1:0 read 3.
2. Before ordered traffic resumes, rewrite the PEER_DATA entry of every ordered peer with the sequence that the peer
   will send next as its initial sequence. Each write also resets the peer's slice entry.
3. Resume ordered traffic.

MBIST
~~~~~

MBIST runs from the TAP and overwrites every table, so a core reset and a full bring-up must follow it.

1. For the slices to be tested, bring them into service first (STATUS bits 1:0 read 3). Slices out of service are
   reported as not run.
2. Load the instruction MBIST_RUN. The run starts on the request's rising edge, and from then on arrivals and PEER_DATA
   accesses are refused.
3. Load MBIST_STATUS, which ends the request without stopping the run, and repeat Capture-DR and Shift-DR until the
   done bit is set, or read the MBIST register over APB. The run time is to be measured.
4. Assert rst_n for at least its minimum length and repeat the bring-up. A request still loaded across the core reset
   starts no second run.
