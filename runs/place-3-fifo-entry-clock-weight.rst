Lane FIFOs held whole under timing-driven placement
===================================================

The flow of the grid and the derated clock schedule (runs ``grid-1`` to
``grid-6``) was run on the RTL with the five port repairs and the FIFO head
tag register. Run ``closure-0`` is that flow unchanged, at eight threads. Its
routed repair met setup by 0.012 ns, but global routing left 2,885 tracks of
overflow and the clock report failed. Its latest clk_core sink (a bank 2 read
register) came to 3.265 ns with the late derate and 3.109 ns without, the
skew to 0.752 ns, and the clk_cfg mean lay 0.128 ns before the clk_core mean
at the fast corner (0.1 ns allowed). Run ``closure-1`` placed without
timing weights. The overflow fell to 5 tracks, but setup ended at -0.394 ns
after the routed repair and the latest sink at 3.247 ns derated.

Cause
-----

In ``closure-0`` every lane FIFO lay in about eight pieces across the
southern half, where each FIFO of ``grid-6`` (the RTL before the repairs)
was one block. The pieces are
the bytes of the read multiplexer. Every FIFO's byte b sat near the
``cor_data`` registers of byte b, for example byte 3 of all five FIFOs at x =
70 to 650 um beside ``cor_data[31:24]`` at x = 609 um and byte 6 at x = 2,650
to 3,060 um beside ``cor_data[55:48]`` at x = 2,819 um.

With the head tag held in a register, the head checks no longer start at the
read multiplexer, and the data paths through it come close to the worst
slack. On ``closure-0``'s placement four of six sampled ``read_select`` copies
(lanes 0 and 2, bytes 0, 3 and 6) reach ``cor_data`` with 0.10 to 0.41 ns of
slack, against a worst slack of -0.372 ns, so they are among the endpoints
whose nets the timing-driven placer weights. Each
byte of the multiplexer has its own ``read_select`` copy and its own write
data bits, so a byte is tied to the rest of its FIFO only by the entries'
gated clocks, which carry no timing weight. The weighted nets pulled each byte
to its ``cor_data`` bits, and the FIFO came apart.

Fix
---

Placement gives the gated clock net of every FIFO entry a weight of 5, the cap
of the timing weights, before its first global placement (320 nets). An entry
then stays in one place across its bytes, and with it the whole FIFO. Run
``closure-2`` is ``make final THREADS=6 -o synth`` from the floorplan at
ccc0590.

.. code-block:: text

   place: 320 fifo entry clock nets weighted 5
   clock gates: 341 gates, 2297 copies for register groups within 300 um
   clock gates: 5 gates above gates, 24 copies for gate groups within 600 um
   global route: usage 40.86%, overflow 191 over the adjusted capacity (worst edge 2 horizontal, 4 vertical)
   extracted slow max worst slack 0.079 ns, total negative slack 0.000 ns
   extracted fast min worst slack 0.082 ns, total negative slack 0.000 ns
   insertion    PASS  slow clk_core latest sink 2.991 ns with the late derate (3.0 allowed)
   skew         PASS  slow clk_core over all sinks 0.567 ns between late arrivals (0.6 allowed); earliest early arrival 2.193 ns
   match        PASS  slow clk_cfg mean less clk_core mean -0.037 ns (0.1 allowed)
   match        PASS  fast clk_cfg mean less clk_core mean -0.089 ns (0.1 allowed)
   CLOCKS PASS

Each FIFO is one block again: lane 1 in the south-west, lane 0 east of it,
lanes 3 and 4 in the south-east and lane 2 above them in the east channel.
The tree stage needs 2,321 gate copies against 3,111 to 3,217 in
``closure-0`` and ``closure-1`` (2,874 in ``grid-6``), and puts the
registers 0.24 ns earlier on average than in ``closure-0``. The FIFOs of
``closure-1`` were whole as well, yet its tree stage put the registers at a
mean of 2.692 ns, so the FIFO pieces alone do not account for the later tree.
Which register groups took the extra copies in ``closure-1`` was not traced.

The congestion map of ``closure-0`` had its worst bins at x = 2,400 to
2,600 um, y = 1,400 to 1,600 um (792 tracks horizontal) and along the west
edge at y = 800 to 1,000 um (659 vertical). In ``closure-2``
the worst bin holds 84 tracks, at the east edge.

Result
------

The ``closure-0`` and ``closure-1`` figures are at eight threads and
``closure-2``'s at six. ``grid-0`` showed that the thread count does not
change the layout.

==========================================  ===============  ===============  ===============
Figure                                      ``closure-0``    ``closure-1``    ``closure-2``
==========================================  ===============  ===============  ===============
placement timing weights                    yes              no               yes
FIFO entry clock weight                     1                1                5
placement worst slack                       -0.372 ns        -0.666 ns        +0.036 ns
tree stage registers, slow                  2.574 to 3.448   2.514 to 2.979   2.360 to 2.879
tree stage register mean / skew             2.717 / 0.874    2.692 / 0.464    2.480 / 0.519
global route overflow (tracks)              2,885            5                191
global route usage                          41.25%           40.41%           40.86%
setup, routed repair (slow)                 +0.012 ns        -0.394 ns        +0.079 ns
hold, routed repair (fast)                  +0.063 ns        +0.079 ns        +0.082 ns
router violations                           0                0                0
latest sink, slow, derated / nominal        3.265 / 3.109    3.247 / 3.093    2.991 / 2.849
skew, slow, derated                         0.752 ns         0.803 ns         0.567 ns
clk_cfg match, slow / fast                  \- / -0.128      \- / -0.118      -0.037 / -0.089
clock report                                FAIL             FAIL             PASS
==========================================  ===============  ===============  ===============

The floorplan check at placement and at the tree stage, the route check and
the rule report pass on ``closure-2``. The utilization report counts 144,363
standard cells (3.187 mm2), 70.0% of the core without padding.

Not met and not checked
-----------------------

The latest sink keeps 0.009 ns under 3.0 ns, short of the 2.95 ns aimed at,
which leaves room for sign-off's extraction. Sign-off's extraction has read
paths up to 0.053 ns worse than the flow's. 52 sinks lie over 2.81 ns
without the derate (2.95 ns with it). 49 of them are lane 4's S5 and S6
registers and three are spare flops on the same leaves. They sit at x =
2,630 to 3,100 um, y = 1,530 to 1,810 um, beside and above bank 2's upper
SRAM, on leaves of the gate copies 102, 103 and 107, at 2.81 to 2.85 ns.
The skew is 0.003 ns under 0.57 ns and the fast clk_cfg match 0.011 ns under
0.1 ns. The ``cor_data`` registers lie at y = 200 to 800 um, not beside their
pins at the south edge. Sign-off, the IR drop, DRC and LVS were not run.
