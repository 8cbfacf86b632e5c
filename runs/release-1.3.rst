Release 1.3
===========

Run ``release-1.3`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone at commit 1646c80. The RTL,
constraints and flow are those of release 1.2, so every stage from synthesis
to the finishing stage was reused by its content key from the build of
``release-1.2`` (floorplan and placement built from empty at df670b7, later
stages at c2ca535), and the layout, the sign-off figures of the layout and
the hand-off views are release 1.2's. What changed is the testbench, the
interface specification that it is written from, and two checks of the
project's own.

What changed from release 1.2
-----------------------------

- Run ``backpressure`` raises ``scan_en`` alone while a walked window waits
  on ``cor_ready`` low, and expects the waiting results lost and the rest of
  the window zero filled (doc/interface.rst, Scan enable in functional
  mode). A shift of ones in test mode first tells a netlist whose chains are
  connected, where ``scan_out`` leaves its low state; there the bench only
  expects the block back after both resets.
- Runs ``workload`` and ``tail`` hold every window to 256 cycles, and run
  ``tail`` checks the latency of every channel of the first window after
  reset (Rate and latency). Run ``backpressure`` holds ``cor_ready`` low for
  1,500 cycles while lane 1 alone fills its FIFO, and run ``framing`` reuses
  every slot with early windows and a held last beat. Run ``saturate`` plays
  66 windows without a clear and expects ``BAD_ENTRY`` and ``EXTRA_CLOSE``
  to stop at ``0xFFFF``.
- A testbench at 3 lanes (``make lanes3``) runs the case in which the output
  sequencer releases a stopped walk, which cannot arise at 5 lanes. The
  sign-off command's mutant check cannot build it, because it flattens the
  design at 5 lanes.
- A proof of the register file's nine counters (``make counter-proof``):
  step, width, saturation, clear and read-back, from any start state.
- Both run in CI with failure tests that hold bit 13 of ``WINDOWS_IN`` at 0,
  let ``EARLY_LAST`` wrap, make the release act once and never report the
  stopped walk.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, structure, grid,
         antenna, crossings, equiv, mutants, macros, electrical (19 of 19),
         parasitics, slack (42 of 42), corners, power, exceptions,
         constrained, clocks (16 of 16), sdc, gatesim (22 of 22), routing,
         ir, rtl, lvs, drc (main rules)
   N/A   frozen, rebuilt, levels, faults
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   OPEN  goals        4 of 5 items passed
         fail power_mw: 77.791 (at most 48)
   SIGNOFF OPEN xtc (not signed off): 28 passed; open: goals; not applicable:
         frozen, rebuilt, levels, faults, record

The run took 42 minutes. Every figure that ``--record`` writes equals
release 1.2's, so ``runs/signoff.csv`` is unchanged: setup +0.041 ns at slow,
hold +0.066 ns at fast, 77.79 mW on the workload test, 129,477 timed
endpoints and 10 excepted ones. The workload run's stimulus did not change,
so neither did the activity that the power check reads. ``make signoff``
then ended, as on release 1.2, with the clock report's one failing item,
list SRAM 1's lead of 0.262 ns against its read registers (0.30 ns planned),
which ``signoff/pending`` lists with the power goal, the cell count and the
overflow. The scan shift check, the reset check, the rule report and the
utilization report passed.

Testbench figures
-----------------

=========================================  ===================  ===================
Figure                                     ``release-1.2``      ``release-1.3``
=========================================  ===================  ===================
bench runs, simulation time together (s)   15.4                 19.6
bench check, build included (s)            30.9                 43.9
coverage, lines / branches (%)             98.635 / 98.294      98.635 / 98.976
mutants, first draw, all / control         29 of 30 / 18 of 20  30 of 30 / 18 of 20
first draw survivors                       14, 103, 105         103, 105
gate-level runs, sign-off's check (s)      985                  2,147
=========================================  ===================  ===================

The simulation times are the sign-off command's own (``rtl_simulation_s``),
and the bench's runs stay well under their 40 s. The gate-level check takes
twice as long because the bench now drives ``scan_en``. While no run wrote
it, the simulator held it constant and dropped the scan multiplexers of the
final netlist's 29,615 scan flops. With it live, run ``control`` on the
final netlist took 128 s against 30 s (trial builds of the same final
netlist, one writing only ``scan_en`` and one writing only ``scan_mode`` and
``scan_in``, 118 s and 29 s).

Mutant draws
------------

Mutants 103 and 105 still survive the sign-off command's first draw, which
counts the main testbench only. Mutant 103 is caught by the 3-lane bench's
failure test and cannot change an output at 5 lanes, and mutant 105 by the
counter proof's failure test (``tests/README.rst``, Mutant survivors).

A second draw, ``signoff run signoff/xtc.toml --only mutants --seed 2``, was
run for review on the testbench of release 1.2 (run ``probe-1``) and again on
that of release 1.3 (run ``probe-2``, commit e37a43f, whose testbench equals
the release's):

=============================  =========================  ====================
Figure                         ``probe-1``                ``probe-2``
=============================  =========================  ====================
all modules                    23 of 30, 76.7% (bar 85)   27 of 30, 90%
control logic                  17 of 20, 85% (bar 70)     17 of 20, 85%
survivors                      0, 4, 13, 15, 17, 20, 23,  13, 17, 20, 92, 95,
                               92, 95, 98                 98
=============================  =========================  ====================

Mutants 0, 4, 15 and 23 are now caught by the bench, and 92 and 98 by the
3-lane bench's and the counter proof's failure tests. Mutant 20 is
equivalent (the compare ``sum >= 4096`` depends on bits 12 and 13 alone),
and no legal input sequence shows 13, 17 or 95. The testbench notes give
the reasons.

Exceptions
----------

Release 1.2's exceptions covered 10 endpoints against release 1.1's 8. The
two reset exceptions of the functional mode, ``set_max_delay`` from the
reset inputs (``constraints/block.sdc``) and ``set_false_path -hold`` from
them (``constraints/func.sdc``), cover five endpoints each. On the final
layouts, read with the timer from the reset ports:

- ``u_core_reset.sync_stage1`` and ``u_cfg_reset.sync_stage1``, the D inputs
  of the two synchronizers;
- the A1 inputs of the two ``scan_mode`` bypass multiplexers, where the
  functional mode's case analysis ends the path;
- on release 1.2 only, ``ANTENNA_27/A``, the antenna diode that the router's
  antenna repair put on the net of ``rst_core_n``.

The diode pin is the one endpoint gained under each exception. It is a load
on the reset port's net with no timing check, so the reason written for both
exceptions, that the raw resets reach only the synchronizers while
``scan_mode`` is low, still holds, and both remain true exceptions.

Hand-off
--------

``make handoff`` wrote the 16 views into ``build/handoff`` from the final
stage's files, reused by their keys, and the view check and its failure test
passed:

.. code-block:: text

   views                      PASS  16 of 16 in build/handoff
   rule report                PASS  RULES PASS
   ports                      PASS  314 signal pins against 314 RTL ports
   pin shapes                 PASS  382 shapes of 316 pins within 0.005 um
   channels                   PASS  5236 rectangles on Metal4, 951 rectangles on Metal5
   arcs slow                  PASS  1240 arcs of 309 ports, largest difference 23.0 ps (limit 30)
   arcs typ                   PASS  1240 arcs of 309 ports, largest difference 22.9 ps (limit 30)
   arcs fast                  PASS  1240 arcs of 309 ports, largest difference 22.3 ps (limit 30)
   VIEWS PASS
   7 passed, 0 failed

Continuous integration (``.ci/run`` with an empty home folder) passed 13 of
13 steps on commit 1646c80 in 21 minutes with nothing else running. The four
new steps (the counter proof, the 3-lane bench and their failure tests) took
15 s of it, and the sign-off command's function checks 258 s.

Not run: the kit's extra DRC rules (``signoff/xtc.toml`` gives the reason).
