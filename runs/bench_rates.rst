Bench rates of one peer in blocks and of a slice without credits
================================================================

Two runs of the top-level testbench measure rates that the workload run does not show. ``+test=blocks`` sends one
ordered peer in blocks of 32 with each block's in-order header last, the pattern that stayed below full rate on the
slice alone (specification, section Throughput). ``+test=held_slice`` stops one slice from returning input credits
while the other slices and the bypass offer a header in every cycle. Both ran in the bench check of this sign-off run
at commit 69eaf0b, with the lanes ready throughout the measurements:

.. code-block:: text

   signoff run signoff/rob_top.toml --only bench,coverage,mutants --out /var/cache/dziggetai-rob/tests10/top -j 4

Each run passes on function, and its rates are printed as figure lines, which the report lists as
bench_block_rate_pct, bench_held_slice_stall_cycles, bench_held_slice_other_rate_pct and
bench_held_slice_bypass_rate_pct. Neither run judges a rate against a target.

One peer in blocks of 32
------------------------

Peer 1200, in slice 2, receives 20 blocks. Each block's 31 early headers go into the peer's chain, and its in-order
header then releases itself and hands the chain to the release engine.

.. code-block:: text

   INFO blocks: 640 headers accepted in 694 cycles with arr_valid high
   FIGURE block_rate_pct 92.22

The slice alone takes 693 cycles for the same headers (scripts/slice_rates.py), one fewer than the unit. The cause is
the one given for the slice. Each block's in-order header finds its peer still owned by the previous block's drain,
so it waits for that drain's write-back (hazard rule 3), and the headers behind it fill the input queue until the
slice returns no credit. Two or more peers per slice hide the wait (specification, section Throughput).

A slice without credits
-----------------------

Slice 0 holds a chain of 200 headers for peer 1240. Its in-order header starts the drain and is followed by 12 resends
of chained headers. The first resend is cancelled and held until the drain writes back, the younger ones wait behind
it, so the input queue fills, slice 0 returns no credit, and its next op waits in a hold place of the distributor.
600 headers follow, for slices 1 to 3 and the bypass in turn. The same 400-header mix was sent first with no slice
stalled.

.. code-block:: text

   INFO held slice: with no slice stalled, 400 headers accepted in 400 cycles
   INFO held slice: slice 0 drained from cycle 4156 to 4356; other slices took 0 headers and the bypass 0
   FIGURE held_slice_stall_cycles 201
   FIGURE held_slice_other_rate_pct 0.00
   FIGURE held_slice_bypass_rate_pct 0.00

====================================== ======== ====================== ====================
Traffic                                Cycles   Other slices accepted  Bypass accepted
====================================== ======== ====================== ====================
no slice stalled                       400      300                    100
slice 0 draining, its resends held     201      0                      0
====================================== ======== ====================== ====================

The rates are headers per 100 cycles of the drain, from the release of the in-order header to the release of the
last chained one. The longest stretch with arr_valid high and arr_ready low was 201 cycles, the length of the drain.
This is the behaviour of the two shared hold places (specification, section Distributor). The first held op stops
arrivals for the whole unit, bypass included, until it has been sent. The run fails if arrivals stop for fewer
than 100 cycles, so the stall itself is checked.

Results
-------

========================================== =================== =========================== ============
Item                                       Target              Measured                    Result
========================================== =================== =========================== ============
Arrival rate, one peer in blocks of 32     one header a cycle  92.22% (640 in 694 cycles)  missed
Other slices and bypass, one slice stalled none                0 headers in 201 cycles     as specified
========================================== =================== =========================== ============

The specification shares two hold places among the slices in place of a queue for each (section Distributor), so the
second row has no target.

The miss is not in signoff/pending, because no check judges this figure. Not run: either rate on the netlists
(gatesim), with ENGINES above 1, with the lanes held during the stall, or for a drain longer than 200 headers.
