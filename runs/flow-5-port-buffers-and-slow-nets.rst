Port buffers, strong buffers on slow nets, repair rounds
========================================================

Run ``flow-5`` is ``flow-3`` with a buffer on every port (``buffer_ports``
at placement, the scan inputs driving their chains through theirs), which
sign-off's electrical check asked for on 93 ports in ``flow-3``'s whole
run. The placement differs from ``flow-3`` throughout.

.. code-block:: text

   place:  setup -0.445 ns (list SRAM 0 into u_list_store.entries[0], a read
           register that the placement stage did not move to its pin),
           128,967 cells
   cts:    setup -0.276 ns, hold +0.100 ns
   route:  global route usage 41.42%, overflow 5984 (flow-3: 8075)
           global route after repair: setup -0.611 ns (flow-3: -1.543)
           detailed route: 0 violations, 0 antenna violations
           extracted slow max worst slack -0.671 ns, total negative slack -9.541 ns
           extracted fast min worst slack -0.057 ns
   eco:    extracted slow max worst slack -0.256 ns, total negative slack -0.267 ns,
           2 failing endpoints; fast min +0.089 ns

The worst path left, ``g_lane[1].u_lane.s5_signal_low[0][0]`` to
``s6_sum[0][18]``, ends in an ``sg13g2_xnor2_1`` of 1.366 ns on a long net,
as in ``flow-3``. Three repairs of ``flow-5``'s routed database followed,
each a run of ``flow/eco.tcl`` on a copy:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
   * - ``eco-2``
     - a ``sg13g2_buf_8`` at the driver of every cell output on a path
       short of the setup margin (0.05 ns) with a slew over 0.8 ns: 10 drivers
     - +0.010 / 0
     - +0.089
   * - ``eco-3``
     - setup margin 0.15 ns, slew bound 0.6 ns: 34 drivers
     - -0.095 / -0.104
     - +0.090
   * - ``eco-4``
     - as ``eco-3``, with a second round of edits, routing and extraction
       (7 drivers more, 120 cells changed)
     - +0.023 / 0
     - +0.090

``eco-3`` repaired more paths than ``eco-2`` in its own timing, but after
routing ``u_scheduler.s2_written[7]`` to ``u_gather.ahead_events[1]`` came
out at -0.095 ns: rerouting the touched nets moves single paths by about
0.1 ns. The committed repair therefore runs up to three rounds and stops
once setup keeps 0.08 ns, more than the 0.053 ns by which sign-off read
``flow-3``'s worst path worse than the flow's extraction. Every trial kept
0 router and 0 antenna violations.
