Release 1.7
===========

Run ``release-1.7`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff``, in a clean clone of commit 5a9871c, with every
stage built from an empty folder. The whole make took 52 minutes, 42 of
them in the sign-off command. The same commit's flow, built at eight threads
in another folder and at six threads on ``closure-2``, gave the same stage
summaries line for line, so the layout does not depend on the thread count.

What changed from release 1.6
-----------------------------

- The RTL holds the ``SATURATED`` register, which release 1.6 made in the
  metal layers, and the testbench and cases hold its tests. Every locked case
  file is unchanged: the clamped flags of the expected beats lie in new
  ``NAME.clamp.hex`` files.
- Five faults at the ports are mended, each with a testbench step that
  failed before (``fix-1``): the walk-finished test, a 3-bit window number
  and 73-bit FIFO entries, the raw port's plain valid and ready rule, the
  control port's handshake at ``rst_cfg_n``, and ``WINDOWS_OUT`` and the
  windows in flight at the ``cor_last`` load.
- The lane FIFO holds its head entry's tag in a register, which took the
  head checks off the read multiplexer (``fix-1``).
- The power grid has no Metal4 straps: the rails reach the TopMetal1 straps
  through via stacks, and the core's Metal5 straps stand every 201.6 um
  (``grid-1``).
- The clock report reads insertion delay and skew with the 5% late derate,
  and the clock schedule aims at the derated 3.0 ns (``grid-1``).
- Placement weights every lane FIFO entry's gated clock net, which keeps
  each FIFO in one piece under timing-driven placement (``place-3``).
- The sign-off limits carry the tail goals on the shortest list and the
  latest-closing list.
- The ECO stages of release 1.6 left the build and CI.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), coverage, placement, structure,
         grid, antenna, crossings, equiv, parasitics, electrical (19 of 19),
         mutants (draw 100%, control 17 of 20), corners, slack (42 of 42),
         macros, exceptions, constrained, clocks (16 of 16), sdc, power,
         gatesim (24 of 24), rtl, ir, lvs, drc (main rules), routing, goals (7 of 7)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed: scan shift through all 16 chains
(1,892 and 1,893 flops), known control outputs after reset on the RTL and
the synthesized netlist, the clock report, the rule report and the
utilization report. ``make handoff`` built the views, and the view check
passed (VIEWS PASS, 18 of 18, largest Liberty arc difference 23.0 ps, 1,812
spare cells in 129 groups, none in use) with its failure test (10 passed, 0
failed).

Figures
-------

==============================================  ===================  ===================
Figure                                          ``release-1.6``      ``release-1.7``
                                                (change's layout)
==============================================  ===================  ===================
setup at sign-off, slow, functional             +0.229 ns            +0.164 ns
hold at sign-off, fast                          +0.078 ns            +0.081 ns
setup / hold at sign-off, shift mode            +16.17 / +0.078      +17.75 / +0.081
timed endpoints                                 160,215              161,163
latest ``clk_core`` sink, slow, derated         3.031 ns             2.991 ns
latest ``clk_core`` sink, slow, nominal         2.887 ns             2.849 ns
skew over all sinks, slow, derated / nominal    0.562 / 0.535 ns     0.567 / 0.540 ns
skew over all sinks, fast                       0.263 ns             0.313 ns
``clk_cfg`` mean less ``clk_core`` mean         +0.005 / -0.005      -0.037 / -0.089
port register skew, slow                        0.124 ns             0.211 ns
register clock pin slew, typical                79.5 ps              110.7 ps
power on the workload test                      45.65 mW             45.48 mW
of which clock network                          16.79 mW             16.13 mW
static IR drop, ``VDD`` / ``VSS``, chip feeds   0.073 / 0.076%       0.139 / 0.130%
coverage, lines / branches                      98.657 / 98.986%     98.707 / 99.042%
synthesized cells (synthesis report)            100,369              103,079
placed standard cells (utilization report)      141,478              144,363
global route overflow                           127 tracks           191 tracks
utilization, final, without padding             70.2%                70.0%
==============================================  ===================  ===================

Release 1.6's clock figures are read without the derate in its own
record; the derated ones come from the clock report of 8e987ca on a
rebuild of that layout (``grid-0``). The bench figures are unchanged:
``window_cycles`` 256, ``tail_cycles`` 13, ``tail_short_cycles`` -33 and
``tail_latest_cycles`` -38, with 213 for both short lists at the reset
values of ``WALK_LEAD`` and ``WALK_STEP``, which the limits do not judge.

The IR drop doubled because the rails now reach the TopMetal1 straps only
through via stacks, one under each strap crossing, where release 1.6's
Metal4 straps joined every rail every 48 um. The worst pins lie on rails
whose stack was left out within 40 um of an SRAM side.

Flow figures
------------

``make path-report`` on the same flow (worst slack of each group, flow
constraints, extracted):

.. code-block:: text

   cor_ready to the output register   slow   setup     +0.145  u_out_seq.g_fifo[1].u_fifo.head_tag[2]$_DFFE_PP0P_/D
   SRAM read stage                    slow   setup     +0.183  g_bank[2].u_bank.read_data[0]$_DFF_P_/D
   gather stage, to the lane operands slow   setup     +0.364  u_gather.lane_operand[287]$_DFF_P_/D
   raw stream inputs                  fast   hold      +0.097  u_raw_writer.pin_tag[5]$_DFF_P_/D
   control port                       fast   hold      +0.082  u_axil.request_address[13]$_DFFE_PP0P_/D

The clock report with the derate:

.. code-block:: text

   insertion    PASS  slow clk_core latest sink 2.991 ns with the late derate (3.0 allowed)
   skew         PASS  slow clk_core over all sinks 0.567 ns between late arrivals (0.6 allowed); earliest early arrival 2.193 ns
   derate       PASS  slow clk_core latest sink spare_076_sdfrbpq_1_13/CLK 2.849 ns nominal, 2.991 derated (1.050 times)
   match        PASS  slow clk_cfg mean less clk_core mean -0.037 ns (0.1 allowed)

Worst paths
-----------

``make worst-paths WORST_SIGNOFF=build/signoff/xtc`` on sign-off's layout,
parasitics and constraints, one mode and corner a session, after the run:

.. code-block:: text

   group            mode  corner check    slack  start  end
   sram_read        func  slow setup   +0.188  g_bank[2].u_bank.u_high.u_macro/B_DOUT[0]  g_bank[2].u_bank.read_data[32]$_DFF_P_/D
   lanes            func  slow setup   +0.350  u_gather.lane_derivative[30]$_DFF_P_/Q  g_lane[3].u_lane.s5_derivative_low[1][15]$_DFF_P_/D
   output_sequencer func  slow setup   +0.163  cor_ready  u_out_seq.g_fifo[1].u_fifo.head_tag[5]$_DFFE_PP0P_/D
   walk             func  slow setup   +0.899  u_scheduler.first_row$_DFFE_PP1P_/Q  u_scheduler.walk_queue[2]$_DFF_PP0_/D
   control_port     func  slow setup   +3.335  u_regs.ack_toggle$_DFFE_PP0P_/Q  u_axil.cfg_rdata[27]$_DFFE_PP0P_/D
   hub_outputs      func  slow setup   +0.707  u_out_seq.cor_tag[10]$_DFFE_PP0P_/Q  cor_tag[10]
   all              func  fast hold    +0.081  cfg_awaddr[13]  u_axil.request_address[13]$_DFFE_PP0P_/D
   all              shift slow setup  +17.755  scan_lockup_0/Q  g_lane[4].u_lane.s6_sum[1][21]$_DFF_P_/SCD
   scan_en          shift slow setup  +18.350  scan_en  u_out_seq.g_fifo[2].u_fifo.g_entry[53].entry[69]$_DFF_P_/SCE
   scan_en          shift fast hold    +0.910  scan_en  u_gather.lane_row[0]$_DFF_P_/SCE
   lockup_in        shift fast hold    +0.182  u_axil.cfg_bresp[1]$_DFFE_PP0P_/Q  scan_lockup_0/D

The worst functional path runs from ``cor_ready`` through the output
register's load and a FIFO's pop into a head tag register.

Not run or weak
---------------

- The kit's extra DRC rules and density, as on every release of this size.
- The latest sink has 9 ps under 3.0 ns, the fast ``clk_cfg`` match 0.011 ns
  inside its limit and the derated skew 0.033 ns. Trial ``clock-3`` had
  more room on all three and 0.077 ns less setup, and came after this run
  had started (``clock-1``).
- The raw stream's input registers lie up to 1.6 mm from their pins, and a
  ``raw_data`` pin carries up to 0.361 pF, against 0.028 pF on release 1.5.
