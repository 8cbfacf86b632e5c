FIFO write clock in two levels
==============================

Release 1.3 took 77.79 mW on the workload test against the goal of 48 mW,
48.27 mW of it in the clock network. Split by branch, the ungated tree's
2,814 buffers took 39.57 mW and its 3,082 gate instances 7.44 mW. The 2,932
FIFO entry gates and their copies took 7.02 mW in their clock pins, and the
1,420 ungated buffers whose branches reach nothing but entry gates took
18.52 mW. Commit 095ea43 puts a lane write gate ahead of each lane's 64 entry
gates, and a clock gate in place of the list entry register's load
multiplexer. These trials ran the whole flow from that RTL, each in its own
build folder at 6 threads, and were judged at the tree stage and on global
routes before detailed routing.

Trials
------

``gate-1``
   Five lane write gates, each one instance, list SRAMs with the planned lead
   of 0.3 ns. Tree stage: 746 ungated buffers with 109,244 um of net box
   reaching 140 gate instances (1,204, 207,045 um and 3,082 on
   ``release-1.3``), setup -0.374 ns (-2.330 ns). The tree builder balanced
   every branch to the FIFO branches, which pass two gates: registers from
   2.31 to 2.91 ns at slow against 1.93 to 2.46 ns, with the lane write gates
   reached at 0.93 to 1.03 ns and their gated trees taking 0.65 ns to the
   entry gates. Global route overflow came to 997 tracks (2,224). The latest
   subtree on global routes was the list entry registers at 2.905 ns, and the
   balance gave 1,098 delay buffers to 366 of 382 subtree heads. The routed
   repair started with the latest register at 3.080 ns, so it could clock no
   failing capture later, and it delayed lane 0's write gate by six buffers
   to mend the gate's enable path, which moved all 4,608 of that lane's entry
   registers. Final: setup -0.424 ns, latest register 3.971 ns, skew over all
   sinks 1.422 ns (clock report). Power on the workload test 47.22 mW, clock
   network 18.20 mW (sign-off power check alone on this layout). The routed
   repair no longer delays a clock gate for its own enable, because a later
   gate moves every register below it.
``gate-2``
   ``gate-1`` with the list lead at 0.15 ns and, on global routes, every
   subtree later than nine in ten of the others moved to the nearest ungated
   tap that arrived early enough. 32 subtrees moved, but the balance then saw
   registers up to 3.113 ns, and after its second round up to 3.389 ns with
   setup at -2.699 ns after repair. Stopped after routing and not taken.
``gate-3``
   Lane write gates copied for groups of entry gates within 600 um (20 copies,
   25 instances), list lead 0.15 ns. Tree stage: registers 2.317 to 3.059 ns,
   mean 2.438 ns. On global routes the subtrees lay within 2.36 to 2.69 ns but
   for one, the list entry gate's copies at 3.044 ns, behind a branch of
   ``buf_2`` cells with 0.377 ns of slew. Sizing the 17 weaker buffers on the
   branches to the latest tenth of the subtrees to ``buf_16`` moved it only to
   2.957 ns. Stopped at routing.
``gate-4``
   ``gate-3`` with the gates of SRAM read registers copied for every eight
   registers. Every register came later (2.645 to 3.150 ns at the tree stage,
   mean 2.782 ns), and setup on global routes was -3.516 ns before repair.
   Stopped at routing.
``gate-5``
   ``gate-3`` with the gates of SRAM read registers kept as one instance with
   a tree of their own. Tree stage: registers 2.327 to 2.809 ns, mean
   2.482 ns, skew 0.481 ns; 698 ungated buffers reaching 141 gate instances.
   On global routes the balance gave 594 and then 35 delay buffers (1,517 on
   ``release-1.2``), registers within 2.537 to 2.808 ns; overflow 1,030
   tracks. The extracted setup at the routing stage was -0.944 ns on a few
   paths from the output sequencer's lane select, through weak cells on long
   nets, which the routed repair mended (-0.021 ns after four rounds).
   Extraction put the latest register at 3.100 ns at the start of the routed
   repair and 3.089 ns in the final layout: 85 registers over 3.0 ns, list
   entry registers, bank read registers delayed for their SRAM's lead, and a
   FIFO read select subtree behind a delay buffer at the end of a 0.4 pF net.
``gate-6``
   ``gate-5`` with the list entry register's load multiplexer restored and the
   list lead at 0.3 ns, at 4 threads. Tree stage: registers 2.738 to
   3.289 ns, mean 2.865 ns; latest register 3.408 ns at the start of the
   routed repair. Stopped and not taken.
``gate-7``
   The routed repair on ``gate-5``'s routed database, with the SRAM and
   early-register floors set from a latest register held to 2.9 ns and delay
   buffers taken off above registers over 2.9 ns. The floors no longer lifted
   any SRAM or leaf (0 delay buffers against 59 early-register and 25 SRAM
   buffers on ``gate-5``), but every delay buffer above the 65 late
   registers was kept, mostly for setup (0.176 ns of setup into the FIFO read
   selects against a 0.139 ns buffer). Final: latest register 3.085 ns, skew
   over all sinks 0.687 ns (clock report). The step now runs ahead of the
   logic repair, so that the repair mends the setup that it costs.
``int-1``
   The whole flow from an empty folder at 8 threads with ``gate-5``'s and
   ``gate-7``'s clock structure, the tie cells and ``scan_en`` tree built by
   placement (``fanout-1``) and the chains stitched along the clock tree
   (``scan-2``). Tree stage: registers 2.221 to 2.663 ns, mean 2.350 ns,
   skew 0.442 ns, setup -0.145 ns; 575 ungated buffers reaching 136 gate
   instances. Global route overflow 176 tracks. Balance: 733 and 74 delay
   buffers, registers within 2.474 to 2.717 ns. Routing stage extracted:
   setup +0.105 ns, hold +0.048 ns. The routed repair started with the
   latest register at 2.810 ns, found no register over 2.9 ns and stopped
   after one round with setup +0.176 ns and hold +0.082 ns. Clock report on
   the final layout: CLOCKS PASS, latest register 2.810 ns, skew over all
   sinks 0.535 ns slow and 0.297 ns fast, every SRAM with its lead (list
   SRAMs 0.418, 0.391 and 0.359 ns at slow). Clock figures: 138,562 standard
   cells, 440 hold buffers (28 on scan inputs), 807 balance delay buffers.

Figures
-------

Final layouts; power from the sign-off power check run alone on the layout.

============================================  ===============  ==========  ==========  ==========
Figure                                        ``release-1.3``  ``gate-1``  ``gate-5``  ``int-1``
============================================  ===============  ==========  ==========  ==========
power on the workload test (mW)               77.79            47.22       45.37       45.40
clock network (mW)                            48.27            18.20       16.67       16.87
gate instances on the ungated tree            3,082            140         141         136
latest register, slow (ns)                    2.708            3.971       3.089       2.810
skew over all sinks, slow (ns)                0.575            1.422       -           0.535
setup at the end of the routed repair (ns)    +0.028           -0.424      -0.021      +0.176
placed standard cells                         153,258          157,690     -           138,562
============================================  ===============  ==========  ==========  ==========

On ``int-1`` the power check read 45.40 mW on the workload test, 16.87 mW in
the clock network: the ungated tree's 695 buffers 14.75 mW, the lane pipeline
gates' trees 1.16 mW, the 22 lane write gate instances and their trees
0.35 mW, and the 3,170 entry gates with the 7,610 buffers below them
0.17 mW. The workload total is under the goal of 48 mW. What remains is
mostly the ungated tree that reaches the 2,562 ungated registers and 136 gate
instances across the die, and the sequential cells (23.60 mW).

Not run on the trials: the rest of the sign-off command, DRC and LVS among
it; those ran on the release (``release-1.4``).
