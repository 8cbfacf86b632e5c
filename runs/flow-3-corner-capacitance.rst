Flow at sign-off's corner capacitance
=====================================

Run ``flow-3`` is the whole flow of commit 5054665 (RTL of 386c584), with
three changes against ``eco-1``:

- the slow corner's wire capacitance is 1.12 times and the fast corner's
  0.88 times the platform's and the extraction's, as sign-off's corner SPEF
  files have it (``runs/signoff-1``: sign-off read -0.560 ns where the flow
  read +0.022 ns, and the whole gap on the worst path came from that scale);
- the flow gives the resets a minimum input delay of 0, so that hold repair
  covers the raw reset into the first synchronizer stage;
- the repair on the routed database sizes up tree buffers whose register
  clock pins exceed 0.19 ns at the slow corner.

.. code-block:: text

   place:  setup +0.094 ns, hold -0.325 ns (before the tree), 128,534 cells
   cts:    setup +0.219 ns, hold +0.099 ns
   route:  global route usage 41.46%, overflow 8075, converged
           global route: setup -2.850 ns; after repair -1.543 ns, hold 0.023 ns
           detailed route: 0 violations, 0 antenna violations
           extracted slow max worst slack -0.790 ns, total negative slack -36.901 ns
           extracted fast min worst slack 0.025 ns
   eco:    clock pin slew: 2 tree buffers sized up
           edits: 1089 cells added, resized or moved, 2129 nets routed again
           detailed route: 0 violations, 0 antenna violations
           extracted slow max worst slack -0.371 ns, total negative slack -8.772 ns
           extracted fast min worst slack 0.089 ns

The repair on the routed database resized six cells and then took back
every buffering step (``x`` rows), at the default price of area and at 20%
of area for 1% of the period alike. The place-and-route tool's own routed
repair loop, tried on the same routed database with the slow corner's
scaled rules, ended at -0.353 and then -0.327 ns with ``-all_gains``, and
undid its later rounds for too little gain.

Diagnosis. The worst paths are short in logic and long in wire:

.. code-block:: text

   g_lane[3].u_lane.accumulator[1][21] -> u_out_seq.cor_data[30]        -0.371 ns
     _077682_/Y (sg13g2_xnor2_1)  fanout 2  0.152 pF  slew 1.943 ns  1.559 ns
     remap72789/Y (sg13g2_xnor2_1) fanout 1  0.146 pF  slew 1.873 ns  1.468 ns
   u_scheduler.s2_slot[1] -> g_bank[2].u_bank.u_low.u_macro/B_ADDR[7]     -0.320 ns
     _071910_/Y (sg13g2_a22oi_1)  fanout 1                            1.713 ns

Each of these gates drives 150 fF through a net whose ends are 185 to
257 um apart: ``_077682_`` stands at (2627, 1497) in bank 2's channel and
its load at (2628, 1311), below bank 2's low SRAM; ``_071910_`` stands in
bank 1's list channel and its load in bank 1's sandwich channel. The SRAMs
block Metal1 to Metal4 and only Metal5, which runs east-west, crosses them,
so each of these nets goes round the end of a 700 um SRAM. The kit has no
stronger XNOR than ``sg13g2_xnor2_1``, and the routed repair does not
buffer these nets.

Run ``flow-4`` (``runs/flow-4-channel-blockages.rst``) tried keeping all
cells but the read registers out of the SRAM channels.
