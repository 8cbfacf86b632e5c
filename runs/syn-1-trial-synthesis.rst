Trial synthesis and the first two RTL fixes
===========================================

Runs ``syn-1`` to ``syn-3`` synthesized the full design at ``LANES`` = 5 at the
slow corner (1.08 V, 125 C) with ``constraints/flow.sdc``. Figures are the
synthesis reports' own estimate, with ideal clocks and wires estimated from the
layers, before any placement or repair.

``syn-1`` (RTL at commit 122b4a0) gave 93,478 cells, 13 of them SRAMs, and
3.306 mm2 of area, of which 1.242 mm2 are SRAMs and 2.064 mm2 standard cells.
The latest paths were the lane products of S5:

.. code-block:: text

   Endpoint g_lane[3].u_lane.s5_signal_product[0][21]$_DFF_P_/D, slack -1.3036
   Startpoint u_gather.lane_signal[30]$_DFF_P_/CLK, rising edge of clk_core
              7.0954   arrival at g_lane[3].u_lane.s5_signal_product[0][21]$_DFF_P_/D

A 12x10 and a 13x10 multiply after the 13-bit derivative do not fit one cycle
at the slow corner. The stage table gives S5 the partial products and S6
their sums, so each coefficient was split into a signed upper and an unsigned
lower five bits: S5 now holds four short products and S6 adds them
(commit f672a4a). The lane unit test matched the arithmetic bit for bit on six
seeds after the change.

``syn-2`` then named list SRAM DOUT through the lane-half select into
``access_rdata`` as the latest path, a 5.3 ns clock-to-output with a mux
behind it. Control reads now load the entry register, like walk reads, and
``access_rdata`` takes its word from there one cycle later (commit fd2656e).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - Registers
     - Area (mm2)
     - Estimate at 6.25 ns
   * - ``syn-1``
     - 122b4a0
     - 93,478
     - 28,971
     - 3.306
     - latest path 7.10 ns (S5)
   * - ``syn-2``
     - f672a4a
     - 98,039
     - 29,491
     - 3.366
     - missed by 0.09 ns (list SRAM to ``access_rdata``)
   * - ``syn-3``
     - fd2656e
     - 98,058
     - 29,492
     - 3.360
     - met with 0.12 ns to spare

Size. With 98,058 synthesized cells and 13 SRAMs, ``LANES`` stays at 5. The
scan swap adds about 0.5 mm2, and the clock tree, hold delay cells and repair
buffers add the rest of the way to the required size of about 105,000 placed
cells. The placed count is recorded with the placement runs.
