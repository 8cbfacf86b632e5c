Runs
====

Every run that decided something has a record in this folder. Figures come
from the stage reports named in each record. Setup figures are at the slow
corner (1.08 V, 125 C), hold figures at the fast corner (1.32 V, -40 C), both
with the flow constraints (``constraints/flow.sdc``). Placement and tree
figures rest on placement wire estimates. From ``flow-3`` on, the flow's
slow corner carries 1.12 times and its fast corner 0.88 times the wire
capacitance, as sign-off's corners do; earlier figures are at the extracted
capacitance. In ``flow-7``, ``eco-6`` and later runs, the routed
extraction uses the tech LEF's via resistance, as sign-off's does; earlier
extracted figures read vias at a tenth of it. Rows named ``signoff-N``
give the sign-off command's own figures. A trial on a copy of a database
is named after the stage it tried. From ``flow-10`` on, the tree stage's
figures rest on global routes. ``signoff.csv`` holds the main figures of
the sign-off run of ``release-1.0``, written by ``make signoff
SIGNOFF_FLAGS=--record``; the sign-off command's ``record`` check holds
later runs to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Cells
     - Record
   * - ``syn-1``
     - 122b4a0
     - synthesis
     - estimate 7.10 ns path
     -
     -
     -
     -
     - 2.064
     - 93,478
     - syn-1-trial-synthesis
   * - ``syn-3``
     - fd2656e
     - synthesis
     - estimate met, +0.12
     -
     -
     -
     -
     - 2.118
     - 98,058
     - syn-1-trial-synthesis
   * - ``place-c``
     - fd2656e
     - placement
     - -0.653
     - -47.4
     - not judged
     -
     -
     -
     - 120,328
     - place-1-placement-and-tree
   * - ``place-d``
     - fd2656e
     - clock tree
     - -0.054
     - -0.054
     - +0.100
     -
     -
     -
     - 133,655
     - place-1-placement-and-tree
   * - ``flow-1``
     - 9809983
     - clock tree
     - +0.190
     - 0
     - +0.100
     -
     -
     - 2.777 (placed)
     - 126,762 (placed)
     - place-1-placement-and-tree
   * - ``flow-2``
     - 386c584
     - clock tree
     - +0.061
     - 0
     - +0.100
     -
     -
     - 2.966
     - 134,782
     - place-1-placement-and-tree
   * - ``route-1``
     - dc0ed24
     - global route (failed)
     - +0.030 (placed)
     -
     -
     - 36,220
     -
     -
     -
     - route-1-channel-congestion
   * - ``route-2``
     - dc0ed24
     - global route (failed)
     - -1.853 (placed)
     -
     -
     - 89,203
     -
     -
     -
     - route-1-channel-congestion
   * - ``route-3``
     - dc0ed24
     - global route (failed)
     - -0.309 (placed)
     -
     -
     - 9,340
     -
     -
     -
     - route-1-channel-congestion
   * - ``route-4``
     - dc0ed24
     - detailed route
     - -0.427
     - -2.014
     - -0.002
     - 8,498
     - 0
     -
     -
     - route-1-channel-congestion
   * - ``eco-1``
     - 8f218dd
     - repair on the routed database
     - +0.022
     - 0
     - +0.087
     -
     - 0
     -
     - 137,868
     - eco-1
   * - ``signoff-1``
     - e66569b
     - sign-off of eco-1
     - -0.560
     - -13.23
     - -0.149 (shift)
     -
     - not judged
     -
     -
     - signoff-1
   * - ``ci-1``
     - 53be011
     - CI (failed: early, floorplan check)
     -
     -
     -
     -
     -
     -
     -
     - ci-1-floorplan-check
   * - ``flow-3``
     - 5054665
     - repair on the routed database
     - -0.371
     - -8.772
     - +0.089
     - 8,075
     - 0
     - 2.784 (placed)
     - 128,534 (placed)
     - flow-3-corner-capacitance
   * - ``signoff-2``
     - 5054665
     - sign-off of flow-3
     - -0.424
     - -8.41
     - -0.005
     -
     - see record
     -
     -
     - signoff-2
   * - ``flow-4``
     - ae341c5 with channel blockages, not kept
     - global route (failed)
     - -0.385 (placed)
     - -1.710 (placed)
     -
     - 13,021
     -
     - 2.779 (placed)
     - 129,033 (placed)
     - flow-4-channel-blockages
   * - ``flow-5``
     - ae341c5 with 7f10fe2's port buffers
     - repair on the routed database
     - -0.256
     - -0.267
     - +0.089
     - 5,984
     - 0
     - 2.770 (placed)
     - 128,967 (placed)
     - flow-5-port-buffers-and-slow-nets
   * - ``eco-2``
     - trial, one round
     - repair trial on flow-5
     - +0.010
     - 0
     - +0.089
     -
     - 0
     -
     -
     - flow-5-port-buffers-and-slow-nets
   * - ``eco-3``
     - trial, one round
     - repair trial on flow-5
     - -0.095
     - -0.104
     - +0.090
     -
     - 0
     -
     -
     - flow-5-port-buffers-and-slow-nets
   * - ``eco-4``
     - 7f10fe2, rounds ending at 0 ns
     - repair trial on flow-5
     - +0.023
     - 0
     - +0.090
     -
     - 0
     -
     -
     - flow-5-port-buffers-and-slow-nets
   * - ``flow-6``
     - 18d9146, clean build
     - GDS, make signoff
     - +0.022
     - 0
     - +0.090
     - 5,984
     - 0 (router)
     - 3.051
     - 140,109
     - flow-6-clean-build
   * - ``signoff-3``
     - 18d9146
     - sign-off of flow-6 (ended by the memory limit at 2,228 s)
     - -0.073
     - -0.148
     - -0.019
     -
     - not reached
     -
     -
     - flow-6-clean-build
   * - ``eco-5``
     - trial on flow-6, OpenROAD extraction
     - repair on the routed database
     - -0.054
     - -0.054
     - +0.088
     -
     - 0 (router)
     -
     -
     - flow-6-clean-build
   * - ``signoff-4``
     - d77242d on flow-6
     - whole sign-off run of flow-6, recorded
     - -0.073
     - -0.148
     - -0.019
     -
     - 0 (main rules), LVS pass
     - 3.052
     -
     - signoff-4
   * - ``flow-7``
     - trial on flow-6's placement
     - routed, clock wire values measured on routed nets (not taken)
     - -1.715
     - -435.3
     - -0.006
     - 8,048
     - 0 (router)
     -
     -
     - eco-6-via-resistance
   * - ``eco-6``
     - 75f1eb4 on flow-6's routed database
     - repair with the LEF's via resistance
     - +0.067
     - 0
     - +0.063
     -
     - 0 (router)
     -
     -
     - eco-6-via-resistance
   * - ``signoff-5``
     - 75f1eb4 on eco-6
     - sign-off, slack, clocks and electrical only
     - +0.081
     - 0
     - +0.060
     -
     - not run
     -
     -
     - eco-6-via-resistance
   * - ``eco-7``
     - 75f1eb4 on flow-6's routed database
     - repair with the port register step
     - +0.053
     - 0
     - +0.070
     -
     - 0 (router)
     -
     -
     - eco-6-via-resistance
   * - ``eco-8``
     - trial on flow-6's routed database
     - repair with late gated branches moved (not taken)
     - -0.234
     - -5.759
     - +0.084
     -
     - 0 (router)
     -
     -
     - eco-6-via-resistance
   * - ``flow-8``
     - bf3c26d, clean build
     - GDS
     - +0.079
     - 0
     - +0.066
     - 5,984
     - 0 (router)
     - 3.108
     - 146,696
     - flow-8-clean-build
   * - ``signoff-6``
     - b935d3b on flow-8
     - whole sign-off run of flow-8
     - +0.093
     - 0
     - +0.064
     -
     - 0 (main rules), LVS pass
     - 3.108
     -
     - flow-8-clean-build
   * - ``eco-9``
     - 647ca8c on flow-8's routed database
     - repair, loads split across their extent, four rounds
     - +0.037
     - 0
     - +0.084
     -
     - 0 (router)
     -
     -
     - flow-8-clean-build
   * - ``flow-9``
     - 647ca8c, clean build
     - GDS
     - +0.037
     - 0
     - +0.084
     - 5,984
     - 0 (router)
     - 3.107
     - 146,450
     - flow-9-signoff-7
   * - ``signoff-7``
     - 647ca8c on flow-9
     - whole sign-off run of flow-9, recorded: SIGNOFF PASS
     - +0.051
     - 0
     - +0.083
     -
     - 0 (main rules), LVS pass
     - 3.107
     -
     - flow-9-signoff-7
   * - ``place-2``
     - 546601e
     - clock tree
     - +0.072
     - 0
     - +0.100
     -
     -
     - 2.973
     - 134,962
     - place-2-select-fanout
   * - ``route-2`` (``p3``)
     - 3846a78, trial from flow-9's floorplan
     - global route, before its repair
     - -0.494
     - -26.0
     - -0.094
     - 3,460
     -
     - 2.805 (placed)
     - 132,054 (placed)
     - route-2-zero-overflow
   * - ``cts-10a``
     - flow-9's tree, trial
     - global route, clock branches moved
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - flow-10-clock-structure
   * - ``flow-10``
     - 3e7fcff
     - GDS
     - -0.359
     - -7.648
     - +0.090
     - 9,843
     - 0 (router)
     - -
     - -
     - flow-10-clock-structure
   * - ``eco-10``
     - flow-10's routed database, trial
     - routed repair, stopped in round 1 (RCX-0577)
     - -
     - -
     - -
     - -
     - 65 (router)
     - -
     - -
     - flow-10-clock-structure
   * - ``flow-11``
     - 1499455
     - GDS
     - -0.102
     - -0.273
     - +0.088
     - 7,700
     - 0 (router)
     - 3.201
     - 147,166
     - flow-10-clock-structure
   * - ``eco-11``
     - flow-11's routed database, trial
     - routed repair at three times the area price
     - -0.143
     - -0.373
     - +0.088
     - -
     - -
     - -
     - -
     - flow-10-clock-structure
   * - ``flow-12``
     - 62d5b8d to 83268cc
     - GDS
     - -0.015
     - -0.015
     - +0.090
     - 4,743
     - 0 (router)
     - 3.182
     - 147,193
     - flow-10-clock-structure
   * - ``signoff-8``
     - 83268cc on flow-12
     - sign-off command, slack check alone
     - +0.004
     - 0
     - +0.090
     -
     -
     -
     -
     - flow-10-clock-structure
   * - ``eco-12``
     - flow-12's routed database, trial
     - routed repair with the SRAM read rescue
     - -0.008
     - -0.017
     - +0.090
     -
     - 0 (router)
     -
     -
     - flow-10-clock-structure
   * - ``eco-12b``
     - flow-12's routed database, trial of 5602547
     - routed repair with the rescue and high setup effort
     - +0.060
     - 0
     - +0.090
     -
     - 0 (router)
     -
     -
     - flow-10-clock-structure
   * - ``signoff-9``
     - d9fc0a0, clean build
     - sign-off command, stopped after the electrical check failed
     - slack check passed
     -
     -
     -
     -
     -
     -
     - release-1.0
   * - ``release-1.0``
     - 253b858
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF PASS
     - +0.069
     - 0
     - +0.090
     - 4,743
     - 0 (main rules), LVS pass
     - 3.183
     - 147,203
     - release-1.0
   * - ``trunk-1``
     - release-1.0's placement, trial
     - tree stage, global route
     - -1.859
     - -152.785
     - -0.214
     - -
     - -
     - -
     - -
     - trunk-1-designed-clock-trunk
   * - ``trunk-2``
     - release-1.0's placement, trial
     - tree stage, global route
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - trunk-1-designed-clock-trunk
   * - ``trunk-3``
     - release-1.0's placement, trunk of 64754ba
     - tree stage, global route
     - -1.992
     - -83.393
     - -0.110
     - -
     - -
     - 3.455 (tree stage)
     - -
     - trunk-1-designed-clock-trunk
   * - ``trunk-4``
     - release-1.0's placement, trunk of 3d90d6b without the tighter bounds
     - GDS, in the trial's folder
     - -0.434
     - -9.908
     - +0.084
     - 4,061
     - 0 (router)
     - -
     - -
     - trunk-1-designed-clock-trunk
   * - ``trunk-5``
     - release-1.0's placement, trunk of 3d90d6b
     - tree stage, global route
     - -3.027
     - -257.807
     - -0.024
     - -
     - -
     - 3.337 (tree stage)
     - -
     - trunk-1-designed-clock-trunk
   * - ``trunk-6``
     - release-1.0's placement, trial of 3d90d6b with row nodes of four taps
     - tree stage, global route
     - -3.025
     - -242.966
     - -0.056
     - -
     - -
     - 3.302 (tree stage)
     - -
     - trunk-1-designed-clock-trunk
   * - ``release-1.1``
     - 3d90d6b
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF OPEN (power goal)
     - +0.069
     - 0
     - +0.090
     - 4,743
     - 0 (main rules), LVS pass
     - 3.183
     - 147,203
     - release-1.1
   * - ``gates-1``
     - release-1.1's placement, span without limit
     - tree stage, global route
     - -1.718
     - -65.055
     - -
     - -
     - -
     - -
     - -
     - sched-1-clock-schedule
   * - ``gates-2``
     - release-1.1's placement, span 1,000 um
     - tree stage, global route
     - -3.067
     - -42.685
     - -
     - -
     - -
     - -
     - -
     - sched-1-clock-schedule
   * - ``bal-1``
     - release-1.1's placement, balance at the tree stage
     - tree stage, global route
     - -2.644
     - -266.864
     - +0.049
     - -
     - -
     - -
     - -
     - sched-1-clock-schedule
   * - ``bal-2``
     - as bal-1, span 1,000 um
     - tree stage, global route
     - -1.327
     - -175.656
     - -0.174
     - -
     - -
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-1``
     - SRAM schedule at the tree stage, span 300 um
     - routed repair, round 1 (stopped)
     - -
     - -
     - -
     - 6,318
     - -
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-2``
     - as sched-1, span 1,000 um
     - routed repair, round 1 (stopped)
     - -0.512
     - -137.804
     - +0.058
     - 7,072
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-4``
     - balance on global routes and in the routed repair, 1,000 um
     - routed repair, 4 rounds
     - -0.200
     - -15.254
     - +0.083
     - 7,072
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-5``
     - as sched-4, subtrees split at 0.2 ns, 300 um
     - routed repair, 4 rounds
     - -0.548
     - -15.367
     - +0.075
     - 6,318
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-6``
     - as sched-5, 1,000 um
     - routed, stopped
     - -1.838
     - -85.337
     - -0.049
     - 7,072
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-7``
     - subtrees of 600 split at 0.2 ns, no routed balance
     - routed repair, round 1 (extraction stopped)
     - -
     - -
     - -
     - 6,318
     - 26 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-8``
     - subtrees of 300 split at 0.15 ns, no routed balance
     - routed repair, 4 rounds
     - -0.451
     - -8.435
     - +0.081
     - 6,318
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-9``
     - as sched-8 without the balance
     - routed repair, round 2 (extraction stopped)
     - -0.535
     - -5.606
     - +0.089
     - 6,318
     - 1 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``sched-10``
     - as sched-8, balance within launch slack
     - routed repair, round 1 (stopped)
     - -0.659
     - -9.301
     - +0.079
     - 6,318
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``close-1``
     - release flow's routed database, failing captures delayed
     - routed repair, round 2 (stopped)
     - -0.154
     - -0.419
     - +0.070
     - 6,318
     - 0 (router)
     - -
     - -
     - sched-1-clock-schedule
   * - ``release-1.2-candidate``
     - 8fd54b2 to the route, 1fad0fa from the routed repair
     - GDS and whole sign-off run: SIGNOFF FAIL (clocks, port register skew)
     - +0.070
     - 0
     - +0.077
     - 6,318
     - 0 (main rules), LVS pass
     - 3.215
     - 148,444
     - release-1.2-candidate
   * - ``close-2``
     - df670b7's routed repair on the candidate's routed database
     - routed repair, 4 rounds
     - -0.198
     - -1.087
     - +0.082
     - 6,318
     - 0 (router)
     - -
     - -
     - strip-1-north-strip
   * - ``strip-1``
     - df670b7
     - GDS (sign-off run of its clean clone stopped)
     - +0.042
     - 0
     - +0.065
     - 2,224
     - 0 (router)
     - -
     - 153,336
     - strip-1-north-strip
   * - ``lift-1``
     - as strip-1, early leaves lifted at the routing stage too
     - GDS
     - +0.038
     - 0
     - +0.067
     - 2,224
     - 0 (router)
     - -
     - -
     - strip-1-north-strip
   * - ``trim-1``
     - c2ca535's routed repair on strip-1's routed database
     - GDS
     - +0.028
     - 0
     - +0.065
     - 2,224
     - 0 (router)
     - -
     - 153,258
     - strip-1-north-strip
   * - ``release-1.2``
     - d8bad35 (layout stages as c2ca535)
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF OPEN (power goal)
     - +0.041
     - 0
     - +0.066
     - 2,224
     - 0 (main rules), LVS pass
     - 3.251
     - 153,258
     - release-1.2
   * - ``probe-1``
     - 245ad9c
     - mutant check, second draw (``--seed 2``), release 1.2's testbench: all modules 23 of 30, below the bar of 85%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.3
   * - ``probe-2``
     - e37a43f
     - mutant check, second draw (``--seed 2``), release 1.3's testbench: 27 of 30 and 17 of 20, both bars met
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.3
   * - ``release-1.3``
     - 1646c80 (every stage as ``release-1.2``)
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF OPEN (power goal)
     - +0.041
     - 0
     - +0.066
     - 2,224
     - 0 (main rules), LVS pass
     - 3.251
     - 153,258
     - release-1.3
   * - ``fanout-1``
     - 32be756, from release 1.3's netlist and floorplan
     - final layout and own checks (clock match fails at fast)
     - +0.103
     - 0
     - +0.066
     - 330
     - 0
     - 3.238
     - 148,295
     - fanout-1-constants-and-scan-enable
   * - ``scan-1``
     - 9db8af8
     - GDS and hand-off, chains in tree order, none at placement; clock report fails (latest sink 3.028 ns, skew 0.602 ns)
     - +0.093
     - 0
     - +0.057
     - 2,282
     - 0 (router)
     - -
     - 148,041
     - scan-1-tree-order
   * - ``scan-2``
     - be9a091
     - GDS and hand-off, chains in tree order over the placement's first order; clock report fails (skew 0.636 ns)
     - +0.065
     - 0
     - +0.066
     - 1,985
     - 0 (router)
     - 3.269
     - 151,939
     - scan-1-tree-order
   * - ``gate-1``
     - 095ea43, flow as in the record
     - final layout; latest register 3.971 ns
     - -0.424
     - -187.349
     - +0.049
     - 997
     - 0
     - -
     - 157,690
     - gate-1-fifo-write-clock
   * - ``gate-2``
     - 095ea43, flow as in the record
     - detailed route, stopped
     - -1.676
     - -24.755
     - +0.005
     - 656
     - 0
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``gate-3``
     - 095ea43, flow as in the record
     - global route, stopped
     - -1.083 (global route)
     - -
     - +0.079
     - 920
     - -
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``gate-4``
     - 095ea43, flow as in the record
     - global route, stopped
     - -0.902 (global route)
     - -
     - +0.069
     - 900
     - -
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``gate-5``
     - 095ea43, flow as in the record
     - final layout; latest register 3.089 ns
     - -0.021
     - -0.021
     - +0.089
     - 1,030
     - 0
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``gate-6``
     - 095ea43 with the load multiplexer, flow as in the record
     - routed repair, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``gate-7``
     - 095ea43, flow as in the record, from gate-5's routing stage
     - final layout; latest register 3.085 ns
     - +0.054
     - 0
     - +0.089
     - 1,030
     - 0
     - -
     - -
     - gate-1-fifo-write-clock
   * - ``int-1``
     - 94c2d52
     - final layout; clock report passes
     - +0.176
     - 0
     - +0.082
     - 176
     - 0
     - -
     - 138,562
     - gate-1-fifo-write-clock
   * - ``release-1.4``
     - bba6c00 (every stage built from empty)
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF PASS
     - +0.219
     - 0
     - +0.083
     - 176
     - 0 (main rules), LVS pass
     - 3.167
     - 138,562
     - release-1.4
   * - ``spare-1``
     - 0e5746f
     - routed repair, stopped: register mean 3.107 ns
     - +0.229 (routing stage)
     - 0
     - -0.075 (routing stage)
     - 172
     - 0
     - -
     - -
     - spare-1-spare-cells
   * - ``spare-2``
     - 6069a90
     - routed repair, stopped: spare branches 1.95 to 3.02 ns
     - -0.528 (routing stage)
     - -2.029
     - +0.047 (routing stage)
     - 167
     - 0
     - -
     - -
     - spare-1-spare-cells
   * - ``spare-3``
     - 5ee91c0
     - tree stage, stopped: register mean 2.841 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - spare-1-spare-cells
   * - ``spare-4``
     - 8298448
     - final layout; clock report passes
     - +0.187
     - 0
     - +0.086
     - 127
     - 0
     - -
     - 141,478
     - spare-1-spare-cells
   * - ``overflow-1`` to ``overflow-5``
     - release 1.4's flow, scratch global route
     - global route after placement and tree stage
     - -0.249 to -2.042 (first global route)
     - -
     - -0.001 to -0.267
     - 116 to 725
     - -
     - -
     - -
     - overflow-1-bank-2-strip
   * - ``release-1.5``
     - d5dd5dc (every stage built from empty)
     - GDS, hand-off and whole sign-off run, recorded: SIGNOFF PASS
     - +0.228
     - 0
     - +0.078
     - 127
     - 0 (main rules), LVS pass
     - 3.200
     - 141,478
     - release-1.5
   * - ``feed-1``
     - 82d1cd9 on release 1.5's layout
     - sign-off grid, power and IR drop, fed at the chip's TopMetal2 crossings: 0.073% VDD, 0.076% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - feed-1-chip-feed-points
   * - ``sat-1``
     - 290121d on release 1.5's layout
     - ECO stage: routed, 0 violations; ``close_valid`` of lane 1 tapped unbuffered over 1.2 mm
     - -0.847 (a base path)
     - -4.043
     - +0.086
     - -
     - 0
     - -
     - 141,478 (none added)
     - sat-1-saturated-register-eco
   * - ``sat-2``
     - 290121d on release 1.5's layout
     - ECO stage, far taps buffered; sign-off ``frozen`` alone: 7 kept items pass, 307 nets rerouted
     - +0.187 (new paths +0.869)
     - 0
     - +0.086
     - -
     - 0
     - -
     - 141,478 (none added)
     - sat-1-saturated-register-eco
   * - ``sat-3``
     - 583b1e6 on release 1.5's layout
     - ECO stage, global routes of the change on Metal2 and Metal3: 256 nets changed
     - +0.188 (new paths +0.916)
     - 0
     - +0.086
     - -
     - 0
     - -
     - 141,478 (none added)
     - sat-1-saturated-register-eco
   * - ``sat-4``
     - trial on release 1.5's layout
     - ECO stage with the detailed router held to Metal3: 488,169 violations, not used
     - -
     - -
     - -
     - -
     - 488,169
     - -
     - 141,478 (none added)
     - sat-1-saturated-register-eco
   * - ``sat-5``
     - 0b3088e on release 1.5's layout
     - ECO stage with proved taps, fanout room and the wiring comparison: 263 nets changed, 8 of them beside the change
     - +0.188 (new paths +0.996)
     - 0
     - +0.086
     - -
     - 0
     - -
     - 141,478 (none added)
     - sat-1-saturated-register-eco
   * - ``release-1.6``
     - 66a7190 (every stage built from empty, flow and ECO chain at de5c3da)
     - GDS, hand-off and both sign-off runs, recorded: SIGNOFF PASS (``xtc`` 29 passed, ``xtc_eco`` 30 passed)
     - +0.229 (change), +0.228 (base)
     - 0
     - +0.078
     - 127 (base; the change adds none)
     - 0 (main rules), LVS pass
     - 3.200
     - 141,478 (110 spares in use)
     - release-1.6
   * - ``fix-1a``
     - fb4afff (the five port repairs merged), flow of 6f9e3e6, eight threads
     - final layout; routed repair -0.180 ns on the tag byte's read select to ``cor_data``
     - -0.180
     - -2.789
     - +0.086
     - 2,503
     - 0 (router)
     - -
     - -
     - fix-1-port-faults
   * - ``fix-1b``
     - b0711c9 (FIFO head tag), flow of 6f9e3e6, eight threads
     - routing stage -0.202 ns; routed repair stopped on a removed clock net
     - -0.202 (routing stage)
     - -1.197
     - +0.009
     - 4,733
     - 0 (router)
     - -
     - -
     - fix-1-port-faults
   * - ``grid-1``
     - 4b6a795 with routed repair bounds at 2.8 ns
     - routed repair, stopped in round 1
     - -0.106 (routing stage)
     - -0.106
     - -0.002 (routing stage)
     - 669
     - 64 (router)
     - -
     - -
     - grid-1-grid-without-metal4
   * - ``grid-3``
     - core Metal5 straps every 201.6 um
     - final layout; clock report fails (list SRAM 0 lead 0.136 ns)
     - +0.209
     - 0
     - +0.080
     - 147
     - 0 (router)
     - -
     - -
     - grid-1-grid-without-metal4
   * - ``grid-5``
     - stacks off the channel mouths, sink window 0.47 ns
     - final layout; clock report fails (latest sink 3.014 ns derated)
     - +0.191
     - 0
     - +0.080
     - 106
     - 0 (router)
     - -
     - -
     - grid-1-grid-without-metal4
   * - ``grid-6``
     - e183919 (floorplan to final at four threads)
     - final layout; clock report passes with the derate (latest sink 2.985 ns, skew 0.571 ns)
     - +0.166
     - 0
     - +0.072
     - 106
     - 0 (router)
     - 3.198
     - 141,793
     - grid-1-grid-without-metal4
   * - ``closure-0``
     - c80103b (eight threads)
     - final layout; clock report fails (latest sink 3.265 ns derated, skew 0.752 ns, fast clk_cfg match -0.128 ns)
     - +0.012
     - 0
     - +0.063
     - 2,885
     - 0 (router)
     - -
     - -
     - place-3-fifo-entry-clock-weight
   * - ``closure-1``
     - c80103b, placement without timing weights (eight threads)
     - final layout; setup fails, clock report fails (latest sink 3.247 ns derated)
     - -0.394
     - -20.040
     - +0.079
     - 5
     - 0 (router)
     - -
     - -
     - place-3-fifo-entry-clock-weight
   * - ``closure-2``
     - ccc0590 (floorplan to final at six threads)
     - final layout; clock report passes (latest sink 2.991 ns derated, skew 0.567 ns)
     - +0.079
     - 0
     - +0.082
     - 191
     - 0 (router)
     - 3.187
     - 144,363
     - place-3-fifo-entry-clock-weight
   * - ``clock-1``
     - 5fec432 less its routed repair change (tree stage to final at six threads on c80103b's placement)
     - final layout; clock report passes (latest sink 2.958 ns derated, skew 0.514 ns, clk_cfg match -0.062 ns at fast)
     - +0.087
     - 0
     - +0.087
     - 2,612
     - 0 (router)
     - -
     - -
     - clock-1-tree-latency
   * - ``clock-2``
     - 5fec432 (as ``clock-1``)
     - final layout; clock report passes (latest sink 2.951 ns derated, skew 0.507 ns, clk_cfg match -0.062 ns at fast)
     - +0.083
     - 0
     - +0.087
     - 2,612
     - 0 (router)
     - -
     - -
     - clock-1-tree-latency
   * - ``clock-3``
     - 5a9871c with 5fec432 merged (eight threads)
     - final layout; clock report passes (latest sink 2.936 ns derated, skew 0.481 ns, clk_cfg match -0.012 ns at fast); not adopted
     - +0.002
     - 0
     - +0.077
     - 159
     - 0 (router)
     - -
     - -
     - clock-1-tree-latency
   * - ``release-1.7``
     - 5a9871c (every stage built from empty)
     - GDS, hand-off and sign-off, recorded: SIGNOFF PASS (29 passed)
     - +0.164
     - 0
     - +0.081
     - 191
     - 0 (main rules), LVS pass
     - 3.188
     - 144,363
     - release-1.7
