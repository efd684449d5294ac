Slice clock tree
================

The slice's tree is built from BUFx12 (root BUFx16f) in LVT with wire RC for M5, and the timing is repaired
after the constraints are read again with the tree in place. Every memory clock pin (rclk, wclk) is driven by
the ICG in its wrapper, so the memories reach the tree only through those 16 gates.

The first tree treated the 16 gates as macro sinks and built them a separate H-tree of their own, clocked
ahead of the registers. The gates then saw their clock at 125 ps while the flops that compute the read and
write enables were clocked at about 250 ps, and the clock-gating checks on ENA became the worst paths of the
slice:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3870 sinks.
   -16.8   slack (VIOLATED)  g_bank[1].u_bank/u_sram/u_read_gate/u_icg  (clock gating check)

The same run showed that an ICGx1 cannot drive a memory clock pin. Its output carried 25.8 fF and a slew of
281 ps at the slow corner, far over the 60 ps that sign-off allows on a clock pin at typical.

The gates are now taken off the clock before the tree is built and hung afterwards on the register leaf nearest
to each of them, and each gate is swapped for an ICGx8DC of the same threshold. The tree is then a single
register tree, the enables keep the whole cycle, and the memory clock pins see 40 to 43 ps at the slow corner
and 18 to 20 ps at the fast one. The memory pins are clocked about 40 ps after the registers of their leaf,
which costs hold buffers at the memory inputs but leaves the read path (clock to rdata, then the bank loop)
with margin.

============================== ================ ================ ================= ==========
Run                            Setup after tree Setup after      Hold after        Hold
                               (ps)             repair (ps)      repair (ps)       buffers
============================== ================ ================ ================= ==========
gates on their own macro tree  -119.2           -16.8            +10.5             1,362
gates on the register leaves   -90.1            -3.2             +9.0              1,178
same, current placement        -100.2           +25.7            +10.3             1,135
============================== ================ ================ ================= ==========

The first two runs used an earlier placement, whose RTL predates the bank-loop change of 8efda24, and the third
the placement of c201154's RTL. All three are placement-based
estimates with both corners loaded.

Register latency spans about 100 to 230 ps at the slow corner, and the memory clock pins lie at up to 283 ps.
Whether the registers on port paths stay within sign-off's window around the mean is judged by the full
sign-off run, not here.
