Tree latency of the repaired RTL
================================

With the five port repairs and the FIFO head tag in the RTL, the flow at
c80103b (``clock-0``) built a tree about 0.2 ns later than the same flow
had built for release 1.6's RTL on ``grid-6``, and the clock report failed
on the routed layout:

.. code-block:: text

   insertion    FAIL  slow clk_core latest sink 3.265 ns with the late derate (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 0.752 ns between late arrivals (0.6 allowed)
   derate       PASS  slow clk_core latest sink g_bank[2].u_bank.read_data[10]$_DFF_P_/CLK
                      3.109 ns nominal, 3.265 derated (1.050 times)
   match        FAIL  fast clk_cfg mean less clk_core mean -0.128 ns (0.1 allowed)

``clock-0``'s tree stage at six threads gave the same clock report, line for
line, as an eight-thread build of the same flow, whose routing stage and
routed repair give the ``clock-0`` figures below. Every run here keeps
that placement (timing-driven, 2_place.def unchanged) and starts at the tree
stage.

Cause
-----

Every register clock path was traced from its pin to the ``clk_core`` port
on the tree stage databases of ``grid-6`` and ``clock-0``, with the
arrival at every clock gate. The gated trees below the lane write gates are
no slower than before (1.27 ns from a write gate's clock pin to its latest
register, against 1.32 ns), but the ungated tree reaches them later, at
1.36 to 1.49 ns against 1.12 to 1.17 ns, through eight trunk buffers
instead of five. Its buffers drive 1.6 to 1.9 loads each against 2.4 to 2.9,
and the tree builder reports that it joined far cells in twos. The FIFO
write branches are the longest gated branches, so the builder balances
every other register to them, and the latest write gate copy sets the
latency of the whole tree.

The lane FIFOs are placed in several pieces each in ``clock-0``. Groups of
600 um then gave 47 lane write gate copies spread over the south half of
the core, against 26 on ``grid-6``, each an early sink of the ungated tree.
Tree stage trials on the same placement, with only the write gate span
changed (tree builder figures, placement wires):

==========================  ===========  ==================  ============
Write gate span             copies       latency             mean
==========================  ===========  ==================  ============
no gate copies at all       0            2.619 to 2.791 ns   2.722 ns
300 um                      133          2.535 to 2.711 ns   2.633 ns
600 um (``clock-0``)        47           2.448 to 2.638 ns   2.581 ns
900 um                      27           2.493 to 2.689 ns   2.609 ns
1200 um                     19           2.277 to 2.444 ns   2.376 ns
2400 um                     8            2.239 to 2.406 ns   2.339 ns
==========================  ===========  ==================  ============

The latency does not fall steadily with the number of copies (900 um is as
late as 600 um), so the span was taken from the trials and not from a
model of the builder. At 1200 um the gated tree below a write gate is
longer (1.41 ns to its last register), but the trunk reaches the 19 copies
early enough that every register comes 0.2 ns sooner.

``clk_cfg`` passes its port through a chain of 19 to 20 buffers, which
carries most of its insertion delay. On the tree stage database a
``buf_2`` chain slowed by 2.35 from the fast to the slow corner, the
``clk_core`` tree by 2.2, so a chain matched at slow came out early at
fast. Changing the chain's cells in place gave these offsets from the
``clk_core`` mean (placement wires):

=================  =============  =============
Chain cells        slow           fast
=================  =============  =============
``buf_2``          +0.052 ns      -0.034 ns
``buf_8``          -0.074 ns      -0.060 ns
``buf_16``         -0.071 ns      -0.038 ns
=================  =============  =============

A ``buf_8`` chain moves both corners together, so the match can centre
them.

Fix
---

- ``cts_lane_gate_span`` 600 to 1200 um, ``cts_match_buffer`` ``buf_2`` to
  ``buf_8`` (``clock-1``, 5fec432 less its routed repair change).
- The routed repair runs another round while a register lies over
  ``eco_capture_latest`` after routing (``clock-2``, 5fec432). On ``clock-1`` the
  latest register was a bank 2 read register at 2.818 ns, 0.209 ns of it in
  a read register delay buffer that drives four registers, and the repair
  had stopped after its first round because setup met its target. On
  ``clock-2`` rounds 2 to 4 took three more delay buffers off. The 10
  registers still over 2.8 ns after round 4 carry no delay buffer, so the
  repair ran all four rounds.

Every run is ``make final THREADS=6 -o synth`` on the same placement, then
``make clocks-final THREADS=6 -o final``.

Result
------

.. code-block:: text

   tree stage: slow clk_core registers 30173 insertion 2.391 to 2.718 mean 2.529 skew 0.327
   global route: usage 41.67%, overflow 2612 over the adjusted capacity (worst edge 5 horizontal, 9 vertical)
   subtree balance: 288 subtrees, registers 2.387 to 2.703 ns, target 2.650 ns, step 0.120 ns, 75 buffers at 74 heads
   extracted slow max worst slack 0.083 ns, extracted fast min worst slack 0.087 ns
   insertion    PASS  slow clk_core latest sink 2.951 ns with the late derate (3.0 allowed)
   skew         PASS  slow clk_core over all sinks 0.507 ns between late arrivals (0.6 allowed)
   derate       PASS  slow clk_core latest sink u_out_seq.g_fifo[1].u_fifo.g_entry[0].entry[3]$_DFF_P_/CLK
                      2.811 ns nominal, 2.951 derated (1.050 times)
   match        PASS  slow clk_cfg mean less clk_core mean -0.036 ns (0.1 allowed)
   match        PASS  fast clk_cfg mean less clk_core mean -0.062 ns (0.1 allowed)

============================================  =================  =================  =================
Figure                                        ``clock-0``        ``clock-1``        ``clock-2``
============================================  =================  =================  =================
lane write gate copies                        47                 19                 19
gate instances on the ungated tree            195                167                167
tree stage registers, slow (global routes)    2.574 to 3.448     2.391 to 2.718     same
tree stage mean / skew                        2.717 / 0.874      2.529 / 0.327      same
subtree balance, first round                  0 buffers          75 buffers         same
global route overflow (tracks)                2,885              2,612              2,612
registers over 2.8 ns, repair's first trim    4,863              23                 23
setup, routed repair (slow)                   +0.012 ns          +0.087 ns          +0.083 ns
hold, routed repair (fast)                    +0.063 ns          +0.087 ns          +0.087 ns
router violations                             0                  0                  0
latest sink, slow, derated / nominal          3.265 / 3.109      2.958 / 2.818      2.951 / 2.811
skew, slow, derated                           0.752 ns           0.514 ns           0.507 ns
clk_cfg match, slow / fast                    -0.015 / -0.128    -0.036 / -0.062    -0.036 / -0.062
clock report                                  FAIL               PASS               PASS
============================================  =================  =================  =================

Not checked
-----------

The router's wiring check found no open or dead end on either routed
layout, and the rule report passes on ``clock-2`` (clock trunk 2.32% off
Metal4 and Metal5, no shape on a reserved track).

The latest sink keeps 0.049 ns under 3.0 ns, about the 0.053 ns by which
sign-off's extraction has read paths worse than the flow's, so sign-off's
clock figure may still fail. It is a FIFO entry register on the tree's own
path (a write gate copy at the west edge of the core, then a ``buf_2``
leaf and an entry gate copy), with no delay buffer that the repair could
take off.

A delay buffer that the routed repair takes off hands its input net to the
list of nets to route again as a database object, while the list holds
names, so that net is not routed again in its round. Round 4 of
``clock-2`` took one buffer off and routed no net again. The wiring check
found no open, and the step was left as it is.

The floorplan check, the view check, equivalence and sign-off were not run
on these layouts, and neither was the power check, for which the larger
gated trees below the 19 write gate copies toggle at the write gates' rate
and the ungated tree reaches 28 fewer gate instances. The span was chosen
on this placement, and a placement that keeps each FIFO in one piece needs
the trials again. Global route overflow stays at 2,612 tracks, which the
tree stage does not address.

With the FIFO entry clock weight
--------------------------------

The placement weight of ``place-3`` keeps each lane FIFO in one piece, and
with the 600 um span it gives 24 write gate copies, against 47 on
``clock-0``. That flow (5a9871c) is release 1.7's, and its tree stage put
the registers at 2.360 to 2.879 ns (mean 2.480 ns). ``clock-3`` adds this
record's settings to it (1200 um span, ``buf_8`` chain, the extra repair
rounds), ``make final THREADS=8`` on 5a9871c with 5fec432 merged:

=========================================  =====================  =====================
Figure                                     5a9871c (release 1.7)  ``clock-3``
=========================================  =====================  =====================
write gate copies                          24                     7
tree stage registers, slow                 2.360 to 2.879 ns      2.406 to 3.176 ns
global route overflow (tracks)             191                    159
setup, routed repair (slow)                +0.079 ns              +0.002 ns
hold, routed repair (fast)                 +0.082 ns              +0.077 ns
latest sink, slow, derated / nominal       2.991 / 2.849 ns       2.936 / 2.796 ns
skew, slow, derated                        0.567 ns               0.481 ns
clk_cfg match, slow / fast                 -0.037 / -0.089 ns     -0.042 / -0.012 ns
clock report                               PASS                   PASS
=========================================  =====================  =====================

``clock-3`` has more margin on every clock figure but 0.077 ns less setup,
and it ended when release 1.7's sign-off run of 5a9871c was already under
way. Release 1.7 therefore keeps the 600 um span, the ``buf_2`` chain and
the repair's stop rule of 5a9871c, and the flow at the head of the tree
is that of the release. The span was not tried again on the whole FIFOs, so
``clock-3`` is one point, not a trial of the span.
