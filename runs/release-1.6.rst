Release 1.6
===========

Run ``release-1.6`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff`` and ``make worst-paths`` on both sign-off out
folders, in a clean clone, with every stage built from an empty folder. The
flow and the ECO chain were built at commit de5c3da, and the sign-off runs
and own checks at commit 66a7190, whose changes since de5c3da are the
testbench patch, records and documents, so every stage of the second make
was up to date by its content key. The base sign-off took 64 minutes and the
ECO's 60 minutes. The ECO chain (tap search and proof, tap timing, spare
assignment, the ECO stage and its finishing stage) took about 8 minutes at 8
threads.

What changed from release 1.5
-----------------------------

- The ``SATURATED`` register at ``0x0040`` shows which lanes wrote a clamped
  result into their FIFO since the last ``COUNT_CLEAR`` (Sheratan-XTC
  interface, Register map and Saturation flags). It is made in the metal
  layers alone on release 1.5's layout, with 110 spare cells in 34 groups,
  6 flops among them (Sheratan-XTC specification, Revision 1.6).
- The RTL, testbench and cases of release 1.5 are unchanged. The change to
  them is ``eco/saturated.patch``, applied by ``make eco-source`` to a copy in
  ``build/eco/src``, and its own configuration ``signoff/xtc_eco.toml`` signs
  off the change.
- Both configurations feed the grid at the 332 and 330 crossings of the
  chip's assumed TopMetal2 straps with the block's TopMetal1 straps
  (``signoff/xtc_feed.toml``, run ``feed-1``), in place of each strap's whole
  length.

Sign-off
--------

Release 1.5's layout, ``signoff/xtc.toml``:

.. code-block:: text

   PASS  lock, design, size, bench (15 of 15), coverage, placement, structure,
         grid, antenna, crossings, equiv, mutants (30 of 30, control 18 of 20),
         macros, parasitics, electrical (19 of 19), corners, slack (42 of 42),
         exceptions, constrained, clocks (16 of 16), sdc, power, rtl,
         gatesim (22 of 22), ir, drc (main rules), routing, lvs, goals
   N/A   record       figures written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change's layout, ``signoff/xtc_eco.toml``:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), coverage, placement, structure,
         grid, antenna, crossings, equiv, mutants (30 of 30, control 18 of 20),
         macros, parasitics, electrical (19 of 19), corners, slack (42 of 42),
         frozen (11 of 11), exceptions, constrained, clocks (16 of 16), sdc,
         power, rtl, gatesim (24 of 24), ir, drc (main rules), routing, lvs
   PASS  goals        9 of 9 items passed
         power_mw pass 45.645 (at most 48)
         cells_added, cells_removed, cells_resized, cells_moved pass 0 (at most 0)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make handoff`` built the views of the change's layout, and the view check
passed (VIEWS PASS, 18 of 18, the spare list with 110 spares in use as the
netlist shows, largest Liberty arc difference 22.5 ps) with its failure test
(10 passed, 0 failed). The own checks of ``make signoff`` passed on both
layouts: scan shift
through all 16 chains (1,867 and 1,868 flops), known control outputs after
reset on the RTL and the synthesized netlist (the patched RTL and its
netlist for the change), the clock report, the rule report and the
utilization report.

Frozen
------

The frozen table starts from release 1.5's final DEF and keeps its ports,
placement, base layers, pins, pin order, outline and clock tree, and the
layers TopVia1, TopMetal1, TopVia2 and TopMetal2:

=================================  ===========================================
Item or figure                     ``release-1.6``
=================================  ===========================================
ports, placement, base_layers,     0 changes each
pins, pin_order, outline,
clock_tree
TopVia1, TopMetal1, TopVia2,       0 changes each
TopMetal2
``cells_added``                    0
``cells_removed``                  0
``cells_resized``                  0
``cells_moved``                    0
``nets_rerouted``                  263
=================================  ===========================================

The change needs Metal1 to Metal5 and Via1 to Via4, which the table
therefore leaves out (Sheratan-XTC specification, Revision 1.6, Layers).

The ECO stage's own comparison of the wiring found 263 nets changed,
8 of them moved by the router beside the change, and no clock or supply
net among them.

Figures
-------

==============================================  ================  =======================
Figure                                          release 1.5's     the change's layout
                                                layout (``xtc``)  (``xtc_eco``)
==============================================  ================  =======================
setup at sign-off, slow, functional             +0.228 ns         +0.229 ns
hold at sign-off, fast, functional              +0.078 ns         +0.078 ns
setup / hold at sign-off, shift mode            +16.17 / +0.078   +16.17 / +0.078
power on the workload test                      45.63 mW          45.65 mW
of which clock network                          16.77 mW          16.79 mW
timed endpoints                                 160,191           160,215
``clk_core`` skew over all sinks, slow / fast   0.535 / 0.263     0.535 / 0.263 ns
latest register, slow                           2.887 ns          2.887 ns
``clk_cfg`` mean less ``clk_core`` mean         +0.005 / -0.005   +0.005 / -0.005
port register skew, slow                        0.124 ns          0.124 ns
register clock pin slew, typical                79.5 ps           79.5 ps
coverage, lines / branches                      98.634 / 98.969   98.657 / 98.986%
mutants of the draw, control mutants            30 of 30, 18/20   30 of 30, 18/20
synthesized cells                               100,409           100,369 (patched RTL)
placed standard cells (utilization report)      141,478           141,478
static IR drop, ``VDD`` / ``VSS``, chip feeds   0.073 / 0.076%    0.073 / 0.076%
==============================================  ================  =======================

The bench figures are release 1.5's on both: ``window_cycles`` 256 and
``tail_cycles`` 13. The patched bench adds the ``saturated`` run (16 bench
items and 24 gate-level items against 15 and 22).
Synthesis of the patched RTL gives 40 fewer cells than the base's; the
layout keeps release 1.5's cells. Why the timed endpoints rose by 24 was not
traced.

New paths
---------

``make worst-paths WORST_SIGNOFF=build/signoff/xtc_eco
WORST_ECO_PLAN=build/eco/eco_plan.csv`` reads sign-off's layout, parasitics
and constraints of the change, one corner a session. One path a group:

.. code-block:: text

   group            check     slack  start                                         end
   eco_select       setup    +1.038  g_lane[1].u_lane.own_sample[1][1]/Q           spare_051_sdfrbpq_1_12/D
   eco_clear        setup    +3.190  spare_080_sdfrbpq_1_13/Q                      spare_049_sdfrbpq_1_13/D
   eco_flag_read    setup    +3.882  spare_049_sdfrbpq_1_13/Q                      u_regs.ack_rdata[4]/D
   eco_read         setup    +1.730  u_axil.request_address[11]/Q                  u_regs.ack_rdata[4]/D
   eco_write_clear  setup    +2.216  u_axil.request_address[7]/Q                   spare_080_sdfrbpq_1_13/D
   eco_reset        setup    +1.667  u_core_reset.sync_stage2/Q                    spare_124_sdfrbpq_1_12/RESET_B
   eco_select       hold     +0.304  spare_084_sdfrbpq_1_13/Q                      spare_084_sdfrbpq_1_13/D
   eco_clear        hold     +0.416  spare_080_sdfrbpq_1_13/Q                      spare_124_sdfrbpq_1_12/D
   eco_flag_read    hold     +0.366  spare_124_sdfrbpq_1_12/Q                      u_regs.ack_rdata[3]/D
   eco_read         hold     +0.366  spare_124_sdfrbpq_1_12/Q                      u_regs.ack_rdata[3]/D
   eco_write_clear  hold     +0.529  u_axil.request_address[13]/Q                  spare_080_sdfrbpq_1_13/D
   eco_reset        hold     +0.910  u_core_reset.sync_stage2/Q                    spare_049_sdfrbpq_1_13/RESET_B

Setup is at the slow corner and hold at the fast one; ``eco_reset`` is the
recovery and removal of the six flops. The groups of release 1.5, read on
both layouts in the same run:

=================  ================  ==================
Group, setup slow  release 1.5's     the change's
=================  ================  ==================
SRAM read          +0.266            +0.267
lanes              +0.250            +0.239
output sequencer   +0.228            +0.229
walk               +1.039            +1.009
control port       +3.262            +3.258
hub inputs         +0.607            +0.607
hub outputs        +1.016            +1.054
hold, fast         +0.078            +0.078
=================  ================  ==================

The lanes and the walk lose 11 and 30 ps to the loads that the taps add, and
the worst path of the design stays the output sequencer's. The hub output
row is a bound whose reference register differs from sign-off's, as on
release 1.5.

The worst path into a flag starts at a lane's own-sample or accumulator
register, runs through the S8 subtraction to the saturation select, and then
through the sample's NOR2, its BUF4, a NAND2, the O21AI and the A22OI. Its
hold figure is the flag's own feedback through the A21OI and the A22OI.
The read data paths are limited by the request address decode from
``clk_cfg``, as on release 1.5, and not by the flags, which arrive with more
than 3.8 ns to spare.

IR drop at the chip's feed points
---------------------------------

==============================  ==============================  ==============================
Rail                            release 1.5's layout            the change's layout
==============================  ==============================  ==============================
``VDD``, 332 feed points        0.073% (0.881 mV) at            0.073% (0.881 mV) at
                                ``clkbuf_leaf_0_clk_core``      ``clkbuf_leaf_0_clk_core``
``VSS``, 330 feed points        0.076% (0.912 mV) at            0.076% (0.913 mV) at
                                ``clkbuf_leaf_0_clk_core``      ``rebuffer37590``
==============================  ==============================  ==============================

Sign-off feeds each rail at the crossings of the chip's assumed TopMetal2
straps (30 um wide, a ``VDD`` and a ``VSS`` strap every 200 um, Sheratan-XTC
integration notes, Supplies) with the block's TopMetal1 straps, as ideal
supplies. The chip's own drop from its pads to those crossings adds to these
figures within the same 3%.

Open
----

Two items stay in ``signoff/pending`` with their figures: 141,478 placed
standard cells against the specification's estimate of about 105,000 (the
plan derives about 141,500 with the spares), and 127 tracks of global route
overflow on release 1.5's layout, which the detailed router clears. The kit's
extra DRC rules were not run on either layout (reason in the
configurations), and density was not checked. The path from ``scan_en``
through its gate with ``scan_mode`` to the clock gates' test enables is timed
in no sign-off mode, as on release 1.5.
