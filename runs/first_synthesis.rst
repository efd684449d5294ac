First synthesis and the engine count
====================================

Both levels were synthesized by ORFS (Yosys with slang, ``SYNTH_HIERARCHICAL = 1``, an empty adder map, RVT,
LVT and SLVT libraries, ``DFFHQx4`` barred) as soon as their RTL was in the repository. The slice was also
synthesized with ``ENGINES = 1`` to size the engine lever. The top reads the slice as a black box.

.. code-block:: text

   rob_slice  Chip area for top module '\rob_slice': 5955.188400   (ENGINES = 2, 28,239 cells, 9 macros)
   rob_slice  Chip area for top module '\rob_slice': 5553.723020   (ENGINES = 1, 27,375 cells, 8 macros)
   rob_top    Chip area for top module '\rob_top': 8079.678340     (35,418 cells, 4 macros, 4 slices)
   rob_merge$rob_top.u_merge 14214    rob_distributor$rob_top.u_distributor 11467    rob_regs$rob_top.u_regs 4466

The projected placed count adds about 4.5 hold buffers to every timed macro input (80 for each 128x64, 184 at
the top) and 10% for the tree and repair.

======= =========== ======== ======== =========
engines per slice   4 slices top      total
======= =========== ======== ======== =========
1       33,281      133,122  39,871   172,993
2       34,627      138,508  39,871   178,379
3       35,970      143,900  39,871   183,800
======= =========== ======== ======== =========

One engine comes nearest to 110,000 placed cells, but every choice is 57 to 67% over, and an engine is only 864
cells of a slice. The top is 2.5 times its estimate of 14,000 cells, mostly in the merge queues and the
distributor queues, which are flops and multiplexers. The flow builds the RTL default (two engines) until the
engine count is changed in the RTL.

SLVT was 32.8% of the slice's synthesized cells and 17.7% of the top's. Placement brings the slice under the
limit of 28% (24 to 26% in the placed runs), because the timing-driven placer removes and resizes much of what
ABC chose. The three-engine row is an estimate from the cell difference of one engine, not a run.

The RTL has since been set to one engine, and the top's own logic was reduced. With the netlists that the
current placements use, the slice has 29,243 synthesized cells and the top 25,406, which projects to
4 x 35,335 + 28,857 = 170,199 placed cells. The placed databases hold 28,202 cells per slice and 25,447 at the
top before the clock tree and hold repair, 138,255 in all.
