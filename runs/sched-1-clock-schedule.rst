SRAM schedule, subtree balance and gate instances
=================================================

``release-1.1`` misses the specification's skew limit on ``clk_core`` over
all sinks at the slow corner (0.890 ns against 0.6 ns) and the 48 mW power
goal (68.24 mW). Its registers arrive from 1.927 to 2.510 ns and its SRAM
clock pins from 1.620 ns, because the tree stage put every SRAM at the
register mean less 0.3 ns. The picture ``release-1.1-clock-arrival.png``
(``make arrival-picture``) shows where the registers come: the west lane band
from 1.93 ns, the east half about 0.15 ns later, and a tail up to 2.51 ns in
the north-west channels.

Causes read
-----------

SRAM lead. The read registers of each SRAM were found from the fan-out of its
``DOUT`` pins. On ``release-1.1`` the bank SRAMs' worst read paths kept
+0.21 to +0.61 ns and the list SRAMs' +0.06 to +0.14 ns. A bank read path
kept +0.43 ns with its SRAM 0.22 ns ahead of the capturing register, so it
needs no lead. A list read path passes the entry's load multiplexer (0.46 ns)
and needs at least 0.21 ns. Nothing needs the SRAMs ahead of the earliest
register.

Register spread. The clock tree of ``release-1.1`` was read from the port
down, with the registers below each tree buffer on extracted wires. The
spread lies between subtrees rather than within them: the subtrees of
444 to 2,485 registers below the sixth level had their means from 1.998 to
2.401 ns and each spread over 0.14 to 0.28 ns. The late tail (539 registers,
2.35 to 2.51 ns) hangs on tree nets of 850 and 940 um with five and seven
loads, whose wires run round the bank 3 and bank 0 rows, and then behind the
lanes' gate copies and two levels of gated tree.

Gate instances. The ungated tree took 29.69 mW of the 38.60 mW clock network
on the workload test (1,194 buffers), the 3,001 FIFO entry gate instances
7.19 mW, and the 7,172 buffers behind the FIFO entry gates 0.04 mW. Each
entry's 72 registers lie across about 1,600 x 700 um in their bit columns.

Trials
------

Each trial started from ``release-1.1``'s placement in its own build folder
at 7 threads.

``gates-1``
   No span limit on a gate instance's registers, only the SRAMs between
   them: 395 gate instances. At the tree stage the registers came from 2.391
   to 2.915 ns, because the builder lifted every other register to the deep
   FIFO entry trees. Not routed.

``gates-2``
   A span of 1,000 um: 664 gate instances, registers from 2.062 to 2.578 ns
   at the tree stage. Not routed at this stage.

``bal-1``, ``bal-2``
   The tree stage balanced subtrees of up to 600 registers on a first global
   route, at 300 and 1,000 um. The later SRAM branches, repair and a fresh
   global route undid it: the registers came from 1.970 to 2.906 ns and from
   2.035 to 3.078 ns. The first version placed each delay buffer at the
   driver, where it drove the whole net, and overshot by about 0.07 ns a
   round. Both stopped at the tree stage.

``sched-1``, ``sched-2``
   The SRAM schedule of the plan at the tree stage (``sched-1`` at 300 um,
   ``sched-2`` at 1,000 um), and a subtree balance in the routed repair.
   ``sched-2``'s global route overflowed by 7,072 tracks, and after the first
   repair round setup stood at -0.512 ns with -137.8 ns in total, because the
   delay buffers moved launch and capture apart on paths that the earlier
   repairs had closed. Both stopped in the second round, where a buffer could
   not be put in front of a delay buffer held against changes.

``sched-3``, ``sched-4``
   The balance moved to the routing stage, on the global routes that the
   detailed routes follow and ahead of its repair, with a second pass in the
   routed repair. ``sched-4`` (1,000 um) came to registers from 2.082 to
   2.873 ns routed, skew over all sinks 0.795 ns, setup -0.200 ns after four
   rounds and 16 register clock pins over the slew limit. ``sched-3`` was
   stopped for ``sched-5``.

``sched-5``, ``sched-6``
   Subtrees split further while their registers spread over more than
   0.2 ns. ``sched-5`` (300 um): on the global route the registers came from
   2.140 to 2.462 ns, and routed from 2.189 to 2.540 ns, a spread of 0.351 ns
   before the routed repair. The repair's own balance then cost setup that it
   did not win back: -0.548 ns, on list entry registers into the gather
   unit's S3 registers (read registers delayed behind their list SRAM) and on
   lane operand paths, and a list SRAM that lost a delay buffer for its read
   paths came to 1.902 ns, so the skew over all sinks was 0.731 ns.
   ``sched-6`` (1,000 um) came to registers from 2.576 to 3.086 ns routed and
   was stopped.

``sched-7``, ``sched-8``
   No balance in the routed repair; read registers delayed only within the
   setup slack of the paths that they launch, less 0.1 ns, and an SRAM whose
   read registers cannot follow kept below the floor. ``sched-7`` (subtrees
   of 600 registers split at 0.2 ns) left 26 router violations in the first
   repair round, and the extraction stopped on them (RCX-0577). ``sched-8``
   (subtrees of 300 registers split at 0.15 ns, 706 delay buffers on the
   global routes) came to registers from 2.059 to 2.616 ns and SRAMs from
   2.018 ns routed: skew over all sinks 0.598 ns, insertion 2.616 ns, match
   0.000 / -0.058 ns. Six SRAM clock pins kept 0.132 to 0.144 ns of lead
   against the planned 0.15 ns, and two list SRAMs 0.259 and 0.283 ns
   against 0.3 ns. Setup ended at -0.451 ns on lane operand registers into
   lane 1's S5 registers: the balance had put three delay buffers ahead of
   the operand registers, which then came 0.39 ns after the S5 registers
   that capture from them.

``sched-9``, ``sched-10``
   ``sched-9`` took the subtree balance out altogether, keeping the SRAM
   schedule. After the first repair round setup stood at -0.535 ns on the
   same lane 1 S5 registers as ``sched-8``, so that miss comes from this
   trial family's tree stage, not from the balance. Its second round left one
   router short, and the extraction stopped on it (RCX-0577). ``sched-10``
   balanced only as far as each subtree's launched paths kept setup slack on
   the global route. Fewer subtrees could be padded (503 buffers against
   622 in the first pass), the registers still came from 1.958 ns on the
   global route, and after the first repair round setup stood at -0.659 ns
   on the same paths. It was stopped.

The flow takes ``sched-8``'s settings, and the routed repair now routes
again the nets that the detailed router leaves with violations, up to
twice, before it extracts.

Release flow and closure
------------------------

The first release flow of the new settings (commit 8fd54b2, 8 threads, every
stage from the floorplan on built from empty) reproduced the trial family's
miss: after four repair rounds setup stood at -0.498 ns (-8.467 ns in total)
on 63 endpoints, all but a few of them lane 1's S5 derivative registers
captured from the gather unit's operand registers. Those S5 registers
launched paths with 2.1 to 2.9 ns of setup slack, and the paths into their
``D`` pins kept 0.2 to 0.45 ns of hold at the fast corner.

``close-1``
   The routed repair clocks a register that misses setup later, by delay
   buffers at its leaf, within the setup slack of the paths that it launches
   less 0.1 ns and within the hold slack into the register at the fast
   corner. On the release flow's routed database, setup went from -0.348 to
   -0.238 ns after the first round (197 delay buffers at 103 leaves) and to
   -0.154 ns after the second (-0.419 ns in total). The rest was held back by
   the hold slack of the registers' scan inputs, which the hold repair can
   mend, so the limit now counts only the hold slack into the failing pin.
   The trial was stopped after its second round for the release run.
