Routing: overflow at global route
=================================

Flow-9 routed clean in detailed routing, but its global route ended over the
adjusted capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          634830        371799           58.57%             0 /  6 / 763
   Metal3         1088136        576182           52.95%             6 /  0 / 4332
   Metal4          846971        258519           30.52%             0 /  2 / 163
   Metal5         1237424        370390           29.93%             2 /  0 / 726
   Total          3807361       1576890           41.42%             8 /  8 / 5984

The 5,984 tracks lie on 3,244 gcell edges, and every one of them still has
free tracks, so detailed routing could clear them. The router names the area
from (1267.2, 1800.0) to (1296.0, 1828.8) um, under the west end of the
centre list SRAM, as the tightest, at 144% of what detailed routing can fill.
Before that result it had given up routing the upper layers on their tracks
and had dropped the non-default rules of 14 clock nets. The router's own
messages are kept with the tool notes (Tools, Log excerpts).

The trials below ran global routing alone, with the steps of
``flow/route.tcl`` up to the timing estimate after the global route, at 3
threads. Run ``t00`` repeats that route on flow-9's tree database and gives
the same table and slacks. The placement trials start from flow-9's floorplan
database. Placement at 3 threads with flow-9's own scripts wrote the same
DEF as flow-9, so the placement trials differ from flow-9 only by their change.
Note that the congestion report left in flow-9's build folder is the one of
the incremental route after the repair (6,778 tracks), not the one of the
table above.

Diagnosis
---------

The congestion report gives each gcell edge over capacity, its direction and
the nets that use it, but no layer. Binned over the die, 85% of the overflow
is horizontal, and 78% lies inside the SRAM channels, most of it within about
130 um of their ends, at the channel mouths. The west ends of the centre column's list and
upper sandwich channels alone hold 1,724 tracks.

.. image:: route-2-before.png
   :alt: overflow of flow-9's global route over the SRAM outlines

The picture is drawn by ``scripts/congestion_map.py`` from run ``t00`` (the
same route as flow-9) over the macros of flow-9's tree DEF. Colours run from
yellow (1 track over) to dark red (8 or more).

.. list-table::
   :header-rows: 1

   * - Area
     - Overflow, flow-9
     - Overflow, ``p3``
   * - centre column, list channel
     - 1,720
     - 330
   * - centre column, sandwich channels
     - 1,562
     - 132
   * - east column, list and sandwich channels
     - 1,003
     - 983
   * - east column, strip east of bank 2
     - 374
     - 539
   * - west column, list channel
     - 357
     - 158
   * - vertical channels
     - 379
     - 447
   * - other areas (north strip, die edge, column sides, lane band)
     - 589
     - 871
   * - total
     - 5,984
     - 3,460

A channel's routes can leave it only at its ends, on Metal3 and Metal5, since
the SRAMs block Metal1 to Metal4 and Metal5 runs east-west. At the mouth the
horizontal edges carry 30 or 31 wires against a capacity of 22 or 23 (the
real track count is about 31), so a layer adjustment cannot absorb the
excess. Of the nets on the overflowed edges of the centre column, 1,196 in
the list channel and 1,724 in the upper sandwich channel, 5% or fewer are
clock nets and under 9% touch an SRAM. About 60% are shorter than 100 um:
the nets of cells placed in and around the mouths. Most of the rest are
buffered nets that run east-west through the list channels from one column
to the next. Those cells are not the channel's own logic. Lane 3 has 61% of
its registers in the west vertical channel north of the lane band, 11% in
the north strip and 14% in the list channels. Lane 0 and the gather stage
stand in the west vertical channel and the west and centre sandwich channels,
and 39% of lane 4's registers stand in the lower centre sandwich channel. The
output sequencer takes about two thirds of the lane band's cell area, so the
lanes were pushed north into the macro columns.

The east column differs. There 25 to 31% of the wires on the overflowed
edges are clock nets. Flow-9 placed 1,110 of the output sequencer's 23,040
FIFO entry registers among the SRAMs of the east column, in bank 2's channel,
the east list channel, the north strip and the strip east of bank 2. The
other registers behind the same clock gates stand in the lane band and the
east vertical channel, so the gated trees run round the SRAMs through the
mouths.

The clock trunk and the non-default rules are not the cause. Dropping all
172 non-default rules (``t02``) or releasing the 2,504 trunk nets from Metal4
and Metal5 (``t03``) raised the overflow in single runs. The power straps and
the reserved tracks were not changed, since the floorplan stage sets them.

Fix
---

Global placement is routability-driven and is given the router's layers and
layer adjustments (``flow/place.tcl``). Cells then swell where the global
routes fill more than 80% of the adjusted capacity, with an inflation
coefficient of 4 (``place_routability_target`` and
``place_inflation_coefficient`` in ``flow/settings.tcl``). Part of the lanes
and the gather logic leave the centre column's channels: the gather stage's
share in the upper centre sandwich channel falls from 32% to 15%, lane 4's in
the lower one from 39% to 26%, and lane 2 leaves both. The centre column's
channels drop from 3,282 to 462 tracks of overflow, and timing improves at
every stage up to the global route. The two global placements take 109 s
instead of 74 s at 3 threads.

.. image:: route-2-after.png
   :alt: overflow of trial p3's global route over the SRAM outlines

The picture is drawn the same way from run ``p3``.

Trials
------

Overflow is the total of the final congestion table, in tracks over the
adjusted capacity. Setup and hold are the route stage's worst slacks on the
global routes, before its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup (ns)
     - Hold (ns)
   * - ``t00``
     - none (flow-9's tree database)
     - 5,984
     - -3.907
     - -0.419
   * - ``t01``
     - Metal3 adjustment 0.2 instead of 0.3
     - 3,719
     - -2.984
     - -0.288
   * - ``t02``
     - non-default rules of 172 clock nets dropped
     - 9,880
     - -4.196
     - -0.323
   * - ``t03``
     - trunk nets routed on Metal2 to Metal5
     - 10,282
     - -4.689
     - -0.902
   * - ``p1``
     - 16 channel mouths (120 um in, 40 um out) held to 40% cell density
     - 7,531
     - -3.325
     - -0.149
   * - ``p2``
     - routability-driven placement, target 1.0, coefficient 2
     - 5,083
     - -1.060
     - -0.056
   * - ``p3``
     - routability-driven placement, target 0.8, coefficient 4 (kept)
     - 3,460
     - -0.494
     - -0.094
   * - ``p4``
     - as ``p3`` with target 0.7
     - 5,652
     - -2.170
     - -0.432
   * - ``c1``
     - ``p3`` with tree clusters of 200 um instead of 400 um
     - 3,442
     - -1.252
     - -0.128
   * - ``p5``
     - ``p3`` with the output sequencer in a region outside the macro columns
     - placement stopped (GPL-0301)
     -
     -
   * - ``p6``
     - ``p3`` with the east column held to 30% cell density
     - 6,149
     - -2.533
     - -0.091
   * - ``p7``
     - ``p3`` with the east column held to 45% cell density
     - 8,684
     - -2.519
     - -0.313
   * - ``r1``
     - ``p3``'s tree database, Metal3 adjustment 0.2
     - 1,287
     - -1.991
     - -0.101
   * - ``r2``
     - ``p3``'s tree database, Metal2 0.45 and Metal3 0.2
     - 1,030
     - -0.812
     - -0.238
   * - ``r3``
     - ``p3``'s tree database, Metal3 0.15
     - 991
     - -1.109
     - -0.104

Placement and tree of ``p3`` against flow-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-9
     - ``p3``
   * - placement setup, hold (ns)
     - -0.445, -0.139
     - -0.324, -0.035
   * - cells after placement
     - 128,967
     - 132,054
   * - tree setup, hold (ns)
     - -0.276, +0.100
     - -0.210, +0.100
   * - ``clk_core`` register skew and latest arrival at the tree, slow
     - 0.234 ns, 2.262 ns
     - 0.609 ns, 2.874 ns
   * - global route overflow
     - 5,984
     - 3,460
   * - global route setup, hold (ns)
     - -3.907, -0.419
     - -0.494, -0.094
   * - after the route stage's repair, setup, hold (ns)
     - -0.611, -0.063
     - -0.366, +0.080

The mouth limits of ``p1`` made the mouths worse: the limited areas
themselves turned red, because the wires that cross a mouth stay and only the
cells move deeper into the channel. The column limits of ``p6`` and ``p7``
cleared the east column's channels but pushed bank 2's own logic out, and the
strips beside bank 2 and the vertical channel below it then overflowed
vertically. Lower layer adjustments on ``p3`` (``r1`` to ``r3``) stop near
1,000 tracks, all in the east column, which shows that its excess is real
demand. A region for the output sequencer acts as a fence in placement and
leaves the rest of the design 125% of the free area.

Open points
-----------

The target is not reached: global routing still ends with 3,460 tracks over
the adjusted capacity, 1,522 of them in the east column and beside bank 2.
Its cause, the output sequencer's FIFO entries in the east column's channels,
needs a placement that keeps them out without fencing the rest of the design,
or that keeps each clock gate's entries together.

The tree of ``p3`` is less even than flow-9's (0.609 ns of register skew at
the slow corner after the tree, against 0.234 ns), and the clock report on a
routed ``p3`` was not run. With 200 um clusters (``c1``) the skew was
0.341 ns, so the tree settings may need another look with this placement.
The route stage's repair on ``p3`` (run ``p3r``) ends at -0.366 ns of setup
and +0.080 ns of hold. Its incremental route left 246 tracks of overflow
above what the first route held, with 14 gcell edges carrying more wires than
free tracks near (2404.8, 1800.0) um, the west end of the east list channel.
The congestion report of that incremental route was not written, so its
total is not known. Detailed routing, extraction, the repair on the routed database
and sign-off were not run on ``p3``.

In the flow
-----------

The routability-driven placement went into the flow with the clock gate
copies and the read pointer copies (``flow-12``, then ``release-1.0``).
There global routing ends with 4,743 tracks of overflow, against 7,700 with
the same clock structure and the earlier placement (``flow-11``) and 5,984 on
``flow-9``. The gate copies add trunk nets on Metal4 and Metal5 (6,494 against
2,504), which is where most of the difference to ``p3`` lies. The detailed
router clears the overflow in every run, with 0 violations, and the target
of zero overflow before detailed routing stays open in ``signoff/pending``.
