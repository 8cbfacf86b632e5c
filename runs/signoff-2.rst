Sign-off run on flow-3
======================

The sign-off command's whole run (``signoff run signoff/xtc.toml``) on the
final layout of ``flow-3`` (commit 5054665), both modes, three corners, with
the pending rows of the first run still in place.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, gatesim, parasitics,
         corners, power, exceptions, constrained, ir, rtl, routing, lvs
   OPEN  electrical   12 of 19 items passed
   FAIL  slack        39 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   FAIL  sdc          21 of 23 items passed

The failing items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.42355 ns (at least 0), u_scheduler.s2_slot[1]$_DFF_PP0_/Q
        to g_bank[2].u_bank.u_low.u_macro/B_ADDR[7]; 72 of 59948 endpoints miss, by 8.41 ns in all
   fail hold/func/fast_1p32V_m40C: -0.005386 ns, u_out_seq.g_fifo[1].u_fifo.g_entry[62].entry[51]/Q
        to u_out_seq.g_fifo[1].u_fifo.g_entry[53].entry[51]/SCD; 1 of 59944 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.005383 ns, the same path
   fail slew/*/*: 1 pins over; worst g_bank[1].u_bank.u_high.u_macro/A_DIN[12] 0.6243 ns (at most 0.5952)
   fail port_buffers: 93 ports meet logic with no buffer or pad between
   fail slew/func/typ_1p20V_25C: 165.18 ps (at most 150), u_gather.s3_row[4]$_DFF_P_/CLK; 4 of 29346 pins over
   fail pending/input_delay/func: nothing fails under the pending row xtc:sdc:input_delay/func: remove the row
   fail pending/output_delay/func: nothing fails under the pending row xtc:sdc:output_delay/func: remove the row

Against ``signoff-1``: setup moved from -0.560 to -0.424 ns, and the flow's
own extraction (-0.371 ns) now lies 0.053 ns from sign-off's instead of
0.58 ns. The shift-mode hold miss on the raw reset is gone; the one hold miss
left, 5 ps between two FIFO entries' scan path, the flow read at +0.093 ns.
The scan port budgets pass. The port buffer item was not in the first run's
record, though it failed there too. The typical-corner clock pin slew
misses on pins that the flow's extraction reads at 0.113 ns at the slow
corner: the two extractions differ most on these leaf nets.

``flow-5`` answered the port buffers, the slew margin and, with the slow-net
buffers of the repair, the setup miss.
