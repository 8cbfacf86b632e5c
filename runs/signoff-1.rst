First sign-off run
==================

The sign-off command ran on the final layout of ``eco-1`` (commit of this
record), in both modes and at the slow, typical and fast corners. The run was
stopped after 48 minutes, while the kit's DRC deck was still running, so
``drc``, ``goals`` and ``record`` have no verdict. Every other check finished:

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, gatesim, parasitics,
         corners, power, exceptions, constrained, ir, routing, rtl, lvs
   FAIL  electrical   12 of 19 items passed
   FAIL  slack        38 of 42 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  sdc          19 of 21 items passed

The failing items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.55959 ns (at least 0), u_list_store.entries[60]$_DFFE_PP_/Q
        to g_bank[2].u_bank.u_high.u_macro/B_ADDR[7]; 104 of 59948 endpoints miss, by 13.23 ns in all
   fail hold/shift/slow_1p08V_125C: -0.14877 ns (at least 0), rst_core_n to u_core_reset.sync_stage1$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 5 pins over; worst _079873_/B 2.74 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap63667/X 318.9 fF (at most 300)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst g_bank[1].u_bank.u_low.u_macro/A_DIN[11] 0.3905 ns
   fail slew/func/typ_1p20V_25C: 163.79 ps (at most 150), u_gather.s3_select[7]$_DFF_PP0_/CLK
   fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns

Diagnosis. The flow's own extraction read +0.022 ns where sign-off reads
-0.560 ns on the same layout. The worst paths run from the list entry
registers of the east column into bank 2's port B, the S2 stage, which crosses
a column and has the SRAM's input setup at its end; the repair on the routed
database aimed at the flow's extraction and kept no margin for the
difference. The shift-mode hold miss is the raw reset into the first
synchronizer stage, timed with a minimum input delay of 0 in shift mode. The
functional SDC times the scan ports, which the locked limits do not cover in
that mode. Each item stands in ``signoff/pending``.

Trial ``skew-1`` (clusters of 200 um and a skew target of 0.08 ns, from the
placement of ``flow-2``) routed with 0 violations but left setup at
-0.233 ns after its repair in the flow's extraction, against +0.022 ns, so it
was not taken.

Not run: the kit's DRC deck on this layout, the power and drop figures are in
the run's own report only, and the whole run from a clean checkout
(``make signoff``).
