Designed clock trunk
====================

``release-1.0`` misses the specification's skew limit on ``clk_core`` over
all sinks at the slow corner (0.890 ns against 0.6 ns), and its clock network
takes 38.60 mW of the 68.24 mW on the workload test. Its trunk is the tree
builder's, and the global router takes trunk nets with loads across an SRAM
row round the row's end (``flow-10``). The trials below replace that trunk
with one placed from the floorplan, as the plan's section on the designed
trunk describes, and leave the builder only the trees below the taps. All
three started from the placement of ``release-1.0`` (the same netlist and
placement) and stopped at the end of the tree stage, whose figures rest on
global routes. None reached detailed routing.

Trials
------

``trunk-1``
   Trunk, taps, gates at the taps and one call of the tree builder on the
   64 tap nets and the 3,170 gate nets together. The builder balanced each
   net on its own, so the gated registers came out up to 0.67 ns after the
   ungated ones of the same tap. The SRAM branches picked trunk nets above
   the taps and loaded them unevenly. Registers spread from 1.905 to
   3.604 ns at slow (1.700 ns).

``trunk-2``
   The gated trees built first and the tap trees second, so that each tap's
   tree counted the time behind its gates; SRAM branches on the taps alone;
   delay buffers on early taps. The builder then held each tap's tree to
   about 0.13 ns. The split rule of that version, across a group's longer
   extent, put north-south splits at columns over the SRAMs (the picture of
   the stage showed Metal4 segments across the west and centre columns), and
   the balance chased its own overshoot up by 0.3 ns in eight rounds.

``trunk-3``
   The topology of the plan: one east-west split to the channels, north-south
   splits in the channels down to single rows, then east-west along the rows.
   The balance keeps the first round's target. This is the trunk of commit
   64754ba, run before the switch between clock structures was added.

``trunk-4``
   Each gate instance stands at the centre of the registers that it serves
   under its tap, no longer at the tap. This trunk was routed and repaired
   (route, routed repair and finishing stages of the flow, run on the trial's
   folder).

``trunk-5``
   As ``trunk-4``, with the trees below the taps held to 0.08 ns of skew and
   the SRAM leads to 0.05 ns. Tree stage only.

``trunk-6``
   One node on the channel drives the four taps of each row half, one stage
   fewer above the taps, and the trees below the taps may spend 0.15 ns of
   skew on data paths. Tree stage only. On global routes its latest register
   came to 2.829 ns and its skew over all sinks to 0.613 ns at slow, both
   worse than ``trunk-4``. The row nets' outer taps lie 400 um farther out,
   the balance needed 229 delay buffers against 169, and the skew spent on
   data paths widened the registers' spread. It was not taken, and the flow
   builds the trunk of ``trunk-5``.

.. image:: trunk-3-clock-trunk.png
   :alt: designed trunk of trunk-3 over the SRAMs

.. image:: trunk-4-clock-trunk.png
   :alt: designed trunk of trunk-4, with the gate instances at their registers

The pictures are drawn by ``scripts/trunk_picture.py`` from the data that
``write_trunk_drawing`` in ``flow/clock_trunk.tcl`` writes, for ``trunk-3``
from its saved tree stage and for ``trunk-4`` by its tree stage. Metal4 runs
only in the two vertical channels and the lane band, and every east-west
split is on Metal5. The grey dots are the clock gate instances, at the taps
on ``trunk-3`` and at their registers on ``trunk-4``.

Result
------

Figures from the tree stage's clock report and summary (``3_cts_clock.rpt``,
``3_cts_summary.rpt``) on global routes, against the same stage of
``release-1.0``:

=========================================  ===============  ===============
Item                                       release-1.0      trunk-3
=========================================  ===============  ===============
registers at slow (ns)                     1.965 to 2.409   2.507 to 3.008
register span at slow (ns)                 0.445            0.501
skew over all sinks, slow (ns)             0.771            0.713
skew over all sinks, fast (ns)             0.441            0.395
latest register at slow (ns)               2.409            3.008
SRAM lead at slow (ns)                     0.197 to 0.424   0.246 to 0.389
``clk_cfg`` mean less ``clk_core``, slow   0.024            0.073
``clk_cfg`` mean less ``clk_core``, fast   -0.030           0.027
tree buffers from the builder              9,092            12,860
trunk buffers and tap delay buffers        none             128 and 167
SRAM branch and match buffers              59 and 14        62 and 20
clock gates and copies                     340 and 2,802    340 and 2,830
trunk nets held to Metal4 and Metal5       5,508            8,464
setup at slow (ns)                         -1.572           -1.992
hold at fast (ns)                          -0.123           -0.110
area with the SRAMs (um2)                  4,391,188        4,696,918
=========================================  ===============  ===============

On ``trunk-3`` the skew over all sinks fell by 0.06 ns at slow and 0.05 ns
at fast, and the SRAM leads sit in a narrower band, but the latest register
moved from 2.409 to 3.008 ns, over the specification's 3.0 ns before routing.
With the gates at their registers (``trunk-4``) the gates' own trees shrank
by about 1,060 buffers, and the figures at the same stage became:

=========================================  ===============  ===============
Item                                       trunk-4          trunk-5
=========================================  ===============  ===============
registers at slow (ns)                     2.421 to 2.769   2.410 to 2.746
skew over all sinks, slow (ns)             0.563            0.544
skew over all sinks, fast (ns)             0.272            0.305
SRAM lead at slow (ns)                     0.224 to 0.363   0.088 to 0.326
``clk_cfg`` mean less ``clk_core``, slow   -0.015           0.031
tree buffers from the builder              11,799           10,538
tap delay buffers                          169              136
setup at slow (ns)                         -2.539           -3.027
=========================================  ===============  ===============

Routed, ``trunk-4`` against ``release-1.0``, from the project's clock report
on the final layout and the flow's own extraction:

=========================================  ===============  ===============
Item                                       release-1.0      trunk-4
=========================================  ===============  ===============
registers at slow (ns)                     1.927 to 2.510   2.580 to 3.018
register span at slow (ns)                 0.584            0.438
skew over all sinks, slow (ns)             0.890            0.621
skew over all sinks, fast (ns)             0.462            0.362
latest register at slow (ns)               2.510            3.018
SRAM lead at slow (ns)                     0.19 to 0.48     0.225 to 0.352
``clk_cfg`` mean less ``clk_core``         -0.023 / -0.080  -0.117 / -0.094
global route overflow (tracks)             4,743            4,061
trunk nets and their wire                  5,508, 702 mm    6,924, 715 mm
trunk wire off Metal4 and Metal5           1.96%            3.33%
setup at slow after routing (ns)           -1.225           -2.724
setup at slow after the routed repair      +0.059           -0.434
hold at fast after the routed repair       +0.090           +0.084
power on the workload test (mW)            68.24            89.19
clock network power (mW)                   38.60            59.46
=========================================  ===============  ===============

The power figures are the sign-off command's power check, run alone on the
final layout of each (``--only power``), and the trunk figures the rule
report on the final database. On ``trunk-4`` the trees from the
taps to the 3,170 gate instances and the ungated registers take 42.95 mW in
4,567 buffers, the gates 7.69 mW, the trunk 4.20 mW and the tap delay
buffers 2.71 mW. With every gate instance at its registers, the ungated tree
reaches as far as the registers do, so most of the clock network toggles in
every cycle.

The designed trunk brings the skew over all sinks from 0.890 to 0.621 ns at
slow, but the latest register misses the 3.0 ns limit by 0.018 ns, the
``clk_cfg`` match misses by 0.017 ns at slow, and the routed repair leaves
setup at -0.434 ns. The worst path runs from ``u_gather.lane_operand`` to a
lane's ``s5_derivative`` register, 5.9 ns of logic, and its launch clock
comes 0.29 ns after its capture clock, because the two registers hang on
different taps whose means agree while the registers themselves do not.
The tree builder's timing-driven tree set such pairs in the capture's favour
on ``release-1.0``.

Cause
-----

The taps' register means spread from 1.943 to 2.637 ns before the balance on
``trunk-3`` (1.944 to 2.580 ns on ``trunk-4``). The trunk reaches the taps in eight buffer stages, root to tap,
at 0.15 to 0.2 ns each at slow. On ``trunk-1``, which had one more
repeater at the root, the tap outputs came at 1.53 to 1.86 ns. Below a tap
the path runs through the tap's tree to the gate, the gate and the gate's
own tree, and the builder holds the ungated registers back to match. A gate
at the tap sits up to 200 um from its registers, so most of the 3,170 gate
instances got a buffer tree of their own, 3,768 more tree buffers than
``release-1.0``. The balance then delays every tap to the slowest one, so the
latest register sits at the slowest tap's tree, and that lies over the limit.
The registers under one tap still spread by up to 0.4 ns on global routes.

What remains open
-----------------

The release keeps the tree builder's own tree (``CLOCK_STRUCTURE=builder``,
the default), and ``CLOCK_STRUCTURE=trunk`` builds the designed trunk of
``trunk-5``. A designed trunk that can be released needs about 0.1 ns less
insertion delay, one stage fewer above the taps, and setup paths between taps
timed by the tree below them. Neither change was run.
