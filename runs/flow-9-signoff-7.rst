Clean build flow-9 and its whole sign-off run signoff-7 (SIGNOFF PASS)
======================================================================

Run ``flow-9`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the
clean clone at commit 647ca8c: synthesis up to date, every layout stage run
again (the settings had changed), the finishing stage, the sign-off command
and the own checks. Up to the routed database it repeated ``flow-6`` and
``flow-8`` exactly, and the repair on the routed database repeated
``eco-9``. Layout and sign-off took 83 minutes on 8 threads.

.. code-block:: text

   route:  global route usage 41.42%, overflow 5984; after repair setup -0.611 ns, hold -0.063 ns
           extracted slow max -0.735 ns, total negative slack -14.305 ns
   eco:    SRAM clock lead: 8 delay buffers taken off, 0 put in
           port register clock: 3 of 456 port registers moved to leaf nets near the mean 2.301 ns
           clock pin slew: 7, 6, 2 and 0 tree buffers split in rounds 1 to 4
           round 1: slow max -0.321 ns, fast min +0.063 ns, 10 clock pins over 0.175 ns
           round 2: slow max +0.035 ns, fast min +0.054 ns, 2 clock pins over
           round 3: slow max +0.037 ns, fast min +0.060 ns, 0 clock pins over
           round 4: slow max +0.037 ns, fast min +0.084 ns, 0 router and antenna violations

Sign-off (``signoff-7``)
------------------------

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, gatesim, electrical,
         parasitics, slack (42 of 42), corners, power, exceptions, constrained,
         clocks (16 of 16), sdc, ir, rtl, routing, lvs, drc, goals
   N/A   levels, faults, frozen, rebuilt
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.051016 hold_slack_ns=0.083132 power_mw=43.442
            cell_area_um2=3.1065e+06 wire_length_um=1.1586e+07
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit's extra DRC rules were left out, as ``signoff/xtc.toml`` says.
``runs/signoff.csv`` holds this run's figures.

Own checks of the same run
--------------------------

.. code-block:: text

   SCAN PASS      16 chains of 1834 and 1835 flops
   RESET PASS
   UTILIZATION PASS   146,450 standard cells, 68.7% without padding
   slow   clk_core  registers   29247   2.103   2.295   3.092   0.989
   slow   clk_core  with SRAMs  29270   1.925   2.295   3.092   1.167
   fast   clk_core  with SRAMs  29270   0.942   1.085   1.551   0.609
   insertion    FAIL  slow clk_core latest sink 3.092 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 1.167 ns (0.6 allowed)
   skew         FAIL  fast clk_core over all sinks 0.609 ns (0.6 allowed)
   match        FAIL  fast clk_cfg mean less clk_core mean -0.103 ns (0.1 allowed)

The clock report's misses stand in ``signoff/pending``. The lanes' gated
branches and some of one FIFO's entry gates arrive up to 0.8 ns after the
register mean, and the latest of them pass 3.0 ns at the slow corner.
Moving the late gates to earlier tree nets (``eco-8``) cost 0.23 ns of
setup, and building the tree on measured clock wire values (``flow-7``)
made it later still.

``make path-report`` on ``flow-9``, with the parasitics read before the
constraints as sign-off reads them:

.. code-block:: text

   cor_ready to the output register   slow   setup     +0.161
   cor_ready to the output register   fast   hold      +0.400
   SRAM inputs                        slow   setup     +0.155
   SRAM inputs                        fast   hold      +0.143
   SRAM read stage                    slow   setup     +0.037
   SRAM read stage                    fast   hold      +1.408
   raw stream inputs                  slow   setup     +0.957
   raw stream inputs                  fast   hold      +0.133
   corrected stream outputs           slow   setup     +1.213
   corrected stream outputs           fast   hold      +0.205
   control port                       slow   setup     +3.872
   control port                       fast   hold      +0.093

The report had read the constraints before the parasitics, so that the
port budgets counted from a register picked on unextracted wires; on
``flow-9`` that read ``cor_ready`` at -0.024 ns where sign-off passes it.
