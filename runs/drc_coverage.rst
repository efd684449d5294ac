Slice DRC window coverage
=========================

On ASAP7 the sign-off drc group does not run the flow's KLayout deck on the whole die. It cuts the final GDS into
windows of at most 10 um and checks 36 of them, or a fifth when there are more, and ``--seed`` draws another
sample. The routed slice that gave SIGNOFF PASS (``build/rob_slice/final.gds``, SHA-256 beginning
97ee3d0856536337, the same file in every run below) was checked again with other seeds from 22:34 to 00:53 UTC,
to find out how much of its area the deck has seen and whether any window holds a marker outside the stock rules.

Window grid
-----------

The slice die (85.968 by 136.08 um) gives a grid of 9 columns by 14 rows, so 126 windows of 9.552 by 9.72 um.
Records of the earlier, larger outline quote 135. A run leaves one clip per drawn window (``drc/windowN.gds``),
which holds every shape that touches the window grown by 0.6 um. The clips were read back with the KLayout Python
module: in each one at least 96.7% of the shapes touch one grid window grown by 0.6 um, and at most 54% touch
any other, so every clip names its window without doubt. Windows are given below by column and row from the
south-west corner, or by their lower-left corner in um.

The sign-off run, which takes no ``--seed``, draws the same 36 windows as ``--seed 0``.

Runs
----

Each further seed was run alone, with four threads, as

.. code-block:: text

   signoff run signoff/rob_slice.toml --only drc --seed N --out /var/cache/dziggetai-rob/drcseeds/slice_N -j 4

From seed 7 on, each run was held once its clips were written, and its draw was compared with the windows
already checked. A run whose draw added no window was stopped before its deck finished and counts for nothing.
This happened to seeds 0, 10, 13 and 14. The row of seed 0 below is the sign-off run's own deck.

==== ============= ========= ========= ===== ========= =================== ====================
Seed Time (UTC)    Deck (s)  Windows   New   Covered   Stock markers       Other markers
==== ============= ========= ========= ===== ========= =================== ====================
0    21:54--22:25  2,060     36        36    36        22,001 (14 rules)   0
1    22:34--22:47  773       36        21    57        22,519 (14 rules)   0
2    22:47--22:57  595       36        19    76        20,884 (15 rules)   0
3    22:57--23:07  608       36        9     85        21,039 (14 rules)   0
4    23:07--23:19  724       36        10    95        21,995 (14 rules)   0
5    23:19--23:28  501       36        7     102       22,335 (15 rules)   0
6    23:28--23:37  528       36        5     107       21,784 (14 rules)   0
7    23:37--23:46  540       36        3     110       20,527 (14 rules)   0
8    23:51--00:03  709       36        2     112       22,143 (14 rules)   0
9    00:03--00:15  740       36        2     114       21,527 (14 rules)   0
11   00:17--00:29  690       36        1     115       21,409 (14 rules)   0
12   00:29--00:39  636       36        3     118       20,369 (14 rules)   0
15   00:43--00:52  579       36        1     119       21,989 (14 rules)   0
24   20:15--20:29  819       36        1     120       21,979 (15 rules)   0
25   20:29--20:41  706       36        2     122       20,318 (15 rules)   0
17   20:41--20:56  865       36        1     123       21,919 (14 rules)   0
21   20:56--21:10  854       36        1     124       21,293 (14 rules)   0
==== ============= ========= ========= ===== ========= =================== ====================

Seeds 24, 25, 17 and 21 were run on 25 December, on three threads each at a low priority beside a release build.
They were chosen by drawing seeds 16 to 75 first without the deck: each of those runs was held once its clips were
written, its windows were read from the clips, and it was stopped. Nine of the sixty draws held a window that no
finished run had checked, and the four above cover all of them. Each of the four drew in its deck the same 36
windows as in its screening.

Every run passed. The lines of seed 1 stand for the others, which differ only in the time and the marker count:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 773 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
           note: 22519 markers lie in 14 rules that stock blocks break too, and are not judged

The draw is not uniform. Windows that are mostly register-file macro, which the deck sees only as LEF pins,
were drawn seldom, and the east column over the g_match macros least of all.

Markers
-------

No run found a marker in a rule outside the stock list (``drc_violations`` 0 in all of them), so there is no miss
to locate. The stock markers fall in 14 rules in every run: V4.M5.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2, M1.S.2,
LIG.S.4-5, M4.S.5, V1.S.4, LIG.LISD.S.7, M1.S.6, M5.S.5, V0.S.1, GATE.ACTIVE.S.4, M4.S.3 and M4.S.4. Seeds 2 and 5
add a fifteenth, GATE.S.1, which the tool also counts as stock. Both drew window (4, 3), and its 11 markers lie at
x 43.507 to 43.595 um, y 36.97 to 37.28 um, where the AO21x1 ``g_bank[1].u_bank/_1956_`` (placed at 43.200,
36.990) abuts a FILLER_ASAP7_75t_R. No other run drew that window.

The V1.S.2 fault of the second full pass sat at the clock pin of an ICGx8DC. The slice's 16 ICGx8DC cells lie in
eight windows, (2, 3), (3, 3), (6, 3), (7, 3), (2, 7), (3, 7), (6, 7) and (7, 7), and every one of them was
checked at least once with no V1.S.2 marker.

Not checked
-----------

Seventeen draws checked 124 of the 126 windows (98%). The windows that no run drew are these:

====== ====================== ===================================
Window Lower-left corner (um) Share under macros
====== ====================== ===================================
(8, 5) (76.416, 48.600)       88% (g_match[0])
(8, 6) (76.416, 58.320)       88% (g_match[0])
====== ====================== ===================================

None of the sixty screened draws (seeds 16 to 75) holds either of them. Their standard cells, wires and the macro
pins in them have not been through the deck.

On 27 December seeds 76 to 199 were drawn in the same way, one core each at a low priority beside the new top's
build, and read with the clips' windows. Seed 167 alone holds (8, 6), in a clip with 1,147 shapes of which 96.95%
touch that window (53.3% touch the next one, (8, 5)). Its deck ran in 970 s and passed with no marker outside the
stock rules (21,850 markers in 14 rules):

.. code-block:: text

   signoff run signoff/rob_slice.toml --only drc --seed 167 --out /var/cache/dziggetai-rob/s9/slice_deck_167 -j 3
   PASS  drc          3 of 3 items passed, 970 s

The slice has now been checked in 125 of its 126 windows by eighteen decks. (8, 5) is still undrawn, although every
seed from 0 to 199 has now been drawn, and its standard cells and wires have not been through the deck as a window of
their own.

Top
---

The top's die (419.904 by 218.16 um) gives 42 columns by 22 rows, so 924 windows of 9.998 by 9.916 um, and each
draw takes 185 of them. The routed top of ``signoff_top_4`` (``build/rob_top/final.gds``, the slices merged in)
was drawn once more with seed 2, alone on three threads:

.. code-block:: text

   signoff run signoff/rob_top.toml --only drc --seed 2 --out /var/cache/dziggetai-rob/topdrc/seed2 -j 3

==== ========= ========= ===== ========= ======================= ======
Seed Deck (s)  Windows   New   Covered   Stock markers           Other
==== ========= ========= ===== ========= ======================= ======
0    3,639     185       185   185       166,435                 0
2    6,279     185       67    252       164,991 (20 rules)      0
7    6,225     185       58    310       160,392 (20 rules)      0
4    6,455     185       45    355       164,156 (20 rules)      0
==== ========= ========= ===== ========= ======================= ======

Seed 0 is the sign-off run's own deck. Its time is on eight threads beside the other checks. The clips were named
by their window as for the slice, and in all but three clips of each run the best window holds at least 99.98% of
the shapes and the next at most 60%. The other three are sparse clips over the channels, whose straps reach into
the next window. The two draws share 118 windows, many more than independent draws would, and 103 of the 252
lie in rows 17 to 19, where the top's own logic is densest. Further seeds therefore add less and less. A third
seed was started and stopped after 20 minutes, so that its cores went to the release build, and counts for
nothing.

Seeds 7 and 4 were run on 25 December on the top of the release build (``release_1``), whose final DEF equals that of
``signoff_top_4``, side by side on three threads each at a low priority beside a second release build. They were
chosen from seeds 3 to 9, whose windows were first drawn without the deck as for the slice: each of the seven draws
held 46 to 58 windows that no finished run had checked, and seeds 7 and 4 together added the most. Each drew in its
deck the same windows as in its screening. In every clip of the two runs the best window holds at least 95.6% of the
shapes; in six sparse clips over the channels (columns 22 and 24) the next window holds 77 to 89%, because their
straps reach into it, and in each of those the best window holds all of them (at least 99.99%). Seeds 3, 5, 6, 8 and 9
would each add 36 to 39 further windows; their decks were not run, since each takes close to two hours on three
threads.

All four runs passed with ``drc_violations`` 0. The seven ICGx8DC gates of the top (the peer table's and the six of
the bypass buffer) lie in windows (2, 16), (19, 19), (21, 19) and (23, 19), which the first two draws checked. Each gate
was also clipped with 1 um around it and run through the flow's deck on its own, as runs/v1s2.rst describes for
the slice. No clip holds a V1.S.2 marker. The other markers inside the gates are stock rules (V0.S.1,
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, and V7.M8.AUX.2 under the peer table's M8 straps).

After these four runs, 569 of the top's 924 windows (62%) had never been drawn (section Top of release 1.1 gives the
count after the ECO's runs). 357 of them have their centre inside a slice, whose own layout the slice's draws checked
in 124 of its 126 windows. The other 212 lie in the channels, the strips north and south of the row and the west
region.

Top of release 1.1
------------------

The ECO adds 313 cells and routes 1,172 nets again on release 1.0's top, and its sign-off drew one sample of 185
windows (``signoff_eco_3``). The die, and so the grid of 924 windows, is unchanged. The draw is weighted by the
layout's content, so a seed may draw other windows on the ECO's GDS than on release 1.0's. Of the twelve seeds drawn
on both, each drew the same windows, or all but one. Seeds 1 and 10 to 29 were first drawn on release 1.0's top
without the deck, as above. The decks on the ECO's GDS were chosen in four rounds:

* 25, 16 and 20, which added most windows outside the slices, and 15;
* 33 and 32, which drew the most windows that hold the ECO's new routing among 30 to 37 drawn on the ECO's GDS,
  then 34 and 37;
* 22, 24, 19 and 21, which drew the last five windows of new routing on release 1.0's top and, drawn again on the
  ECO's GDS, drew them there too;
* 29, 28, 26 and 13, the four that added most windows outside the slices in release 1.0's screening.

Every seed whose deck ran drew in it the windows of its screening. The decks ran on the ECO's GDS on three threads
each at a low priority, all on 26 December, one to four side by side:

.. code-block:: text

   signoff run signoff/rob_top_eco.toml --only drc --seed N --out DIR -j 3

==== ============= ========= ===== ========= ======================= ======
Seed Time (UTC)    Deck (s)  New   Covered   Stock markers           Other
==== ============= ========= ===== ========= ======================= ======
25   08:08--09:21  4,375     42    397       163,765 (21 rules)      0
16   09:25--10:21  3,377     43    440       161,755 (20 rules)      0
20   10:24--11:27  3,722     38    478       164,325 (20 rules)      0
15   11:55--13:07  4,319     22    501       165,823 (20 rules)      0
33   15:12--16:15  3,794     28    529       164,637 (19 rules)      0
32   15:12--16:15  3,759     24    553       162,580 (19 rules)      0
34   16:30--17:45  4,500     24    577       164,398 (20 rules)      0
37   16:30--17:45  4,484     21    598       163,834 (20 rules)      0
22   20:18--21:22  3,829     18    616       161,057 (20 rules)      0
24   20:18--21:23  3,869     17    633       166,538 (21 rules)      0
19   21:25--22:27  3,695     17    650       163,870 (19 rules)      0
21   21:26--22:28  3,725     17    667       162,379 (20 rules)      0
29   22:37--23:53  4,532     13    680       162,727 (19 rules)      0
28   22:37--23:54  4,614     16    696       162,762 (20 rules)      0
26   22:37--23:51  4,438     14    710       161,358 (19 rules)      0
13   22:37--23:53  4,574     13    723       162,694 (20 rules)      0
==== ============= ========= ===== ========= ======================= ======

Seeds 25, 16 and 20 ran with a configuration that is signoff/rob_top.toml with its [files] pointed at the ECO's
build. The drc group reads only the layout, and the sign-off run's own sample is the same under both configurations.
That sample adds window (2, 10), which the Covered count of seed 15 includes. In every clip of the sixteen runs the
best window holds at least 95.4% of the shapes.

All sixteen runs passed with ``drc_violations`` 0. The stock rules are those of the earlier top runs. GATE.S.1
appears at the top for the first time, with 11 markers in seeds 25, 16 and 15 and 22 in seed 24, in u_slice0 (seeds
25 and 24), u_slice2 (seed 24) and u_slice3 (seeds 16 and 15), each time at the slice's own spot, where the AO21x1
``g_bank[1].u_bank/_1956_`` abuts a filler (see Markers above).

The top has now been drawn in 723 of its 924 windows, 392 of the 448 outside the slices. 56 windows outside the
slices and 145 over them have never been drawn. The slices' own layout, which fills those 145, was checked in 124 of
its 126 windows by the slice's draws.

ECO cells and routing
~~~~~~~~~~~~~~~~~~~~~

The windows that the ECO changed were found by comparing the final DEF of release 1.0's top with the ECO's: 323 new or
changed instances (moved filler left out) and 50,112 routing statements that the frozen nets did not have. They lie in
149 windows, 144 of them outside the slices. Every one of them has been drawn on the ECO's GDS. The 31 that hold an
ECO cell had all been drawn after the first two rounds. Of the eight that hold only new routing and that those rounds
left out, seed 34 drew (12, 10) and (28, 19), seed 37 (30, 19), seed 22 (12, 6) and (12, 8), seed 24 (31, 16), seed 19
(12, 7) and seed 21 (12, 15). Five of the eight lie in column 12, the channel between u_slice0 and u_slice1.
