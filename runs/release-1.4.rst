Release 1.4
===========

Run ``release-1.4`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone at commit bba6c00, with every
stage built from an empty folder. The make took 61 minutes, 10 of them for
the flow and the rest for the sign-off command and the own checks. The
layout equals run ``int-1``'s, whose flow it repeats at the same thread
count (the same routed repair, clock report and clock arrival).

What changed from release 1.3
-----------------------------

- Each lane's FIFO entry gates hang below a lane write gate that opens only
  in the cycles in which the lane writes, and the lane write gates get a
  copy for each 600 um group of entry gates. The ungated tree reaches 136
  gate instances instead of 3,082 (``runs/gate-1-fifo-write-clock.rst``).
- The list entry register takes ``DOUT`` behind a clock gate of its own
  instead of a load multiplexer, so a list SRAM needs the lead of a bank
  SRAM, 0.15 ns (review finding S1).
- Gates of SRAM read registers stay one instance, the routing stage sizes up
  the weak buffers on branches to the latest tenth of the subtrees before
  the balance, and the routed repair no longer delays a gate's clock for its
  enable, sets its floors from a latest register held to 2.9 ns, and takes
  delay buffers off above registers over 2.9 ns.
- Placement drives every constant by tie cells next to their loads and
  builds the ``scan_en`` tree by location, and the flow constraints hold the
  paths from ``scan_en`` to 25 ns (``runs/fanout-1-constants-and-scan-enable.rst``).
- The tree stage stitches the 16 chains in the order of the clock tree
  leaves, and the hand-off carries the scan order
  (``runs/scan-1-tree-order.rst``).

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         crossings, mutants (30 of 30, control 18 of 20), equiv, macros,
         electrical (19 of 19), parasitics, slack (42 of 42), corners,
         exceptions, constrained, clocks (16 of 16), sdc, routing, power,
         drc (main rules), rtl, gatesim (22 of 22), lvs, ir, antenna
   PASS  goals        5 of 5 items passed
         power_mw pass 45.403 (at most 48)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed: scan shift through all 16 chains
(1,850 and 1,851 flops), known control outputs after reset on the RTL and the
netlist, the clock report, the rule report and the utilization report
(``ci: 6 passed, 0 failed``). ``make handoff`` built the views, and the view
check passed (VIEWS PASS, largest Liberty arc difference 23.0 ps) with its
failure test (8 passed, 0 failed).

Figures
-------

=============================================  ===============  ===============
Figure                                         ``release-1.3``  ``release-1.4``
=============================================  ===============  ===============
power on the workload test                     77.79 mW         45.40 mW
of which clock network                         48.27 mW         16.87 mW
setup at sign-off, slow                        +0.041 ns        +0.219 ns
hold at sign-off, fast                         +0.066 ns        +0.083 ns
``clk_core`` skew over all sinks, slow / fast  0.575 / 0.338    0.535 / 0.297 ns
latest register, slow                          2.708 ns         2.810 ns
``clk_cfg`` mean less ``clk_core`` mean        -0.008 / -0.046  +0.013 / -0.078 ns
port register skew, slow                       0.336 ns         0.151 ns
register clock pin slew, typical               94.3 ps          101.7 ps
SRAMs with their planned lead                  12 of 13         13 of 13
gate instances on the ungated tree             3,082            136
subtree balance delay buffers                  1,517            807
hold buffers (on scan inputs)                  7,661 (7,148)    440 (28)
placed standard cells                          153,258          138,562
global route overflow                          2,224 tracks     176 tracks
static IR drop, ``VDD`` / ``VSS``              0.096 / 0.087%   0.078 / 0.086%
timed endpoints, excepted                      129,477, 10      129,924, 8
=============================================  ===============  ===============

The bench figures are unchanged: ``window_cycles`` 256, ``tail_cycles`` 13.
Coverage reads 98.634% of lines and 98.969% of branches. The mutant check
caught all 30 mutants of its draw and 18 of the 20 control mutants; the
survivors are 103 and 105, as on release 1.3, with the 3-lane testbench and
the counter proof as their tests (``tests/README.rst``).

The excepted endpoints fell from 10 to 8. On release 1.2 and 1.3 each reset
exception had gained an antenna diode on ``rst_core_n``'s net; the final
netlist of this layout has 14 antenna diodes and none on a reset net.

Open
----

Two items stay in ``signoff/pending`` with their figures: 138,562 placed
standard cells against the specification's estimate of about 105,000 (the
plan derives about 139,000 by class of cell), and 176 tracks of global route
overflow, which the detailed router clears. The kit's extra DRC rules were
not run (reason in ``signoff/xtc.toml``), and density was not checked.

Continuous integration
----------------------

``.ci/run`` in a fresh clone at bba6c00, with an empty ``HOME``, on a quiet
machine: 13 of 13 steps passed in 16 minutes 47 seconds (``ci: 13 passed, 0
failed``), the flow to the routed repair included.
