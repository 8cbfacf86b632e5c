Release 1.2
===========

Run ``release-1.2`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone at commit d8bad35. The
synthesized netlist was taken as built, keyed by content. The floorplan and
the placement were built from an empty folder in a clean clone at commit
df670b7, whose floorplan and placement inputs equal d8bad35's. The tree
stage, the routing stage, the routed repair and the finishing stage were
built from them in a clean clone at commit c2ca535, whose flow inputs equal
d8bad35's, and the sign-off run reused them by their content keys. The
commits after c2ca535 add reports (``make clock-figures``, two path report
groups), records and the pending rows.

The first sign-off run of this layout, at commit c2ca535, gave ``SIGNOFF
FAIL xtc: 27 passed; failed: clocks; open: goals``, and the one failing item
was the pending row of the port register skew, under which nothing failed
any more (port register skew 0.336 ns against 0.5 ns). Commit d8bad35 drops
that row and the others under which nothing fails, and the sign-off run
below is the run of that commit.

What changed from release 1.1
-----------------------------

- The SRAM clock pins are scheduled inside the register window, each at
  least its planned lead ahead of its own read registers, found from the
  fan-out of its ``DOUT`` pins (``runs/sched-1-clock-schedule.rst``).
- The routing stage balances the tree's subtrees on its global routes.
- The strips above the list SRAMs are closed to cells, which took lane 0's
  and lane 1's S5 logic off nets that ran round list SRAM 2
  (``runs/strip-1-north-strip.rst``).
- The routed repair clocks registers that still miss setup after its logic
  repair later, within 2.9 ns and the port register budget, and its first
  round takes surplus read register delay buffers off and lifts early
  register leaves into the sink window (``trim-1``).
- The designed trunk is out of the flow; the tree builder's tree stays.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, bench, size, coverage, placement, structure, grid,
         antenna, crossings, equiv, mutants, macros, parasitics,
         electrical (19 of 19), corners, slack (42 of 42), gatesim, power,
         exceptions, constrained, clocks (16 of 16), sdc, ir, routing, rtl,
         lvs, drc (main rules)
   N/A   frozen, rebuilt, levels, faults
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   OPEN  goals        4 of 5 items passed
         fail power_mw: 77.791 (at most 48)
   SIGNOFF OPEN xtc (not signed off): 28 passed; open: goals; not applicable:
         frozen, rebuilt, levels, faults, record

The one open item is release 1.1's goal of 48 mW on the workload test's
power, which ``signoff/pending`` lists: 77.79 mW, 48.27 mW of it in the clock
network. Setup is +0.041 ns at slow and hold +0.066 ns at fast, the port
register skew 0.336 ns, clock pin slew 94.3 ps at typical, IR drop 0.096%
on ``VDD`` and 0.087% on ``VSS``. ``--record`` wrote the new figures into
``runs/signoff.csv``: besides the slacks, power, cell area and wire length,
the constraints' exceptions now cover 10 endpoints (8 on ``release-1.1``)
and 129,477 endpoints are timed (129,596). The exceptions check passed
(every exception with its reason, none matching no path); which two
endpoints the reset exceptions gained was not read.

Own checks
----------

.. code-block:: text

   SCAN PASS
   RESET PASS
   slow   clk_core  registers   29517   2.175   2.516   2.708   0.533
   slow   clk_core  with SRAMs  29540   2.132   2.516   2.708   0.575
   fast   clk_core  with SRAMs  29540   0.961   1.138   1.300   0.338
   insertion    PASS  slow clk_core latest sink 2.708 ns (3.0 allowed)
   skew         PASS  slow clk_core over all sinks 0.575 ns (0.6 allowed)
   SRAM lead    FAIL  slow u_list_store.g_sram[1].u_sram.u_macro/A_CLK 64 read registers from 2.536 ns, lead 0.262 ns (0.30 planned)
   match        PASS  slow clk_cfg mean less clk_core mean -0.008 ns (0.1 allowed)
   skew         PASS  fast clk_core over all sinks 0.338 ns (0.6 allowed)
   match        PASS  fast clk_cfg mean less clk_core mean -0.046 ns (0.1 allowed)
   CLOCKS FAIL (1 items)
   RULES PASS     0 unpadded listed cells, 0 shapes on reserved tracks
   UTILIZATION PASS

``make signoff`` ends with the clock report's one failing item, list SRAM
1's lead against its read registers, which ``signoff/pending`` lists. The
other twelve SRAMs keep their planned lead, and the list read paths pass
setup.

Figures against release 1.1
---------------------------

Clock figures come from the clock report (``make clocks-final``) and the
arrival map (``make arrival-picture``), cell counts from
``scripts/clock_figures.tcl`` (``make clock-figures``) and the utilization
report, paths from the path report (``make path-report``), power and the
sign-off slacks from the sign-off run, overflow from the routing stage's
summary. The ``release-1.1`` figures of the clock report's SRAM lead, the
clock figures and the two new path report groups were read with the
present scripts on ``release-1.1``'s final layout.

===============================================  ===================  ===================
Figure                                           ``release-1.1``      ``release-1.2``
===============================================  ===================  ===================
registers at slow (ns)                           1.927 to 2.510       2.175 to 2.708
registers, 1% to 99% (ns)                        1.958 to 2.400       2.411 to 2.641
SRAM clock pins at slow (ns)                     1.620 to 1.908       2.132 to 2.337
skew over all sinks, slow / fast (ns)            0.890 / 0.462        0.575 / 0.338
SRAM lead on the register mean, slow (ns)        0.191 to 0.479       0.178 to 0.384
SRAM lead on its read registers, slow (ns)       0.154 to 0.528       0.162 to 0.379
list SRAM 1 lead on its read registers (ns)      0.280                0.262
insertion, latest register, slow (ns)            2.510                2.708
``clk_cfg`` match, slow / fast (ns)              -0.023 / -0.080      -0.008 / -0.046
gate instances                                   3,142                3,082
tree builder buffers                             9,092                9,263
delay buffers: balance, SRAM, read, lift, late   0, 46, 0, 0, 0       1,517, 78, 85, 16, 1
ungated tree buffers                             1,195                2,814
ungated tree routed wire (um)                    260,318              275,960
clock network / total power (mW)                 38.60 / 68.24        48.27 / 77.79
gather stage, to the lane operands, setup (ns)   +0.770               +0.633
list entries to gather S3, setup (ns)            +0.171               +0.276
SRAM read stage, setup (ns)                      +0.059               +0.028
SRAM inputs, setup / hold (ns)                   +0.217 / +0.123      +0.240 / +0.141
hold buffers / delay cells                       2,999 / 420          7,661 / 287
global route overflow (tracks)                   4,743                2,224
setup / hold at sign-off (ns)                    +0.069 / +0.090      +0.041 / +0.066
port register skew at sign-off (ns)              0.412                0.336
placed standard cells (utilization report)       147,203              153,258
===============================================  ===================  ===================

The pictures ``release-1.1-clock-arrival.png`` and
``release-1.2-clock-arrival.png`` show the register clock arrival at slow
over the floorplan, with the SRAMs marked.

Targets
-------

======================================================  =============================
Target                                                  ``release-1.2``
======================================================  =============================
``clk_core`` skew over all sinks, 0.6 ns, slow / fast   met, 0.575 / 0.338 ns
insertion, latest register, 3.0 ns                      met, 2.708 ns
SRAM lead against its read registers                    missed on list SRAM 1 (0.262
                                                        against 0.30 ns); met on the
                                                        other twelve
``clk_cfg`` match within 0.1 ns                         met
setup and hold at sign-off                              met, +0.041 / +0.066 ns
power on the workload test, 48 mW goal                  missed, 77.79 mW
overflow no higher than 4,743, 0 the aim                2,224: lower, not 0
placed cells no higher than 147,203                     missed, 153,258
rule report, clock pin slew, scan shift, reset check    pass
======================================================  =============================

The misses stand in ``signoff/pending`` with their causes. The power and the
cell count rose with the hold buffers (7,661 against 2,999) and with the
ungated tree's delay buffers. The clock figures report (``make
clock-figures``) follows each chain of hold buffers to the first pin that it
drives, and on each final layout puts 7,148 of them on scan shift paths into a
chain neighbour's scan input (2,518 on ``release-1.1``), 342 on data inputs
(350), 121 on SRAM inputs (72) and 50 on other cells (59). The chains are stitched by placement
before the tree is built; the likely cause, not checked, is that chain
neighbours now hang more often on subtrees that the balance and the
window's delay buffers set apart. Stitching the chains along the tree's
leaves after the tree stage would address it and was not done.

Hand-off
--------

``make handoff`` wrote the 16 views into ``build/handoff``, and the view
check and its failure test passed:

.. code-block:: text

   views                      PASS  16 of 16 in build/handoff
   rule report                PASS  RULES PASS
   ports                      PASS  314 signal pins against 314 RTL ports
   pin shapes                 PASS  382 shapes of 316 pins within 0.005 um
   channels                   PASS  5236 rectangles on Metal4, 951 rectangles on Metal5
   arcs slow                  PASS  1240 arcs of 309 ports, largest difference 23.0 ps (limit 30)
   arcs typ                   PASS  1240 arcs of 309 ports, largest difference 22.9 ps (limit 30)
   arcs fast                  PASS  1240 arcs of 309 ports, largest difference 22.3 ps (limit 30)
   VIEWS PASS
   7 passed, 0 failed

The pin order file equals ``release-1.1``'s. The slow, typical and fast
timing views were each written in a session of their own.

Continuous integration (``.ci/run`` with an empty home folder) passed 9 of
9 steps on commit 5b8fa43 in 22 minutes with nothing else running, and on
commit 49551a5 in 31 minutes beside the first sign-off run. The flow to the
routed repair now takes 11 minutes of it, against about 32 on the
release-1.2 candidate, because the routed repair has little left to mend.

Not run: the kit's extra DRC rules (``signoff/xtc.toml`` gives the reason).
