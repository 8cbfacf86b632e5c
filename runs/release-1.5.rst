Release 1.5
===========

Run ``release-1.5`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
followed by ``make handoff`` and ``make worst-paths``, in a clean clone at
commit d5dd5dc, with every stage built from an empty folder. The make took 67 minutes, 10 of them for the flow and the rest for the sign-off command and the own checks; ``make handoff`` took 3 minutes. The
layout equals trial ``spare-4``'s, which ran the same flow at 6 threads (the
same routed repair, clock report and worst paths).

What changed from release 1.4
-----------------------------

- Placement lays out 129 groups of spare cells after its first global
  placement, each within 210 um of every standard cell near it without
  crossing an SRAM, with inputs held by tie cells and outputs open. The tree
  stage hangs the 262 spare flops on the nearest clock leaf of their domain
  with room, and they are on the scan chains. The floorplan check holds the
  groups' reach, and the hand-off lists them (``runs/spare-1-spare-cells.rst``).
- The shift mode leaves ``scan_en`` free with the 16 ns port budget, so
  sign-off times the ``scan_en`` tree and the capture cycle.
- The lockup latch takes the launching ``clk_cfg`` flop's leaf clock and is
  open while that clock is low (review finding G4).

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench (15 of 15), coverage, placement, structure,
         grid, antenna, crossings, equiv, mutants (30 of 30, control 18 of 20),
         macros, parasitics, electrical (19 of 19), corners, slack (42 of 42),
         exceptions, constrained, clocks (16 of 16), sdc, power, rtl,
         gatesim (22 of 22), ir, drc (main rules), routing, lvs
   PASS  goals        5 of 5 items passed
         power_mw pass 45.628 (at most 48)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed: scan shift through all 16 chains
(1,867 and 1,868 flops, the 262 spare flops included), known control outputs
after reset on the RTL and the netlist, the clock report, the rule report
and the utilization report (``ci: 6 passed, 0 failed``). The floorplan check
passed on the placement and tree databases (129 spare groups, every cell
within 210 um of one). ``make handoff`` built the views, and the view check
passed (VIEWS PASS, spare list and scan order included, largest Liberty arc
difference 22.5 ps) with its failure test (9 passed, 0 failed).

Figures
-------

=============================================  ===============  ===============
Figure                                         ``release-1.4``  ``release-1.5``
=============================================  ===============  ===============
power on the workload test                     45.40 mW         45.63 mW
of which clock network                         16.87 mW         16.77 mW
of which spare cells (per instance)            \-               0.38 mW
setup at sign-off, slow, functional            +0.219 ns        +0.228 ns
hold at sign-off, fast, functional             +0.083 ns        +0.078 ns
setup / hold at sign-off, shift mode           +18.05 / +0.083  +16.17 / +0.078
``scan_en`` setup, slow / hold, fast           not timed        +18.47 / +0.949
``clk_core`` skew over all sinks, slow / fast  0.535 / 0.297    0.535 / 0.263 ns
latest register, slow                          2.810 ns         2.887 ns
``clk_cfg`` mean less ``clk_core`` mean        +0.013 / -0.078  +0.005 / -0.005
port register skew, slow                       0.151 ns         0.124 ns
register clock pin slew, typical               101.7 ps         79.5 ps
SRAMs with their planned lead, slow            13 of 13         13 of 13
subtree balance delay buffers                  807              346
hold buffers (on scan inputs)                  440 (28)         325 (14)
spare groups, spare cells                      none             129, 1,810
placed standard cells                          138,562          141,478
global route overflow                          176 tracks       127 tracks
static IR drop, ``VDD`` / ``VSS``              0.078 / 0.086%   0.072 / 0.075%
timed endpoints, excepted                      129,924, 8       160,191, 8
=============================================  ===============  ===============

The bench figures are unchanged: ``window_cycles`` 256, ``tail_cycles`` 13.
Coverage reads 98.634% of lines and 98.969% of branches. The mutant check
caught all 30 mutants of its draw and 18 of the 20 control mutants, as on
release 1.4. The timed endpoints rose by 30,267 because the shift mode now
times every scan enable pin and the capture cycle. The release 1.4 shift
figures are those of its sign-off run with ``scan_en`` held high. The SRAM
leads at slow lie between 0.207 and 0.415 ns (0.15 ns planned).

Lockup crossing
---------------

Chain 0 passes from its last ``clk_cfg`` flop to its first ``clk_core`` flop
through ``scan_lockup_0``. On release 1.4 the latch hung on a ``clk_core``
leaf, so its input was held against a ``clk_core`` edge while the launching
flop sat on the ``clk_cfg`` tree, and the two trees' difference decided the
margin. On release 1.5 the latch hangs on the launching flop's own leaf, so
its input is held against the same edge on the same leaf, and the
``clk_core`` flop after it receives the bit when the latch opens half a test
clock after launch. Slacks of the shift mode from sign-off's timing reports
(``sta.tsv`` of each corner):

==================================  ===============  ===============  ===============  ===============
Crossing, shift mode (ns)           hold, slow       hold, fast       setup, slow      setup, fast
==================================  ===============  ===============  ===============  ===============
flop to latch, ``release-1.4``      +0.843           +0.197           +18.287          +19.299
flop to latch, ``release-1.5``      +0.454           +0.161           +19.416          +19.644
latch to flop, ``release-1.4``      +21.024          +20.361          +18.359          +19.262
latch to flop, ``release-1.5``      +22.606          +20.794          +16.175          +18.557
==================================  ===============  ===============  ===============  ===============

The flops are ``u_axil.request_wdata[9]`` and ``g_bank[1].u_bank.read_data[59]``
on release 1.4, and the spare flop ``spare_072_sdfrbpq_1_14`` and
``g_lane[0].u_lane.accumulator[0][21]`` on release 1.5. The hold into the
``clk_core`` flop is about half the 40 ns test clock on both, since in
either scheme the latch opens at a falling edge. What changed is the latch's
input: its hold no longer rests on the match of two trees but on the
launching flop's clock-to-output against a pin of the same leaf, which is
why it reads a little less at both corners. The scan shift check through all
16 chains passed on the final layout.

Open
----

Two items stay in ``signoff/pending`` with their figures: 141,478 placed
standard cells against the specification's estimate of about 105,000 (the
plan derives about 141,500 with the spares), and 127 tracks of global route
overflow, which the detailed router clears. The overflow's cause on release
1.4, the output sequencer's FIFO 1 spilling past bank 2 into the strip at the
core's east edge, is found (``runs/overflow-1-bank-2-strip.rst``); no fix was
kept, and where the 127 tracks of this release lie was not mapped. The kit's
extra DRC rules were not run (reason in ``signoff/xtc.toml``), and density
was not checked. The path from ``scan_en`` through its gate with
``scan_mode`` to the clock gates' test enables is timed in no sign-off mode,
since each mode holds one of the two signals; the flow constraints hold it
to 25 ns.

Worst paths
-----------

``make worst-paths`` reads sign-off's layout, parasitics and constraints, one
mode and corner a session. Functional mode, setup at the slow corner, one
path a group:

.. code-block:: text

   group            check     slack  start                                         end
   sram_read        setup    +0.266  g_bank[3].u_bank.u_high.u_macro/B_DOUT[25]    g_bank[3].u_bank.read_data[57]/D
   lanes            setup    +0.250  u_gather.lane_signal[31]/Q                    g_lane[3].u_lane.s5_signal_low[2][14]/D
   output_sequencer setup    +0.228  u_out_seq.g_fifo[1]...g_byte[2].read_select[1]/Q  u_out_seq.cor_data[16]/D
   walk             setup    +1.039  u_scheduler.threshold[1]/Q                    u_scheduler.walk_queue[2]/D
   control_port     setup    +3.262  u_regs.ack_error/Q                            u_axil.cfg_rdata[20]/D
   hub_inputs       setup    +0.607  cor_ready                                     u_out_seq.g_fifo[4]...read_select[0]/D
   hub_outputs      setup    +1.016  u_out_seq.cor_data[49]/Q                      cor_data[49]

The report's internal paths agree with sign-off's timing reports to within
1 ps (+0.228 ns on the output sequencer in both). Its port paths do not: the
constraints count port budgets from the register nearest the mean clock
arrival, and the report's own session picked another register than sign-off
did, so hub outputs read +1.016 ns there and +1.205 ns in sign-off at the
same pin. The port rows are therefore a bound, and sign-off's own figure
stands.

What limits each:

- SRAM read: the SRAM's clock-to-output (5.56 ns at slow, ``B_CLK`` to
  ``B_DOUT``) and the read register's 0.32 ns setup. The SRAM schedule puts
  the SRAM clock ahead of its read registers, and the 5% derate takes most
  of that lead back (SRAM clock at 2.646 ns late, register clock at 2.634 ns
  early).

  .. code-block:: text

          0.001    2.646 ^ g_bank[3].u_bank.u_high.u_macro/B_CLK
          5.557    8.202 ^ g_bank[3].u_bank.u_high.u_macro/B_DOUT[25]
          0.002    8.884 ^ g_bank[3].u_bank.read_data[57]$_DFF_P_/CLK
         -0.323    8.469   library setup time
                   0.266   slack (MET)

- Lanes: the carry chain of the signal product into S5, and its last
  ``sg13g2_xnor2_1``, which drives 94 fF of wire to the register at 1.2 ns of
  slew.

  .. code-block:: text

          0.242    6.952 ^ _133373_/Y (sg13g2_a21oi_1)
          1.057    8.009 ^ _133374_/Y (sg13g2_xnor2_1)     0.094 pF, slew 1.215
         -0.595    8.280   library setup time
                   0.250   slack (MET)

- Output sequencer: the FIFO read multiplexer (``a22oi``, ``nand4``, ``nor4``)
  from the read select into the output register, with a ``sg13g2_nand2b_1``
  and a ``sg13g2_buf_1`` each driving about 0.1 pF across the sequencer.

  .. code-block:: text

          0.846    6.524 v _114640_/Y (sg13g2_nand2b_1)      0.100 pF
          0.529    7.479 ^ rebuffer49541/X (sg13g2_buf_1)    0.076 pF
         -0.364    8.299   library setup time
                   0.228   slack (MET)

- Walk: the threshold compare into the walk queue, 1 ns to spare.
- Control port: register read data into the ``clk_cfg`` read data register,
  timed over a ``clk_core`` to ``clk_cfg`` crossing of one ``clk_core``
  cycle; 3.3 ns to spare.
- Hub inputs: ``cor_ready``'s 2.5 ns budget and its fan-out through inverter
  trees to the FIFO read selects.
- Hub outputs: the output register's ``Q`` drives 0.139 pF through a
  ``sg13g2_buf_1`` (0.96 and 0.92 ns) to the pin, within the 2.5 ns budget.

Hold at the fast corner, and the ``scan_en`` paths of the shift mode:

.. code-block:: text

   mode   check         slack  start              end
   func   hold         +0.078  scan_in[6]         g_lane[1].u_lane.accumulator[0][10]/SCD
   shift  hold         +0.078  scan_in[6]         g_lane[1].u_lane.accumulator[0][10]/SCD
   shift  hold capture +0.085  cfg_wdata[8]       u_axil.request_wdata[8]/D
   shift  setup scan_en +18.470 scan_en           g_lane[3].u_lane.s5_signal_low[2][16]/SCE
   shift  hold scan_en  +0.949 scan_en            g_lane[2].u_lane.s5_derivative_low[2][0]/SCE
   shift  setup worst  +16.176 scan_lockup_0/Q    g_lane[0].u_lane.accumulator[0][21]/SCD

- Hold in both modes: a scan input port with its minimum input delay of 0
  counted from the mean clock arrival, into a register clocked 0.095 ns
  after the mean at fast (1.247 ns against 1.152 ns); the hold repair left
  0.078 ns.
- Capture hold in the shift mode: ``cfg_wdata[8]`` into the control port's
  write data register, the same kind of port path on ``clk_cfg``.
- ``scan_en`` setup: the 16 ns input budget from the mean arrival, then 4.5 ns
  of tree to an S5 scan enable pin, whose setup time is 0.49 ns.
- ``scan_en`` hold: the tree's own delay, about 1.1 ns at fast, against the
  capturing leaf 0.21 ns after the mean.
- Worst setup of the shift mode: the lockup latch opens at the falling
  ``clk_cfg`` edge, 20 ns after launch, so the path from its output has the
  second half of the test clock.

Continuous integration
----------------------

``.ci/run`` in a fresh clone at d5dd5dc, with an empty ``HOME``, with no
other run on the machine: 13 of 13 steps passed in 18 minutes 13 seconds
(``ci: 13 passed, 0 failed``), the flow to the routed repair included.
