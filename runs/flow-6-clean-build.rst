Clean build and whole sign-off runs of 18d9146
==============================================

Run ``flow-6`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 18d9146 with an empty build folder: synthesis, the
layout stages, the finishing stage, the sign-off command and the own
checks. It repeated ``flow-5`` exactly up to the routed database (the flow
is deterministic at a fixed thread count), and then ran the committed
repair in three rounds.

.. code-block:: text

   outline: sized for the planned cell area of 2553616 um2
   outline: die 3191.04 x 1995.84 um, core 3181.44 x 1988.28 um, aspect 1.600, utilization 60.0%
   place:  setup -0.445 ns (ideal clocks), 128,967 cells
   cts:    setup -0.276 ns, hold +0.100 ns
   route:  global route usage 41.42%, overflow 5984
           global route after repair: setup -0.611 ns, hold -0.063 ns
           detailed route: 0 violations, 0 antenna violations
           extracted slow max worst slack -0.671 ns, total negative slack -9.541 ns
   eco:    slow nets: 34, 7 and 0 drivers given a sg13g2_buf_8 in rounds 1 to 3
           round 1: slow max -0.095 ns, fast min +0.090 ns
           round 2: slow max +0.023 ns, fast min +0.090 ns
           round 3: slow max +0.022 ns, total negative slack 0, fast min +0.090 ns
           detailed route: 0 violations, 0 antenna violations

The synthesis to GDS took 25 minutes on 8 threads.

First whole run (``signoff-3``)
-------------------------------

The sign-off command's whole run was ended after 2,228 s by the machine's
memory limit, while the kit's extra DRC rules ran beside the extra rules of
the unfinished run on ``flow-3`` (both over 40 minutes, up to 2 h 24 min).
Every check that had finished:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, gatesim, electrical,
         parasitics, corners, power
   FAIL  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.073391 ns, g_lane[3].u_lane.accumulator[2][7]/Q
              to u_out_seq.cor_data[36]/D; 4 of 59948 endpoints miss, by 0.1482 ns in all
         fail hold/func/fast_1p32V_m40C: -0.01868 ns, u_out_seq.g_fifo[3].u_fifo.g_entry[51].entry[26]/Q
              to u_out_seq.g_fifo[3].u_fifo.g_entry[17].entry[24]/SCD; 18 of 59944 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.018681 ns, the same path

The port buffers and the SRAM pin slew now pass (electrical 19 of 19).
Setup at sign-off is 0.095 ns below the flow's +0.022 ns, and hold 0.109 ns
below its +0.090 ns: the place-and-route tool's extraction and OpenROAD's,
which sign-off reads, disagree by that much on these paths.

The own checks of the same ``make signoff`` on ``flow-6``:

.. code-block:: text

   SCAN PASS      16 chains of 1834 and 1835 flops, 0 errors
   RESET PASS     no control output unknown after either reset, RTL and netlist
   clocks         slow clk_core registers 1.963 to 2.792 ns, mean 2.140 ns
                  slow clk_core with SRAMs 1.783 to 2.792 ns, skew 1.009 ns   FAIL (0.6)
                  slow clk_cfg mean less clk_core mean 0.076 ns               PASS (0.1)
                  fast clk_core with SRAMs skew 0.467 ns                      PASS
   RULES PASS     0 unpadded listed cells, 0 shapes on reserved tracks,
                  trunk wire off Metal4/Metal5 0.68%
   utilization    140,109 standard cells, 67.9% without padding, 70.6% with

The clock tree met its skew at the tree stage (0.509 ns with the SRAMs, on
placement estimates) and lost it on the routed wires: the late sinks are the
registers behind the lanes' stage clock gates, whose gated subtrees arrive
up to 0.65 ns after the mean.

Trial ``eco-5``: OpenROAD's extraction in the repair
----------------------------------------------------

To close the gap between the flow's extraction and sign-off's, the repair of
``flow-6``'s routed database was run with the routed wires extracted by
OpenROAD from a DEF (as sign-off does) in place of the place-and-route
tool's own extraction. Its routed figures moved from -0.671 to -0.624 ns
setup and from -0.057 to -0.101 ns hold, and three rounds ended at
-0.054 ns setup (one endpoint) and +0.088 ns hold in that extraction, with
0 router violations. It adds about four minutes an extraction. It is not in
the committed flow: the whole sign-off run of record is of the flow without
it, and no whole run of a layout made with it has been made.
