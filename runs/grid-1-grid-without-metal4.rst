Grid without Metal4 straps, insertion delay with the derate
===========================================================

Release 1.6's grid fed the rails through core-wide Metal4 straps (1.2 um
every 48 um), against the requirement that the grid use Metal5 and
TopMetal1, and its clock report read insertion delay and skew with the
derates removed. Read with the constraints' 5% late derate, the latest sink
of the release 1.6 flow (a build of 6f9e3e6 at eight threads) came to 3.031 ns
against 3.0 ns:

.. code-block:: text

   insertion    FAIL  slow clk_core latest sink 3.031 ns with the late derate (3.0 allowed)
   derate       PASS  slow clk_core latest sink u_out_seq.g_fifo[0].u_fifo.g_entry[47].entry[21]$_DFF_P_/CLK
                      2.887 ns nominal, 3.031 derated (1.050 times)

Two delay buffers of the routing stage's subtree balance sat on that
register's clock path (0.277 ns). Every run below is ``make final
THREADS=4 -o synth`` from the floorplan, unless named otherwise. ``grid-0`` is release 1.6's flow (8e987ca, which changed
only the clock report) at four threads: its routing stage repeated the
eight-thread build line for line (overflow 127, the same balance figures),
so the thread count moves nothing and every difference below comes from
the changes.

Runs
----

``grid-1`` (4b6a795, routed repair bounds at 2.8 ns)
   Metal1 rails, Metal5 straps every 25.2 um, TopMetal1 straps and a via
   stack at each rail's TopMetal1 crossings, landing with five TopVia1 cuts.
   Global route overflow 669 (Metal2 384, Metal3 157, Metal4 66, Metal5 62);
   Metal5 lost 4.3% of its capacity to the pads. The placement and tree came
   out different, and the subtree balance lifted 470 subtrees to the latest
   at 2.836 ns, so the routed repair started with a register mean of
   2.833 ns and 19,565 registers over 2.8 ns. It stopped in round 1 on a
   clock net removed earlier in the round. 64 router violations, all
   TopVia1 arrays standing past the TopMetal1 strap ends in the top row.
``grid-2``
   Two cuts in the stack's own column, TopVia1 arrays inside the strap, the
   balance capped at 2.65 ns. Overflow 867; subtrees up to 3.131 ns on global
   routes after sizing. Stopped after the routing stage (latest sink 3.466 ns
   derated).
``grid-3``
   Core Metal5 straps every 201.6 um. Overflow 147, usage 39.93%. Final:
   setup +0.209 ns, hold +0.080 ns, latest sink 2.927 ns derated, skew
   0.568 ns, but list SRAM 0's lead 0.136 ns (0.15 planned): the one delay
   buffer that lifted it to the floor came out 0.177 ns on extracted wires
   against a step of 0.12 ns.
``grid-4``
   Stacks left out within 40 um of an SRAM's side where the rail has other
   crossings, SRAM lead margin 0.06 ns. Overflow 106. Final latest sink
   2.985 ns, skew 0.607 ns (FAIL): the sink window of 0.5 ns leaves 0.525 ns
   of derated skew before the tolerance.
``grid-5``
   Sink window 0.47 ns, read registers delayed no later than 2.8 ns. Skew
   0.598 ns, latest sink 3.014 ns (FAIL): bank 1's read registers were
   delayed on global routes to 2.8 ns and extraction put them at 2.870 ns.
``grid-6`` (e183919)
   Read registers delayed no later than the balance's 2.65 ns on global
   routes. Every own check passes.

Result
------

.. code-block:: text

   global route: usage 39.47%, overflow 106 over the adjusted capacity (worst edge 2 horizontal, 4 vertical)
   grid: 12878 rail feed stacks, 7858 with an offset landing, 60 on Metal5 straps,
     889 crossings beside SRAMs left out, 1 short TopMetal1 straps with 19 Metal5 links
   round 2 edits: 31 cells added, resized or moved, 64 nets routed again
   extracted slow max worst slack 0.166 ns, extracted fast min worst slack 0.072 ns
   insertion    PASS  slow clk_core latest sink 2.985 ns with the late derate (3.0 allowed)
   skew         PASS  slow clk_core over all sinks 0.571 ns between late arrivals (0.6 allowed);
                      earliest early arrival 2.184 ns

=========================================  =====================  =====================
Figure                                     release 1.6 flow       ``grid-6``
=========================================  =====================  =====================
global route overflow (tracks)             127                    106
global route usage                         41.61%                 39.47%
Metal4 / Metal5 capacity, adjusted         895,485 / 1,237,424    940,507 / 1,335,513
router violations, routing stage / repair  0 / 0                  0 / 0
setup, routed repair (slow)                +0.187 ns              +0.166 ns
hold, routed repair (fast)                 +0.086 ns              +0.072 ns
latest sink, slow, derated / nominal       3.031 / 2.887 ns       2.985 / 2.843 ns
skew, slow, derated / nominal              0.562 / 0.535 ns       0.571 / 0.544 ns
earliest sink, slow, early derate          2.234 ns               2.184 ns
latest sink / skew, fast                   1.307 / 0.263 ns       1.353 / 0.277 ns
clock report                               FAIL (insertion)       PASS
rule report                                PASS                   PASS
Metal4 supply straps                       464                    0 (pads 2.5 um max)
standard cells (utilization report)        152,726                141,793
=========================================  =====================  =====================

The floorplan check, its failure test (with the new Metal4 and Metal2 strap
mutants), the clock report's failure test (with the new case without
derates) and the rule report pass on ``grid-6``. ``make handoff-base``
passes its view check (arcs within 22.2 ps at slow, 21.4 ps at typical and
20.3 ps at fast, each view written in a session with that corner alone) and
the check's failure test (10 of 10). At the tree stage the
latest sink reads 2.901 ns derated and the skew 0.677 ns, which the routing
stage's SRAM schedule closes.

Not checked
-----------

The latest sink keeps only 0.015 ns under 3.0 ns, less than the up to
0.053 ns by which sign-off's extraction has read paths worse than the
flow's, so sign-off's clock figure may still fail. The 43 registers over
2.8 ns at the routed repair carry no delay buffer that it could take off.
The IR drop was not run (the grid, power and IR checks took 72 minutes on
``feed-1``); each stack carries a few microamperes. DRC and LVS of the new
grid were not run; the router saw no violation on the supply shapes.
