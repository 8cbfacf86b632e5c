Clean build flow-8 and its whole sign-off run signoff-6
========================================================

Run ``flow-8`` is ``make final THREADS=8`` in the clean clone at commit
bf3c26d, followed by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
b935d3b (which changed only records and ``signoff/pending``, so every
layout stage was up to date). Up to the routed database it repeated
``flow-6`` exactly; the repair on the routed database extracted with the
tech LEF's via resistance (``runs/eco-6-via-resistance.rst``).

.. code-block:: text

   route:  global route usage 41.42%, overflow 5984; after repair setup -0.611 ns, hold -0.063 ns
   eco:    routed: setup -0.735 ns (tns -14.305), hold -0.089 ns
           clock pin slew: 7, 6 and 4 tree buffers at their largest size split in rounds 1 to 3
           SRAM clock lead: 8 delay buffers taken off, 0 put in
           port register clock: 3 of 456 port registers moved to leaf nets near the mean 2.301 ns
           round 1: slow max -0.333 ns, fast min +0.043 ns
           round 2: slow max +0.079 ns, fast min +0.083 ns
           round 3: slow max +0.079 ns, fast min +0.066 ns, 0 router and antenna violations

Sign-off (``signoff-6``)
------------------------

.. code-block:: text

   PASS  lock, design, bench, size, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, gatesim, electrical,
         parasitics, slack (42 of 42), corners, power, exceptions, constrained,
         sdc, ir, rtl, routing, lvs, drc, goals
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 188.8 ps (at most 150),
              u_out_seq.g_fifo[3].u_fifo.g_entry[45].entry[54]$_DFF_P_/CLK; 1 of 29346 pins over
         fail slew/shift/typ_1p20V_25C: the same pin
   figures: setup_slack_ns=0.093042 hold_slack_ns=0.06407 power_mw=43.378
   SIGNOFF FAIL xtc (not signed off): 28 passed; failed: clocks

Setup, hold and port register skew (0.429 ns, at most 0.5) pass. The one
slow clock pin hangs on ``clkbuf_split_14``, the twin that the third and
last repair round made: it drove the two farthest loads of its buffer, 880
um apart, from their midpoint (0.226 ns at the slow corner). Commit 647ca8c
cuts the loads across their longer extent and lets a fourth round run
while any register clock pin is over the limit. On ``flow-8``'s routed
database that repair (``eco-9``) ended after four rounds at +0.037 ns setup,
+0.084 ns hold and no register clock pin over 0.175 ns at the slow corner.

The own clock report on the same layout, now on parasitics with the LEF's
via resistance:

.. code-block:: text

   slow   clk_core  registers   29247   2.104   2.296   3.099   0.996
   slow   clk_core  with SRAMs  29270   1.925   2.296   3.099   1.174
   insertion    FAIL  slow clk_core latest sink 3.099 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 1.174 ns (0.6 allowed)
   skew         FAIL  fast clk_core over all sinks 0.617 ns (0.6 allowed)
   match        FAIL  fast clk_cfg mean less clk_core mean -0.105 ns (0.1 allowed)

SCAN, RESET and UTILIZATION passed (146,696 standard cells, 68.8% without
padding).
