Routing: the SRAM channels
==========================

The first global route of the committed floorplan (``route-1``, floorplan of
commit 7933bf8, RTL of 386c584, the tree of ``flow-2``) stopped with GRT-0116:

.. code-block:: text

   Total   3193247   1593565   49.90%   14 / 12 / 36220
   route: global route failed: GRT-0116, see build/flow/reports/4_route_congestion.rpt

Overall usage was only half, so the overflow was local. Binning the
congestion report over the core put all of it in the macro columns: in the
70 um sandwich channels, in the 40 um list entry channels and at the ends of
the channels where they meet the vertical channels. The SRAMs block Metal1 to
Metal4, so a channel's buses can leave it only at its two ends, and only
Metal5 crosses the macros. In bank 1's channel 743 to 771 nets had to leave
across 380 tracks, and only 139 of them belonged to bank 1: the placer had
also filled the channel with crossbar, gather, list entry and repair cells.

Three changes were tried, each from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Run
     - Sandwich / list channel (um)
     - Other change
     - Placed setup WNS (ns)
     - Global route overflow
     - Result
   * - ``route-1``
     - 70 / 40
     - layer adjustments 0.65, 0.5, 0.15, 0.15
     - +0.030
     - 36,220
     - failed
   * - ``route-2``
     - 120 / 80
     - cell density capped at 50% in the channels
     - -1.853
     - 89,203
     - failed
   * - ``route-3``
     - 90 / 60
     - adjustments 0.4, 0.25, 0.1, 0.1
     - -0.309
     - 9,340
     - failed
   * - ``route-4``
     - 140 / 80
     - adjustments 0.5, 0.3, 0.1, 0.1
     - +0.102
     - 8,498, converged
     - routed

The density cap of ``route-2`` pushed cells out of the channels into the lane
band and spread the lanes, whose S6 paths then read -1.85 ns, so it was
dropped. ``route-4`` keeps the taller columns (55% of the core height) and
routes:

.. code-block:: text

   route: global route after repair: setup -1.199 ns, hold 0.073 ns
   route: detailed route: 0 violations in build/flow/reports/4_route_drc.rpt
   route: detailed route: 0 antenna violations
   route: extracted slow max worst slack -0.427 ns, total negative slack -2.014 ns
   route: extracted fast min worst slack -0.002 ns, total negative slack -0.002 ns

Detailed routing took 8.5 minutes on 8 threads and 3.7 GB. The remaining
setup misses after extraction are the S2 path from ``u_scheduler.s2_valid``
into bank 2's port B (-0.43 ns), the list entries into the read-ahead event
count (-0.27 ns) and a lane's S8 result into the output register through the
empty-FIFO bypass (-0.25 ns). They are left to the repair on the routed
database (``flow/eco.tcl``).
