Scan chains in clock tree order
===============================

Runs ``scan-1`` and ``scan-2`` take release 1.3's synthesis and floorplan
and build placement, the tree stage, routing, the repair on the routed
database, the finishing stage and the hand-off at 4 threads, with the
chains stitched by the tree stage. ``scan-1`` (commit 9db8af8) stitched no
chains at placement. ``scan-2`` (commit be9a091) keeps the placement stitch
by location as a first order, which the tree stage takes out and replaces.
The figures before are those of ``release-1.3``, read from its stage
databases with the same scripts.

Cause
-----

On release 1.3 placement stitched the 16 chains by location, after its first
global placement and before the clock trees existed. Neighbours in a FIFO bit
column belong to different entries, and each entry sits behind its own clock
gate copy, so most chain neighbours hung on different leaves or gate copies.
The flow constraints leave ``scan_en`` free, and the hold repairs of the tree,
routing and routed stages buffered those shift paths: 7,148 of the 7,661 hold
buffers of the final layout end on a scan input, and 4,156 of them hang
directly on a FIFO entry register.

Change
------

The tree stage stitches the chains after the SRAM schedule and before its
timing repair, in the order of the tree leaves, as the Sheratan-XTC plan
(Scan) describes: flops of one leaf follow each other, and subtrees on one
net follow each other from the latest mean clock arrival to the earliest,
the nearest first within 0.03 ns. The hand-off gains the scan order
``xtc_scan.csv``, which the view check follows through the netlist.

=========================================  ===============  ===========  ===========
Chain neighbours (29,599), tree stage      ``release-1.3``  ``scan-1``   ``scan-2``
=========================================  ===============  ===========  ===========
on one leaf                                3,134            22,663       22,677
later flop clocked over 20 ps later        6,473            888          829
chain wire by distance (m)                 1.08             1.54         1.54
=========================================  ===============  ===========  ===========

Placement stitch
----------------

``scan-1`` placed without chains. The early sign-off run on that placed DEF
passed what it judges:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 160 s
   PASS  sdc          21 of 21 items passed, 161 s
   SIGNOFF PARTIAL xtc (not signed off): 4 passed; not applicable: placement; ...

The placement changed without the chain wires (128,971 cells against
132,226), and so did the tree: the ``clk_core`` mean came out at 2.226 ns
against 2.054 ns at the tree stage. The subtree balance and the routed
repair then carried the latest register past the limit, and the clock report
of the final layout failed:

.. code-block:: text

   insertion    FAIL  slow clk_core latest sink 3.028 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 0.602 ns (0.6 allowed)

``scan-2`` therefore stitches by location at placement again. Its placed DEF
is identical to release 1.3's (same SHA-256), so the early run and the
floorplan check of the placed database are release 1.3's. The tree stage
disconnects every scan input and removes the lockup latch, the scan output
buffers and 371 buffers that only the first order used before it stitches.

Figures
-------

Hold buffers are counted by ``scripts/clock_figures.tcl`` on each stage's
database. Slacks are the flow's: estimated at the tree stage, extracted at
routing and after the routed repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.3``
     - ``scan-1``
     - ``scan-2``
   * - tree stage: hold buffers, on scan inputs
     - 806, 741
     - 89, 1
     - 89, 2
   * - tree stage: standard cells
     - 142,650
     - 144,400
     - 144,079
   * - tree stage: setup (TNS) / hold (ns)
     - -2.330 (-971.8) / -0.077
     - -0.657 (-11.3) / +0.006
     - -0.460 (-25.9) / -0.004
   * - routing: hold buffers, on scan inputs
     - 3,618, 3,355
     - 401, 18
     - 390, 35
   * - routing: standard cells
     - 149,115
     - 146,685
     - 149,522
   * - global route overflow (tracks)
     - 2,224
     - 2,282
     - 1,985
   * - routing: extracted setup (TNS) / hold (ns)
     - -0.464 (-3.243) / -0.017
     - -0.554 (-2.359) / +0.054
     - -0.203 (-0.961) / +0.051
   * - routed repair: hold buffers, on scan inputs
     - 7,661, 7,148
     - 610, 41
     - 696, 56
   * - routed repair: hold buffers on FIFO entry registers
     - 4,156
     - 23
     - 27
   * - routed repair: standard cells
     - 153,258
     - 148,041
     - 151,939
   * - routed repair: extracted setup / hold (ns)
     - +0.028 / +0.065
     - +0.093 / +0.057
     - +0.065 / +0.066
   * - routed repair rounds
     - 4
     - 1
     - 4
   * - final clock report, ``clk_core`` latest sink / skew, slow (ns)
     - 2.708 / 0.575
     - 3.028 / 0.602 (fail)
     - 2.837 / 0.636 (fail)

On ``scan-2`` the hold buffers fell by 6,965 but the standard cells only by
1,319. The setup repairs used the rest: the routed repair holds 3,327
``fanout`` buffers against 661 (751 of them below ``scan_en`` against 77),
2,446 more ``rebuffer`` and 645 more ``remap`` cells. Release 1.3's tree
stage ended its setup repair at -2.330 ns, on a path through an
``sg13g2_o21ai_1`` of 3.06 ns into ``u_out_seq.cor_data[54]``, so the stages' repairs took
different courses from the tree stage on, and this run does not tell how
much of the difference the chain order causes. Hold buffers on data inputs
rose from 342 to 444, and those on SRAM inputs went from 121 to 112.

Clock skew on the final layout
------------------------------

The final layout of ``scan-2`` misses the skew limit over all ``clk_core``
sinks at the slow corner by 36 ps:

.. code-block:: text

   slow   clk_core  registers   29517   2.234   2.552   2.837   0.603
   slow   clk_core  with SRAMs  29540   2.201   2.552   2.837   0.636
   insertion    PASS  slow clk_core latest sink 2.837 ns (3.0 allowed)
   skew         FAIL  slow clk_core over all sinks 0.636 ns (0.6 allowed)

The latest sink is ``u_list_store.entries[24]``, clocked behind one of the
10 delay buffers that the routed repair's first round gave failing captures
(release 1.3 needed one). Without it the latest register comes at 2.794 ns.
The SRAM clock lead had set its floor at 2.238 ns for a latest register of
2.738 ns earlier in the same round, and the bank SRAM ``g_bank[0]`` high
word stays at 2.201 ns. The failing captures are bounded by
``eco_capture_latest`` (2.9 ns) alone. A trial (``scan-3``) that also held
them to 0.5 ns after the earliest sink left setup at -0.012 ns after four
rounds, and the SRAM read rescue of the later rounds then took an SRAM
clock to 2.027 ns, for a skew of 0.772 ns. A second trial (``scan-4``) ran
the SRAM clock lead again after the failing captures of the first round. It
ended at setup +0.065 ns, but the lead step moved an SRAM clock to 2.115 ns
(list SRAM 0), and the skew over all sinks came out at 0.728 ns on
the repair's own extraction. Both trials were taken back, and the skew miss
of the project's clock report stays open. The sign-off command's
clock checks pass on the same layout (below). On release 1.3 the clock
report failed on list SRAM 1's lead instead (0.262 ns against 0.30 ns),
which ``scan-2`` meets with 0.336 ns.

Checks on ``scan-2``
--------------------

=================================================  ==================================
Check                                              Result
=================================================  ==================================
early sign-off run on the placed DEF               SIGNOFF PARTIAL, 4 passed
floorplan check, placed and tree databases         CHECK PASS, 16 chains of 1850 to
                                                   1851 flops; failure test 8 of 8
scan shift, tree stage and final layout            SCAN PASS; failure test 5 of 5
route check                                        ROUTE PASS
rule report                                        RULES PASS
view check of the hand-off                         VIEWS PASS, scan order of 16
                                                   chains; failure test 8 of 8
utilization, final layout                          UTILIZATION PASS, 71.3% without
                                                   padding
clock report, final layout                         CLOCKS FAIL, skew as above
=================================================  ==================================

Every SRAM keeps its planned lead at the slow corner, list SRAM 1 with
0.336 ns against 0.30 ns. The standard cell area of the final layout is
3.269 mm2 (3.251 mm2 on release 1.3).

The sign-off command's slack, electrical and clock checks on the final
layout of ``scan-2`` (``--only slack,electrical,clocks -j 4``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 652 s
   PASS  slack        42 of 42 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 1194 s
   figures: period_ns=6.25 setup_slack_ns=0.065266 hold_slack_ns=0.065938

Sign-off reads setup +0.065 ns at the slow corner and hold +0.066 ns at the
fast one (release 1.3: +0.041 ns and +0.066 ns).

Not checked
-----------

A whole sign-off run was not made, so the sign-off figures of setup, hold,
DRC, LVS, IR drop and power on the workload test are not measured, nor is
the clock network's share of the power. The equivalence check, the reset
check and the testbenches were not run, since synthesis and the RTL did not
change. ``scan-1`` had no utilization report and no sign-off run.
