Tie cells and the scan_en tree by location
==========================================

Run ``fanout-1`` is ``make -o synth -o floorplan final THREADS=4`` at commit
32be756 (whose flow files differ from the run's in comments alone), from
release 1.3's synthesized netlist and floorplan, followed by
the own checks of the final layout and a sign-off run of the slack and
electrical groups alone. A rebuild of release 1.3's placement at 4 threads
gave its placement report line for line, so the figures of release 1.3 serve
as those before the change.

Cause
-----

Release 1.3's final layout carries 30,493 ``rebuffer`` cells. Traced up to the
first cell that is no buffer or inverter, 6,807 of its buffers serve
``scan_en`` (29,616 pins) and 4,937 serve the two tie nets, the tie-high net
of the ``RESET_B`` pins of the unreset registers and the SRAM ``DLY`` pins
(28,591 pins) and the tie-low net of the constant register and SRAM inputs
(2,643 pins). The timing-driven placer already kept these buffers from its own
repair, and the repairs of the later stages reworked the ``scan_en`` tree for
the 6.25 ns clock, although both sign-off modes hold ``scan_en`` constant.

Change
------

Placement holds both nets (and the clock gate enable, ``scan_en`` or
``scan_mode`` on 340 pins) from the placer's repair, then rebuilds them after
the read registers are anchored. Each tie net becomes clusters of at most 8
loads with a tie cell at each cluster's centre, SRAM pins clustered by SRAM.
``scan_en`` gets levels of 8-load clusters up to one root buffer, a repeater
every 500 um and drivers sized until their loads see 0.5 ns. The tie and
``scan_en`` nets and buffers are dont_touch. The flow constraints hold the
paths from ``scan_en`` to 25 ns, since with a tree built for the fanout limit
alone the placement's setup read -2.855 ns on 30,964 scan enable endpoints.

.. code-block:: text

   place: 31235 constant loads on 3922 tie cells from 3
   place: net151 29616 loads, buffers by level 3702, 463, 58, 8, 1, 35 repeaters
   place: _001719_ 340 loads, buffers by level 43, 6, 1, 27 repeaters
   place: scan_en worst slew 0.591 ns, 0 drivers resized

Results
-------

Buffers are counted by the net that their tree starts from, clock nets left
out. Setup is at the slow corner and hold at the fast corner, with ideal
clocks at placement and on placement estimates at the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.3``
     - ``fanout-1``
   * - placed cells, cell area
     - 132,226, 2.831 mm2
     - 123,203, 2.760 mm2
   * - setup WNS, TNS after placement
     - -0.290 ns, -4.727 ns
     - +0.114 ns, 0
   * - hold WNS after placement
     - -0.504 ns
     - -0.449 ns
   * - buffers on the tie nets, tie cells
     - 4,982, 2,969
     - 0, 3,922
   * - buffers on ``scan_en`` after placement, tree stage, final
     - 7,569, 5,872, 6,807
     - 4,268, 4,268, 4,268
   * - buffers on the clock gate enable after placement, tree stage, final
     - 139, 976, 1,614
     - 61, 700, 700
   * - cells after the tree stage
     - 142,650
     - 139,563
   * - setup WNS, hold WNS after the tree stage
     - -2.330 ns, -0.077 ns
     - -0.311 ns, -0.003 ns
   * - global route overflow
     - 2,224
     - 330
   * - setup, hold after the routed repair
     - +0.028 ns, +0.065 ns (4 rounds)
     - +0.103 ns, +0.066 ns (1 round)
   * - final cells, ``rebuffer`` cells
     - 153,258, 30,493
     - 148,295, 19,045
   * - hold buffers (on scan inputs)
     - 7,661 (7,148)
     - 8,218 (7,631)

``report_check_types -max_slew -max_capacitance -max_fanout -violators``
lists nothing after placement, after the tree stage and on the routed
database. The slowest scan enable pin sees 0.478 ns at placement against
0.743 ns on release 1.3.

The sign-off command's slack, electrical and clock groups pass on the final
layout (``--only slack,electrical`` and ``--only clocks``), with setup
+0.127 ns and hold +0.064 ns against release 1.3's +0.041 ns and +0.066 ns:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        42 of 42 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 933 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 222 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1217 s

Power on the workload test reads 78.65 mW against 77.79 mW, of which the
clock network takes 49.09 mW against 48.27 mW. The tree has 9,539 tree
builder buffers and 3,323 gate instances against 9,263 and 3,082. The
routed wire is 11.10 m against 11.53 m.

The own checks of the final layout pass but for the clock match: ``SCAN
PASS``, ``ROUTE PASS``, ``RULES PASS``, ``UTILIZATION PASS``.

Lane results into the FIFO entries
----------------------------------

The FIFO write data are 360 nets (72 bits in each of 5 lanes) with 23,470
loads. 40 of them start at lane registers (``closed_k``, ``closed_window``),
the rest at the last gate of the lane result. Release 1.3's final layout
buffers them with 5,242 cells (0.039 mm2), where the fanout limit asks for at
least 3,233, or 9 buffers for the 66 loads of one bit. Register copies at the
lane output would cost a flop (63.5 um2) for every 8 entries, against about
7 um2 for a buffer. Within the fanout limit nothing is cheaper than a tree at
that floor, which would save about 2,000 buffers if timing allows it. Only
storage with one write pin per bit, such as an SRAM, removes the fan-out.

Open and unchecked
------------------

- ``make clocks-final`` fails on the ``clk_cfg`` match at the fast corner:
  -0.113 ns against 0.1 ns (slow -0.065 ns), where release 1.3 reads
  -0.046 ns. Sign-off's clock group passes.
- Hold buffers on scan inputs rose by 483, which the change does not explain.
- A whole sign-off run (DRC, LVS, IR drop, equivalence, the gate-level
  simulation and the constraint checks) and the hand-off views were not run.
  The views take the 25 ns bound on ``scan_en`` from the flow constraints.
- Synthesis reads the flow constraints, so a build from an empty folder
  synthesizes again. Its netlist with the new bound was not made.
