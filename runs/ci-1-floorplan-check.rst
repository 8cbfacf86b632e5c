CI on the landing of eco-1
==========================

The CI run on commit 53be011 (``make ci`` from an empty build folder) failed
three of nine steps after 1,950 s:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
              no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns as written at slow_1p08V_125C)
   macros           FAIL  macros take 55% of the core height
   scan chains      FAIL  chain 0 stops after 1393 flops; chain 1 stops after 141 flops;
                          chain 2 stops after 36 flops; chain 3 stops after 71 flops
   failed steps: early floorplan-check own-check-tests

Diagnosis:

- ``early``: the functional SDC times the scan ports with the hub streams'
  2.5 ns, and the locked limits give the scan ports a budget only in the
  shift mode. Three variants were run through ``signoff run --early`` on the
  same placement. Without scan port delays, ``constrained`` failed (16 inputs
  and 16 outputs without a delay). With false paths from ``scan_in`` and to
  ``scan_out``, ``constrained`` failed on a ``clk_core`` to ``clk_cfg`` path
  into a lockup neighbour's scan input. With the delays kept and a
  ``[[timing.port]]`` entry for ``scan_*`` in the functional mode in
  ``signoff/xtc.toml`` (2.5 ns in and out), lock, exceptions, constrained and
  sdc all passed. That entry was taken.
- ``floorplan-check``, macros: the bound of 55% was written for the 70 um
  bank channels. The 140 um channels of ``route-4`` take the SRAM columns to
  just over 55% of the core height. The bound now comes from ``flow/settings.tcl``
  (58%), with the derivation beside it.
- ``floorplan-check``, scan chains: the trace followed the first buffer on a
  chain net. Placement repair had put inverter pairs and buffers shared with
  functional loads between scan flops, so the trace took a functional branch
  and stopped. On a placement of this commit the stitching script's own list
  (``scan_chains.txt``) had 16 whole chains, and the scan shift simulation
  passed. The trace now searches breadth first through cells of one input,
  up to 64 deep, for the next scan input, lockup latch or scan output:

.. code-block:: text

   scan chains      PASS  16 chains of 1834 to 1835 flops
   CHECK PASS

- ``own-check-tests`` failed only because its pristine case runs the same
  floorplan check.

The early run on the placement of the next flow run, with commit 10d7623's
constraints:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
