Release 1.1
===========

Run ``release-1.1`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone at commit 3d90d6b. The
synthesized netlist was taken as built, keyed by content, since its inputs
had not changed since ``release-1.0``; every stage from the floorplan on ran
from an empty build folder.

The release keeps the tree builder's own clock tree, because the designed
trunk of ``trunk-4`` missed the insertion delay limit, setup and the power
goal (``runs/trunk-1-designed-clock-trunk.rst``). Its layout is the layout
of ``release-1.0``: the tree stage's clock report and the routed repair's
summary are the same line for line, and the hand-off's database, DEF, LEF,
netlists, Liberty views, SPEF, SDC, pin order and rule report are the same
byte for byte. The two GDS files differ only in the date records of the
library and its structures.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, mutants, equiv, macros, electrical (19 of 19),
         parasitics, corners, slack (42 of 42), gatesim, power, exceptions,
         constrained, clocks (16 of 16), sdc, ir, routing, rtl, lvs,
         drc (main rules)
   N/A   frozen, rebuilt, levels, faults
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xtc (not signed off): 28 passed; open: goals; not applicable:
         frozen, rebuilt, levels, faults, record

The one open item is the goal of 48 mW on the workload test's power, which
release 1.1 sets and ``signoff/pending`` lists: the power is 68.24 mW, 38.60 mW
of it in the clock network. Every figure of the report equals that of
``release-1.0`` apart from the simulator's run time, and ``--record`` wrote
``runs/signoff.csv`` unchanged: setup +0.069 ns at slow, hold +0.090 ns at
fast, IR drop 0.131%.

Own checks
----------

.. code-block:: text

   SCAN PASS
   RESET PASS
   slow   clk_core  registers   29517   1.927   2.099   2.510   0.584
   slow   clk_core  with SRAMs  29540   1.620   2.099   2.510   0.890
   fast   clk_core  with SRAMs  29540   0.768   0.992   1.230   0.462
   insertion    PASS  slow clk_core latest sink 2.510 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 0.890 ns (0.6 allowed)
   skew         PASS  fast clk_core over all sinks 0.462 ns (0.6 allowed)
   match        PASS  slow clk_cfg mean less clk_core mean -0.023 ns (0.1 allowed)
   match        PASS  fast clk_cfg mean less clk_core mean -0.080 ns (0.1 allowed)
   RULES PASS     0 unpadded listed cells, 0 shapes on reserved tracks, trunk 1.96% off Metal4/Metal5
   UTILIZATION PASS

``make signoff`` ends with the clock report's one failing item, the skew
over all sinks at the slow corner, which ``signoff/pending`` lists.

Hand-off
--------

``make handoff`` wrote the 16 views into ``build/handoff``, and the view
check and its failure test passed (``VIEWS PASS``; 7 passed, 0 failed), with
the same lines as on ``release-1.0``.

Continuous integration (``.ci/run`` with an empty home folder) passed 9 of
9 steps on commit a599bd2, the release record's commit, in 31 minutes with
nothing else running.

Not run: the kit's extra DRC rules (``signoff/xtc.toml`` gives the reason).
