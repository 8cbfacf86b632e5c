Release 1.2 candidate
=====================

Run ``release-1.2-candidate`` is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone. Every stage from the floorplan to
the route was built from an empty folder at commit 8fd54b2 (synthesis taken
as built, keyed by content). The routed repair, the finishing stage and the
sign-off run were then run again at commit 1fad0fa, whose only change is the
routed repair's delay buffers on failing captures, so the earlier stages were
reused by their content keys. It was not released: sign-off failed on the
port register skew, and the project's clock report misses the insertion
delay and the skew over all sinks by more than ``release-1.1`` does. Release
1.1 stays the release, and ``make handoff`` was not run.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, bench, size, coverage, placement, structure, grid,
         antenna, crossings, equiv, mutants, macros, electrical, parasitics,
         slack (42 of 42), corners, gatesim, power, exceptions, constrained,
         sdc, rtl, ir, routing, lvs, drc (main rules)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.69245 ns (at most 0.5),
         g_lane[1].u_lane.s5_derivative_low[3][10]$_DFF_P_/CLK at 3.124, mean 2.432;
         3 of 664 port registers over
   OPEN  goals        4 of 5 items passed
   SIGNOFF FAIL xtc (not signed off): 27 passed; failed: clocks; open: goals

The clock report (``make clocks-final``):

.. code-block:: text

   slow   clk_core  registers   29517   2.043   2.436   3.194   1.151
   slow   clk_core  with SRAMs  29540   2.024   2.436   3.194   1.170
   insertion    FAIL  slow clk_core latest sink 3.194 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 1.170 ns (0.6 allowed)
   SRAM lead    FAIL  slow u_list_store.g_sram[0].u_sram.u_macro/A_CLK 64 read registers from 2.290 ns, lead 0.266 ns (0.30 planned)
   SRAM lead    FAIL  slow u_list_store.g_sram[1].u_sram.u_macro/A_CLK 64 read registers from 2.328 ns, lead 0.188 ns (0.30 planned)
   match        PASS  slow clk_cfg mean less clk_core mean -0.027 ns (0.1 allowed)
   skew         PASS  fast clk_core over all sinks 0.560 ns (0.6 allowed)

What happened
-------------

The subtree balance did what it was meant to on the bulk of the registers:
1% to 99% of them arrive from 2.315 to 2.704 ns at slow, against 1.958 to
2.400 ns on ``release-1.1``, and the ten bank SRAMs sit inside that window
with 0.156 to 0.221 ns of lead (picture ``release-1.2-candidate-clock-arrival.png``).
Three things spoil the figures:

- The routed repair's first rounds left lane 1's S5 derivative registers,
  captured from the gather unit's operand registers, up to 0.5 ns short, the
  miss that every trial of this tree stage showed. Its delay buffers on
  failing captures closed setup (+0.070 ns at sign-off), but clocked 12 of
  those registers up to 3.194 ns. That breaks the insertion limit, the skew
  and, for the three of them that sign-off counts as port registers, the
  port register skew. The delay buffers are bounded by the slack of the
  paths that the registers launch and by hold, not yet by the latest
  register or the port register budget.
- List SRAM 0 sits at 2.024 ns, below the floor, because its entry
  registers cannot be delayed (review finding S1), and list SRAMs 0 and 1
  lost lead in the later repair rounds.
- Power rose from 68.24 to 75.56 mW, the clock network from 38.60 to
  45.92 mW, with about 800 delay buffers of the subtree balance on the
  ungated tree.

Figures
-------

=========================================  ===============  =======================
Figure                                     ``release-1.1``  ``release-1.2-candidate``
=========================================  ===============  =======================
registers at slow (ns)                     1.927 to 2.510   2.043 to 3.194
registers, 1% to 99% (ns)                  1.958 to 2.400   2.315 to 2.704
SRAM clock pins at slow (ns)               1.620 to 1.908   2.024 to 2.493
skew over all sinks, slow / fast (ns)      0.890 / 0.462    1.170 / 0.560
insertion, latest register (ns)            2.510            3.194
``clk_cfg`` match, slow (ns)               -0.023           -0.027
setup / hold at sign-off (ns)              +0.069 / +0.090  +0.070 / +0.077
port register skew (ns)                    pass             0.692 (fail)
gate instances                             3,142            3,142
global route overflow (tracks)             4,743            6,318
placed standard cells                      147,203          148,444
power on the workload test (mW)            68.24            75.56
clock network (mW)                         38.60            45.92
=========================================  ===============  =======================

Next
----

Bound the delay buffers on failing captures by the latest register and by
the port register budget, and mend the lane 1 S5 paths where they start,
in the tree stage's repair, whose result this trial family shares
(``sched-8`` reached 0.598 ns of skew over all sinks with the same tree
stage, and missed setup by 0.451 ns on those paths). The list SRAMs need the
load multiplexer out of their read path to hold both their lead and the
skew limit.
