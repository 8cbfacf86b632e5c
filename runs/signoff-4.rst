Whole sign-off run of flow-6
============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the clean clone of
``flow-6``, pulled to commit d77242d (the sign-off configuration without the
kit's extra DRC rules). Every layout stage was up to date, so the run judged
``flow-6``'s layout, and took 51 minutes. Excerpt of the command's output:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, parasitics, electrical,
         corners, gatesim, power, exceptions, constrained, sdc, ir, routing,
         rtl, lvs, drc, goals
   FAIL  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.073391 ns, g_lane[3].u_lane.accumulator[2][7]/Q
              to u_out_seq.cor_data[36]/D; 4 of 59948 endpoints miss, by 0.1482 ns in all
         fail hold/func/fast_1p32V_m40C: -0.01868 ns; 18 of 59944 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.018681 ns; 18 of 59946 endpoints miss
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.57965 ns (at most 0.5),
              u_out_seq.zero_event/CLK at 2.876, mean 2.296; 3 of 394 port registers over
         fail slew/func/typ_1p20V_25C: 208.45 ps (at most 150),
              u_out_seq.g_fifo[3].u_fifo.g_entry[63].entry[1]/CLK; 7 of 29346 pins over
   N/A   levels, faults, frozen, rebuilt
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xtc (not signed off): 27 passed; failed: slack; open: clocks

Figures from ``report.json``:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   -0.073391
   hold_slack_func_fast_1p32V_m40C_ns    -0.01868
   setup_slack_shift_slow_1p08V_125C_ns  18.783968
   clock_latency_ns 2.296   clock_skew_ns 1.010   port_skew_ns 0.593   clock_slew_ps 208.5
   ir_drop_pct 0.102 (ideal supplies over the TopMetal1 pins)   power_mw 43.3
   router_violations 0   wire_length_um 11526432   cell_area_um2 3.0515e+06
   bench_window_cycles 256   bench_tail_cycles 13

The own checks of the same run: scan shift, known outputs after reset, the
rule report and utilization pass; the clock report fails on the skew of
``clk_core`` over all sinks (1.009 ns at slow against 0.6 ns). The
pending rows of ``signoff/pending`` were written before this run from the
first whole run of ``flow-6`` (``runs/flow-6-clean-build.rst``); the clock
row now also names the port register skew and the slew figure of this run.
