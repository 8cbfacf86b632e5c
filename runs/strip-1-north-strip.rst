North strip, bounded capture delays and the window's tails
==========================================================

The release-1.2 candidate failed sign-off on the port register skew
(0.692 ns), because the routed repair had clocked lane 1's S5 derivative
registers up to 3.194 ns to close their setup, and every trial of that tree
stage had missed setup on the same paths by about 0.5 ns
(``sched-1-clock-schedule.rst``). This record reads the cause of those
paths, and the trials that followed, each in its own build folder.

Causes read
-----------

The worst S5 paths of each lane were read on the routing stage's databases
with their own extraction (slow corner, ``constraints/func.sdc``):

============  ===============  =========================
Lane          ``release-1.1``  ``release-1.2-candidate``
============  ===============  =========================
0             -0.346 ns        -0.279 ns
1             -0.577 ns        -1.149 ns
2             +0.088 ns        -0.027 ns
3             +0.194 ns        +0.134 ns
============  ===============  =========================

On both, lane 1's worst path runs from a gather operand register into the
S5 multiply, and one weak cell on it drives a long net: an ``inv_1`` with
0.223 pF and 1.016 ns on ``release-1.1``, an ``a21o_1`` with 0.298 pF and
1.423 ns on the candidate. The far load sits at y = 1948.6 um, in the 50 um
strip above list SRAM 2 (x 2401 to 3186 um, top at 1941 um), while the rest
of the cone lies below the SRAM at about y = 1805 um. The SRAM blocks
Metal1 to Metal4 and reaches the core's east edge, so the net runs round its
west end. The placement that both runs share put 2,639 cells into the strips
above the three list SRAMs (1,529, 591 and 519), 82 of them named lane
registers, among them lane 0's and lane 1's S5 registers.

The floorplan now closes those strips to cells (commit a73044d); the strips
above the two vertical channels stay open for the port logic under the north
pins. The routed repair's delay buffers on failing captures now come after
its logic repair, bounded by 2.9 ns and, on port paths, by the mean plus
0.4 ns (commit df670b7).

Trials
------

``close-2``
   The bounded delay buffers alone, by the routed repair at 6 threads on
   the candidate's routed database: setup -0.533, -0.216, -0.203 and
   -0.198 ns after its four rounds (-1.087 ns in total), with 50 delay
   buffers in the first round and 60 registers held by the bounds. The
   bound alone leaves the candidate's placement short, so the strips are
   the cause to mend.

``strip-1``
   The whole flow from an empty folder at commit df670b7, 8 threads
   (synthesis taken as built, keyed by content). At placement the worst
   slack was -0.290 ns (-0.439 on the candidate) with 132,226 cells
   (129,362). Global route overflow came to 2,224 tracks (6,318 on the
   candidate, 4,743 on ``release-1.1``), and the routing stage's extracted
   setup to -0.464 ns, -3.243 ns in total (-1.304 and -74.093 ns). The
   routed repair put one delay buffer on a failing capture and ended at
   setup +0.042 ns and hold +0.065 ns. The clock report read registers from
   1.910 to 2.821 ns at slow, 98% of them within 2.382 to 2.647 ns, skew over
   all sinks 0.911 ns at slow and 0.401 ns at fast, insertion 2.821 ns, every
   SRAM lead passing and the ``clk_cfg`` match at -0.007 / -0.045 ns. The
   tails were few: 43 list entry registers from 2.75 to 2.82 ns, clocked
   through read delay buffers that the tree stage set and a subtree head
   padded after them, and 15 gather S3 and S4 registers from 1.91 to 2.2 ns
   in subtrees that also held those entries, which the balance therefore
   passed by. A clean clone at this commit reproduced ``strip-1``'s stages
   to the routed repair figure for figure; its sign-off run was stopped
   for ``trim-1``'s commit.

``lift-1``
   From ``strip-1``'s tree stage, leaves with registers below the floor (the
   latest register less 0.5 ns) given delay buffers in the routing stage's
   balance rounds and in the routed repair's first round. The routing stage
   put 6 buffers at 5 leaves, but its setup repair on global routes then
   ended at -1.871 ns (-0.883 on ``strip-1``), on lane accumulator to output
   data paths, and the extracted setup at -1.462 ns. The routed repair
   closed to +0.038 ns with 129 delay buffers on failing captures, and the
   registers came from 2.044 to 2.932 ns, skew over all sinks 0.970 ns. Not
   taken: the routing stage keeps its balance as in ``strip-1``.

``trim-1``
   The routed repair alone, 6 threads, on ``strip-1``'s routed database,
   its first round taking read registers' surplus delay buffers off (6 at
   6 leaves) and lifting leaves below the floor (16 buffers at 6 leaves).
   Setup +0.028 ns and hold +0.065 ns in the flow's extraction. Clock
   report: registers from 2.175 to 2.708 ns at slow, skew over all sinks
   0.575 ns at slow and 0.338 ns at fast, insertion 2.708 ns. List SRAM 1
   kept 0.262 ns of lead against its read registers (0.30 ns planned); the
   other twelve SRAMs pass. Taken into the flow (commit c2ca535).

Figures
-------

Clock and cell figures come from ``make clocks-final`` and
``scripts/clock_figures.tcl`` on each final layout.

===========================================  ===============  ===============  ===============
Figure                                       ``release-1.1``  ``strip-1``      ``trim-1``
===========================================  ===============  ===============  ===============
registers at slow (ns)                       1.927 to 2.510   1.910 to 2.821   2.175 to 2.708
skew over all sinks, slow / fast (ns)        0.890 / 0.462    0.911 / 0.401    0.575 / 0.338
insertion, latest register (ns)              2.510            2.821            2.708
global route overflow (tracks)               4,743            2,224            2,224
setup / hold, flow extraction (ns)           +0.059 / +0.090  +0.042 / +0.065  +0.028 / +0.065
subtree balance delay buffers                0                1,517            1,517
ungated tree buffers                         1,195            2,848            2,814
hold buffers                                 2,999            7,691            7,661
placed standard cells                        147,203          153,336          153,258
===========================================  ===============  ===============  ===============

The hold buffers more than doubled against ``release-1.1``: the routing
stage's hold repair put in 2,695 and the routed repair's first round 3,665
on ``strip-1``. They make most of the rise in the cell count; on
``release-1.2``, whose routed repair is ``trim-1``'s, 7,148 of its 7,661 hold
buffers sit on scan shift paths into a chain neighbour's scan input
(``runs/release-1.2.rst``).
