Placement and clock tree on the full design
===========================================

The placement stage went through several runs on the first synthesized
netlist before it reached the planned floorplan with positive slack. The
figures are from the stage reports (placement wire estimates, slow corner
for setup, fast for hold, flow constraints with scan, clock gates, 5% OCV and
0.19 ns uncertainty); nothing here was routed.

Regions. Fencing the lane columns, the FIFOs or windows around the SRAM read
registers as placement regions failed every time: the regions act as
exclusive fences, so the rest of the logic was packed to 168 to 203% outside
them (GPL-0301), or legalization failed (DPL-0036). The lanes are placed
freely instead.

Read stage. Without help the placer spread the SRAM read registers, and the
SRAM read stage read -0.65 ns. Each read register is now moved next to its
DOUT pin after global placement, legalized and locked, as the plan's timing
budget asks (within 30 um).

Repair. ``repair_design`` alone left load-only buffer trees on the wide
selects of the FIFO read muxes and the crossbar, and placement read -2.6 ns;
a setup repair at placement brings it back.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, floorplan
     - Setup WNS (ns)
     - TNS (ns)
     - Utilization (no padding / padded)
     - Cells
   * - ``place-a``
     - ``syn-1``, floorplan without grid, no setup repair
     - -1.444
     - -210.7
     - 74.8 / 78.2 %
     - 120,087
   * - ``place-b``
     - same, read strips as regions
     - -2.604
     - -328.8
     -
     -
   * - ``place-c``
     - same, read registers moved and locked
     - -0.653
     - -47.4
     - 74.6 / 78.0 %
     - 120,328
   * - ``place-d``
     - ``syn-3``, committed floorplan with grid
     - -0.239
     - -0.419
     - 63.3 / 66.0 %
     - 126,493
   * - ``place-d`` tree
     - same, after the clock tree and repair
     - -0.054
     - -0.054
     - 66 %
     - 133,655

The utilization of the early runs is higher because that floorplan had been
sized for the planned 1.9 mm2 of cells, before the scan flops were counted.
The committed floorplan sizes the core after the scan swap.

The first runs of the committed flow through ``make`` then gave:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Placed setup WNS (ns)
     - After the tree: setup WNS / hold WNS (ns)
     - Insertion (slow), skew with SRAMs
     - Cells after the tree
   * - ``flow-1``
     - 9809983
     - +0.099
     - +0.190 / +0.100
     - 1.716 to 2.236 ns, 0.520 ns
     - not counted
   * - ``flow-2``
     - 386c584
     - +0.030
     - +0.061 / +0.100
     - 1.647 to 2.129 ns, 0.482 ns
     - 134,769

In ``flow-2`` the SRAM clock pins lead the mean register arrival by 0.28 to
0.37 ns at the slow corner, and the ``clk_cfg`` mean lies 0.073 ns after the
``clk_core`` mean. Both are within the plan, and the clock report is judged
again on the routed and extracted database.

Cell count. The placed design has more cells than the specification's
estimate of about 105,000: 99,820 synthesized, 127,802 placed and 134,782
after the tree in ``flow-2``. Of the growth, 27,955 are buffers and inverter
pairs that the setup repair at placement puts on the wide selects (named
``rebuffer*``), about 6,600 clock buffers, 2,950 tie cells that repair spreads
over the unreset data registers, and 870 hold buffers. The logic itself is
within 2% of its synthesized size.
