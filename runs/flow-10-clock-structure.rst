Clock latency, skew and the clk_cfg match
=========================================

On ``flow-9`` the own clock report missed three targets at sign-off's
parasitics: clk_core skew over all sinks (1.167 ns slow, 0.609 ns fast,
against 0.6 ns), the latest register clock pin (3.092 ns at slow, against
3.0 ns) and the clk_cfg match (0.103 ns at fast, against 0.1 ns). The tree
stage had read 0.234 ns of register skew at slow on placement estimates.

Cause
-----

The lateness sat above the clock gates, not below them. Timing ``flow-9``'s
gates at the tree stage and on the routed wires gave, for the latest ones:

.. code-block:: text

   gate                                    regs  gate CLK pin   gate to regs   latest reg
                                                 tree  routed   tree  routed   tree  routed
   g_lane[4].u_lane.u_s6_gate               154  1.443  2.076   0.737  0.932   2.216  3.089
   g_fifo[3].g_entry[4].u_gate               72  1.285  1.792   0.869  1.006   2.175  2.938
   g_lane[4].u_lane.u_s5_gate               346  1.287  1.774   0.886  1.013   2.209  2.918

The nets that feed those gates were routed far longer than the tree builder
had estimated. ``clknet_3_5_0_clk_core`` had 2,361 um of wire for a 725 um
bounding box, ``clknet_leaf_71_clk_core`` 847 um for 246 um. The guides of
the global route showed the same detours, so they are decided there. Trunk
nets are held to Metal4 and Metal5, the SRAM rows block Metal4, and only
Metal5 crosses them. A trunk net with loads on both sides of a row goes
round the row's end. The gates' registers made it worse, because one gate's
registers lay in several channels between the rows (a FIFO entry's 72
registers over 800 x 800 um, a lane stage's 346 over 925 x 654 um), so the
tree had to cross the rows below the gates as well.

Timing ``flow-9``'s tree on a global route (estimate_parasitics
-global_routing) gave 0.964 ns of register skew and a latest register of
3.026 ns at slow, close to the routed 0.989 ns and 3.092 ns. The tree stage
now ends on a global route, so its report and the clk_cfg match see the
detours.

Attempts
--------

``cts-10a`` (trial on ``flow-9``'s tree, not taken). On the global route,
each gate or register-driving buffer whose registers came more than 0.12 ns
after the mean moved to an earlier tree net within 250 to 400 um. The moved
heads loaded their new nets, and the latest register went from 2.661 ns to
2.743 ns and, with higher-level buffers moved as well, to 3.078 ns. A round
that made the latest register later was then taken back, and the first round
always was. The place-and-route tool's own tree repair changed at most one
clock cell on the same routes, and a length limit on the clock nets changed
no global route.

``flow-10`` (taken). Before the tree is built, each clock gate's registers
are grouped where the way between two of them crosses no SRAM, the groups
are cut across their longer extent down to 300 um, and every group but the
one nearest the gate gets its own copy of the gate at its centre. 340 gates
got 3,028 copies. The tree stage then routes globally and sets the clk_cfg
match chain for the least offset over both corners, and the routed repair
does the same on extracted wires.

``eco-10`` (trial on ``flow-10``'s routed database, not taken). Register
groups over 0.25 ns after the mean moved to earlier tree nets (33 moves).
They were clocked 0.5 ns earlier, the hold repair put in 1,374 buffers on
scan paths, the router left 65 violations and the extraction stopped with
RCX-0577.

``flow-11`` is ``flow-10`` with the read pointer copies of ``place-2``.
``flow-12`` adds the routability-driven placement of ``route-2``. Its
placement ran with the scripts of 62d5b8d and its later stages with those of
83268cc, which differ from them in comments only. The sign-off command's
slack check on ``flow-12`` (``signoff-8``, slack alone) read +0.004 ns of
setup at slow and +0.090 ns of hold at fast, 42 of 42 items passing.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers at slow (ns)
     - Skew, all sinks, slow / fast (ns)
     - clk_cfg match, slow / fast (ns)
     - Setup / hold after the routed repair (ns)
   * - ``flow-9`` (signoff-7 parasitics)
     - 2.103 to 3.092
     - 1.167 / 0.609
     - -0.048 / -0.103
     - +0.037 / +0.084
   * - ``flow-10``
     - 2.121 to 3.345
     - 1.481 / 0.666
     - +0.057 / -0.035
     - -0.359 / +0.090
   * - ``flow-11``
     - 1.934 to 2.600
     - 0.904 / 0.488
     - -0.023 / -0.077
     - -0.102 / +0.088
   * - ``flow-12``
     - 1.927 to 2.506
     - 0.796 / 0.463
     - -0.021 / -0.079
     - -0.015 / +0.090

``flow-10`` to ``flow-12`` figures are the flow's own extraction, read by
``make clocks-final``; the ``flow-9`` row is sign-off's. In ``flow-10`` the
bulk of the registers lay between 2.1 and 2.6 ns, and 21 registers over
2.75 ns hung on the routed repair's split leaf buffers and on three gate
copies among bank 2's SRAMs.

Setup
-----

The late gated branches had been carrying the lanes' S5 to S6 paths and
the FIFO read pointer paths. With the gates split, ``flow-10``'s routed
repair stopped at -0.359 ns: S5 derivatives to S6 sums, 5.1 ns of adder
logic with the capture 0.33 ns before the launch, and 25 read pointer to
``cor_data`` paths at up to -0.284 ns. The read pointer copies removed the
second class (``flow-11``). ``flow-11`` stopped at -0.102 ns on three gather
operand to S5 derivative paths, 5.85 ns of logic with no skew against them.
The repair gave up there because a further step cost more area than the
price allows, and a trial with three times the price (``eco-11``, on
``flow-11``'s routed database) read -0.096 ns after three rounds and
-0.143 ns after four. With the routability-driven
placement of ``route-2`` (``flow-12``) those paths meet, and the last one is a
list SRAM read into ``u_list_store.entries[135]`` at -0.015 ns in the flow's
extraction, a 5.49 ns clock-to-output with its SRAM clock 0.26 ns ahead of
the capture register.

Two changes to the routed repair followed, each tried on ``flow-12``'s
routed database. ``eco-12``: an SRAM whose read paths miss setup loses the
clock delay buffer that pays for the miss, where its input paths keep that
slack. List SRAM 2 lost a 0.138 ns buffer in round 2 (its inputs had
+0.44 ns), and the last round read -0.008 ns on a gather operand to S5
derivative path. ``eco-12b`` adds high effort to the setup repair, which
tries more on setup and places new logic again:

.. code-block:: text

   eco-12b round 1: slow max -0.018 ns, fast min +0.090 ns
   SRAM read: u_list_store.g_sram[2].u_sram.u_macro reads at -0.006 ns, inputs at 0.457 ns,
              a 0.138 ns delay buffer taken off
   eco-12b round 2: slow max +0.060 ns, total negative slack 0
   eco-12b round 3: slow max +0.060 ns

Both are in the flow from commit 5602547.

What is open
------------

On ``flow-12`` the insertion delay (2.506 ns at slow), the skew at the fast
corner (0.463 ns) and the clk_cfg match at both corners pass. The skew over
all sinks at slow, 0.796 ns, is still over 0.6 ns. The registers alone
spread over 0.579 ns, and the SRAM clock pins come up to 0.39 ns before the
register mean, since the plan leads them by about 0.3 ns for their read
paths and the routed repair holds the lead to within 0.1 ns of that. With
the lead counted, the registers would have to stay within about 0.3 ns.

The global route of ``flow-12`` still overflows (4,743 tracks, against
5,984 on ``flow-9``); the clock gate copies add trunk nets on Metal4 and
Metal5 (6,494 trunk nets against 2,504).
