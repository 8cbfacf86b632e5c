Repair on the routed database
=============================

Run ``eco-1`` starts from the routed database of ``route-4`` and runs
``flow/eco.tcl``: extraction with the kit's rules, then ``repair_design``,
setup repair with a 0.05 ns margin and hold repair with a 0.03 ns margin
inside an incremental global route, legalization with the padding of the
listed cells, and detailed routing of every net whose cells were added,
resized or moved.

.. code-block:: text

   eco: routed: setup -0.427 ns (tns -2.014), hold -0.002 ns
   eco: edits: 920 cells added, resized or moved, 1771 nets routed again
   eco: detailed route: 0 violations in build/flow/reports/5_eco_drc.rpt
   eco: detailed route: 0 antenna violations
   eco: extracted slow max worst slack 0.022 ns, total negative slack 0.000 ns
   eco: extracted fast min worst slack 0.087 ns, total negative slack 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4``
     - ``eco-1``
   * - setup WNS, slow (ns)
     - -0.427
     - +0.022
   * - setup TNS, slow (ns)
     - -2.014
     - 0
   * - hold WNS, fast (ns)
     - -0.002
     - +0.087
   * - router violations
     - 0
     - 0
   * - standard cells
     - 134,769 before routing
     - 137,868 with diodes
   * - slew violations
     - 5 (one operand register at 3.8 ns)
     - 0

The own checks on the final layout of ``eco-1``, with the finishing stage's
SPEF:

.. code-block:: text

   unpadded listed cells        PASS  0 of 47372 listed cells
   shapes on reserved tracks    PASS  0 shapes on 1329 Metal4 950 Metal5 tracks
   clock trunk off Metal4/Metal5 PASS  0.68% of 1044988 um on 2176 trunk nets
   slow   clk_core  registers   29247   1.741   1.901   2.369   0.628
   slow   clk_core  with SRAMs  29270   1.486   1.901   2.369   0.883
   skew         FAIL  slow clk_core over all sinks 0.883 ns (0.6 allowed)
   match        FAIL  slow clk_cfg mean less clk_core mean 0.159 ns (0.1 allowed)
   SCAN PASS
   RESET PASS

The clock tree met its skew on placement estimates (0.48 ns with the SRAMs,
``flow-2``) but not on the extracted wires. The late sinks are registers
behind the FIFO entries' clock gates, whose leaf nets span up to 400 um; the
routed leaf wires add up to 0.3 ns more than the estimate. Both clock misses
are listed as pending. Trial ``skew-1`` rebuilds the tree with 200 um
clusters and a 0.08 ns skew target.
