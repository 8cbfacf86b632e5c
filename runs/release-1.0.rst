Release 1.0
===========

Run ``release-1.0`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone at commit 253b858.

The clone first ran ``make signoff`` at commit d9fc0a0 from an empty build
folder. Its floorplan and placement came out equal to those of ``flow-12``,
whose placement ran with the scripts from before the style pass (62d5b8d),
so the pass changed no layout; its tree, route and routed repair repeated
``flow-12`` and ``eco-12b`` exactly. Its sign-off run (``signoff-9``) was
stopped once the electrical check had failed:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, parasitics,
         slack (42 of 42), corners
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]

The scan inputs are stitched to their chains after the placement stage has
buffered the ports, and chain 10 starts on a ``clk_cfg`` register that
needed no hold buffer, so ``scan_in[10]`` reached it directly. Commit
253b858 lets the routed repair buffer every input port whose net reaches
logic. ``make signoff`` then ran again in the same clone. The stages up to
the route had unchanged inputs and were taken as built, keyed by content;
the routed repair, the finishing stage and sign-off ran again.

.. code-block:: text

   eco:  bare input: scan_in[10], scan_in[11], scan_in[12] get a port buffer
         round 1: slow max -0.052 ns, fast min +0.090 ns
         SRAM read: u_list_store.g_sram[2].u_sram.u_macro reads at -0.009 ns, a 0.138 ns delay buffer taken off
         round 2: slow max +0.050 ns
         round 3: slow max +0.059 ns
         round 4: slow max +0.059 ns, fast min +0.090 ns, 0 router and antenna violations

Sign-off
--------

.. code-block:: text

   PASS  lock, design, bench, size, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, parasitics,
         electrical (19 of 19), slack (42 of 42), corners, gatesim, power,
         exceptions, constrained, clocks (16 of 16), sdc, rtl, routing, ir,
         lvs, drc (main rules), goals
   N/A   frozen, rebuilt, levels, faults
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.069162 hold_slack_ns=0.089933 power_mw=68.243
            cell_area_um2=3.183e+06 wire_length_um=1.1506e+07 synth_cells=1.0158e+05
            ir_drop_pct=0.131 bench_window_cycles=256 bench_tail_cycles=13
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   SCAN PASS      29,615 scan flops in 16 chains, 1 lockup latch
   RESET PASS
   slow   clk_core  registers   29517   1.927   2.099   2.510   0.584
   slow   clk_core  with SRAMs  29540   1.620   2.099   2.510   0.890
   fast   clk_core  with SRAMs  29540   0.768   0.992   1.230   0.462
   insertion    PASS  slow clk_core latest sink 2.510 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 0.890 ns (0.6 allowed)
   skew         PASS  fast clk_core over all sinks 0.462 ns (0.6 allowed)
   match        PASS  slow -0.023 ns, fast -0.080 ns (0.1 allowed)
   RULES PASS     0 unpadded listed cells, 0 shapes on reserved tracks, trunk 1.96% off Metal4/Metal5
   UTILIZATION PASS   147,203 standard cells, 70.0% without padding

The clock report misses only the skew over all sinks at the slow corner,
which ``signoff/pending`` lists with its cause.

Hand-off
--------

``make handoff`` took one minute in the same clone. It wrote 16 views into
``build/handoff`` (``xtc.odb``, ``xtc.def``, ``xtc.gds``, ``xtc.lef``,
``xtc.v``, ``xtc_lvs.v``, ``xtc_slow.lib``, ``xtc_typ.lib``,
``xtc_fast.lib``, the three SPEF files, ``xtc_func.sdc``,
``xtc_shift.sdc``, ``xtc_pins.csv`` and ``xtc_rules.txt``), and the view
check and its failure test passed:

.. code-block:: text

   RULES PASS
   ports        PASS  314 signal pins against 314 RTL ports
   pin shapes   PASS  382 shapes of 316 pins within 0.005 um
   channels     PASS  5236 rectangles on Metal4, 951 rectangles on Metal5
   arcs slow    PASS  1240 arcs of 309 ports, largest difference 22.8 ps (limit 30)
   arcs typ     PASS  1240 arcs of 309 ports, largest difference 22.3 ps (limit 30)
   arcs fast    PASS  1240 arcs of 309 ports, largest difference 22.8 ps (limit 30)
   VIEWS PASS
   7 passed, 0 failed

Power on the workload test is 68.24 mW at the typical corner, 38.60 mW of it
in the clock network, against 43.44 mW and 15.74 mW on ``signoff-7``. The
clock gate copies take most of the difference: the ungated tree now runs out
to each copy beside its registers, so more of the clock network toggles in
every cycle.

Not run: the kit's extra DRC rules (``signoff/xtc.toml`` gives the reason).
