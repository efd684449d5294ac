Second full pass
================

Both levels were rebuilt from the current RTL, the slice was signed off in full twice, and the top was run
through the sign-off command for the first time, first as a trial on the routed top of the previous pass.

Slice
-----

The slice was first rebuilt from 90cc382's RTL (``route_slice_4``) and run through the whole sign-off
(``signoff_slice_3``). Every layout and timing check passed: setup +25.3 ps, hold +8.7 ps, no slew or load miss,
IR and DRC clean. Four checks failed.

============ ====================================================================================================
Check        Figure and cause
============ ====================================================================================================
rtl          131 of 3,919 registers and 32 of 1,168 memory inputs differ from the RTL. The previous pass put this
             down to a stale netlist, which was wrong: the netlist was synthesized from the same RTL. Synthesis had
             folded the input queue's unpacked arrays into memories and back into registers four places wide, so
             ``u_in.place_init[1]`` held places 4 to 7 and the comparison matched it to RTL place 1.
bench        ``test=resets`` failed on a testbench check committed while the run was under way (release valids must
gatesim      fall with rst_n itself); the run that settled it passes on the RTL.
coverage     followed from the same testbench state
============ ====================================================================================================

The input queue's places, the allocator's slot pairs, and at the top the distributor's hold places and credits
and the merge's queues and lane registers became packed arrays (7175a00), so that synthesis keeps one register
per RTL word. The slice was rebuilt from that RTL (``route_slice_5``) and signed off again
(``signoff_slice_4``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 873 s
           note: not a full proof: 27 of 12907 compare points rest on 20000 random cycles
   FAIL  drc          3 of 4 items passed, 653 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm
           M2 end-cap : 23nm' at (19.98, 37.97) in rob_slice; stock blocks have none
           note: the deck ran on 36 of the die's 135 windows; --seed draws others
   SIGNOFF FAIL rob_slice (not signed off): 26 passed; failed: drc

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +6.2          +3.2          28,219, 3,760.6 um2
clock tree, repaired         +18.4         +9.6          30,058
global route                 +4.5          +16.0         30,779, no overflow
routed, extracted            +20.5         +10.1         30,779, 4,021.3 um2, no router violation
sign-off                     +20.5         +10.1         IR, slew, skew, LVS and every mode clean
============================ ============= ============= ==========================================

The one DRC marker lies between the router's access via on the CLK pin of a memory clock gate (ICGx8DC) and a V1
inside the cell's own layout, 18 nm apart corner to corner. The technology LEF has no rule for it, so the router
cannot see it. Routing the clock net again in a scratch session put the access via in the same place. Every ICG
of the kit has V1 shapes inside it, so moving the gate by a site and routing it again is the likely fix; it was
not done in this pass. The deck checked 36 of 135 windows, so others may hold more of the same.

Top
---

The routed top of the previous pass was run through the sign-off command without bench, power, IR and DRC
(``signoff_top_trial_1``). Structure, crossings, placement, grid, LVS, antenna, routing, corners, parasitics,
SDC, constrained and exceptions passed. Three classes of miss came out:

* Port skew: the core_clk port registers reached 73 ps from their mean against 55.5 ps (5% of the period),
  244 of 408 over. The lane registers in the north strip were clocked about 90 ps before the arrival
  registers in the south strip, and the scan chains ended on flops anywhere in the die.
* Output setup -77.6 ps from slice 3's scan output to ``scan_out[13]``, 400 um across the die with no register.
* Slew: test_mode at the clock gates (up to 1.19 ns), and 12 leaf clock buffers fed at 340 to 350 ps.

The fixes, in the order they landed:

=========================================================== ================================================
Change                                                      Aimed at
=========================================================== ================================================
test_mode left free in the flow like scan_en (7fe2ef3)      buffer tree on test_mode
each slice chain starts and ends on a top flop beside its    scan ports registered next to their pins, as
pins, top chains start and end beside theirs (cdcfbee and    every top port is; the 400 um runs timed flop
the two later stitch commits)                                to flop
port_clock stage after the tree: clock drivers upsized      port skew and leaf clock slew
where leaves see over 260 ps, late port registers moved to
a nearby leaf clocked near the mean, early ones' leaves
delayed (cdcfbee, 2e2b322)
no hold check from scan_en and test_mode at the top         20-buffer hold chains on scan_en that missed
                                                            the 1 ns bound into apb_clk registers
=========================================================== ================================================

Buffering the top's clock trunks every 80 um was tried (``cts_top_2``) and dropped: it left the west region's
registers 130 ps after the arrival registers, with no leaf near them clocked near the mean.

The top was then rebuilt with these changes (``place_top_7``, ``route_top_3``) and run through the whole
sign-off for the first time (``signoff_top_1``, ``signoff run signoff/rob_top.toml --record``):

.. code-block:: text

   SIGNOFF FAIL rob_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, drc, slack, clocks,
   electrical, levels
   fail setup/func/SS: -0.010777 ns, arr_hdr[63] to u_arrival/skid_hdr[63]$_DFF_P_/D; 5 of 9702 endpoints
   fail port_skew/func/SS/core_clk: 0.095231 ns (at most 0.05555), u_regs/counter[17][20]$_SDFF_PN0_/CLK;
        34 of 441 port registers over
   fail slew/func/TT: 85.965 ps (at most 60), u_arrival/skid_valid$_SDFF_PP0_/CLK; 6 of 4527 pins over
   fail slew/func/SS: 27 pins over; worst clkbuf_leaf_70_core_clk_regs/A 0.3794 ns (at most 0.32)
   fail rule/V1.S.2: 2 at (58.86, 72.53) and (253.26, 72.53) in rob_top

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +11.9         +3.3          24,671, 3,497.5 um2
clock tree, repaired         +33.7         +10.8         28,619
port_clock, repaired         +14.6         +9.9          29,007; port registers 644 to 697 ps
global route                 +7.3          +13.9         31,792, no overflow
routed, extracted            +31.5         -18.5         27 slew or load misses
ECO (402 cells), routed      +30.4         +9.9          0 router markers
sign-off, func SS            -10.8         +9.9          IR, LVS, crossings, power and goals pass
============================ ============= ============= ==========================================

Port skew came down from 244 to 34 registers over the limit. The 34 are the west region's chain ends and
synchronizers, which the port_clock stage found no leaf near to move to, and the six registers that it did move
now see 86 ps of clock slew at typical on long leaf wires. Both point at the tree itself: the west region is
clocked late, and the next pass should give it a branch of its own rather than move sinks afterwards.

The top's gate-level runs fail at the first core_clk edge from every random start, in the slices' RTL
assertion on the output queue count. The assertion is gated by the slice's reset, which comes from a top
netlist flop that starts random and is reset only a few edges later, so the slice RTL is checked while its
state is still random. The design is not at fault here (arrivals and releases are held off during rst_n), but
the assertions need a guard; none was added in this pass.

The project's own checks on the final netlists (``make checks``, each script alone):

============= ======= ==================================================================================
Check         Result  Figure
============= ======= ==================================================================================
vt_share      PASS    SLVT: slice 23.9%, top 11.7%, unit 21.4% (limit 28%)
xcheck        PASS    no control output unknown after reset
isolation_sim PASS    no unknown at a top output with the rail off, bypass traffic continues
scan_shift    FAIL    the slice's four chains pass; top chain 16 reaches four flops at once after 1,044
                      flops, a fault of the new chain-end stitching not yet found
flat_timing   FAIL    516 nets into the slices carry no parasitics in the flat session; as read, hold
                      -151.5 ps at the fast corner and setup -11.7 ps at the slow one
clock_tree    FAIL    the same 516 nets, flat; each level alone reads insertion 194 to 270 ps (slice, SS)
macro_power   not run against the top's report in this pass
============= ======= ==================================================================================

Not done in this pass: another top build for the tree, the chain stitching and the assertions; flat timing with
parasitics on the boundary nets; RTL freeze.
