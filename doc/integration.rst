Sheratan-XTC integration
========================

Sheratan-XTC is delivered as one hard block, ``xtc``, for IHP SG13G2. It
abuts the link hub with its south edge, takes its supplies from the chip's
TopMetal2 grid through its own TopMetal1 straps, and leaves every fifth
Metal4 and Metal5 track free for the chip's feedthroughs. The chip provides
``clk_core`` at 160 MHz and ``clk_cfg`` at 80 MHz, divided from it with the
rising edges aligned.

The figures below come from the release run ``release-1.7`` of commit
5a9871c, and each is marked with its run. Release 1.7 is a layout built
anew from the RTL, so its cells, clock trees and power grid differ from
those of release 1.6, and so do the places of some pins (Pins).
The ports and their protocols are specified in the Sheratan-XTC interface,
and the function in the Sheratan-XTC specification. Both hub streams follow
the plain valid and ready rule (Sheratan-XTC interface, Handshakes). A beat
moves only at a ``clk_core`` edge at which its valid and ready are both high,
so the hub counts a raw beat as sent only at an edge at which ``raw_ready``
is high.

Outline
-------

The block is a rectangle with its origin at the lower left corner. Cell rows,
the power grid and the reserved tracks all count from that origin.

=========================  ======================  ===========
Item                       Value                   Run
=========================  ======================  ===========
die                        3191.04 x 1995.84 um    release-1.7
core                       3181.44 x 1988.28 um    release-1.7
core margin, x and y       4.80 um, 3.78 um        release-1.7
SRAM macros                13, from y = 895.86 um  release-1.7
standard cells             144,363                 release-1.7
utilization, no padding    70.0%                   release-1.7
=========================  ======================  ===========

The south edge abuts the hub. The block's routing and obstructions reach the
die edge on Metal1 to TopMetal1, so the chip must not route over the block
except on the reserved tracks and on TopMetal2.

Pins
----

Every signal pin is a Metal4 rectangle 0.2 um wide and 1.0 um deep on the
0.48 um track grid, touching the die edge. No pin sits on a reserved track or
in a column of the grid's via stacks. The east and west edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - Edge
     - Pins, in order of increasing x
     - Count
     - x range (um)
   * - south
     - ``raw_data[7:0]``, ``cor_data[7:0]``, ``raw_data[15:8]``,
       ``cor_data[15:8]`` and so on to byte 3, then ``raw_tag[15:0]``,
       ``raw_last``, ``raw_valid``, ``raw_ready``, ``cor_ready``,
       ``cor_valid``, ``cor_last``, ``cor_tag[15:0]``, then bytes 4 to 7
       interleaved as before
     - 166
     - 39.84 to 3151.68
   * - north, west group
     - ``scan_in[15:0]``, ``scan_en``, ``rst_core_n``, ``clk_core``,
       ``clk_cfg``, ``rst_cfg_n``, ``scan_mode``, ``scan_out[15:0]``
     - 38
     - 960.48 to 1031.52
   * - north, east group
     - control port: ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``,
       ``cfg_r*``
     - 110
     - 2089.92 to 2299.68

Within a bus the bits rise with x. The south pins stand about 18.9 um apart,
and the handshakes and tags are centred on the edge (1246.56 to 1944.48 um).
The north pins stand 1.92 um apart. A pin is moved by one to three tracks
where a reserved track or a column of via stacks is in the way. The exact
order, with each pin's layer, position and width, is written from the
database into ``xtc_pins.csv`` of the hand-off (``release-1.7``).

The pin order is that of release 1.6, but 48 pins stand two or three tracks
(0.96 or 1.44 um) from their release 1.6 positions, 26 on the south edge
and 22 on the north edge. Release 1.6's pins kept clear of its Metal4
straps, every 24 um, and release 1.7's keep clear of the stack columns,
every 48 um.

The raw data and tag inputs run to the writer's pin registers in the
south-west of the block. The wire from such a pin to its input buffer
reaches up to 1.6 mm, most of it along the south edge, so the input pin
capacitance of the slow view reaches the values below (``release-1.7``).
The hub's drivers must meet the input budgets with that load.

=====================  =================================
Inputs                 Largest pin capacitance, slow
=====================  =================================
``raw_data``           0.361 pF (``raw_data[45]``)
``raw_tag``            0.330 pF (``raw_tag[12]``)
``scan_in``            0.221 pF (``scan_in[15]``)
``raw_last``           0.159 pF
``cor_ready``          0.018 pF
``raw_valid``          0.007 pF
``scan_en``            0.006 pF
every other input      0.031 pF (``cfg_wdata[17]``)
=====================  =================================

Supplies
--------

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Its grid
has Metal1 rails along the rows, vertical TopMetal1 straps 6 um wide every
96 um and Metal5 straps 1.4 um wide, one of each net every 201.6 um and one
every 25.2 um over the SRAMs. The TopMetal1 straps are the supply pins. No
strap runs on Metal2 to Metal4. The rails reach the TopMetal1 straps of their
net through via stacks, whose Metal4 pads reach at most 2.5 um along the
stack to a Metal5 landing clear of the reserved tracks. The
SRAM supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to ``VDD`` and
``VSS`` inside the block.

=======  ===========  ======  ============================================
Net      Layer        Shapes  Strap centres (x, um)
=======  ===========  ======  ============================================
``VDD``  TopMetal1    34      28.8 + 96 k, k = 0 to 32, and a short
                              strap at 3126.32 (y = 1297.8 to 1764.0)
``VSS``  TopMetal1    33      76.8 + 96 k, k = 0 to 32
=======  ===========  ======  ============================================

TopMetal2 is left whole to the chip. The block is signed off for a chip
grid of horizontal TopMetal2 straps 30 um wide, with a ``VDD`` strap every
200 um and a ``VSS`` strap midway between, at the centres below counted
from the block origin. The chip's grid must drop TopVia2 vias wherever one of
its straps crosses a TopMetal1 strap of the same net, and must cross every
TopMetal1 strap of both nets, the short ``VDD`` strap included.

=======  ==========================  ======================  ===========
Net      TopMetal2 centres (y, um)   Straps over the block   Crossings
=======  ==========================  ======================  ===========
``VDD``  50 + 200 k, k = 0 to 9      10                      332
``VSS``  150 + 200 k, k = 0 to 9     10                      330
=======  ==========================  ======================  ===========

The width is the largest that a TopMetal2 line may have without slits
(30 um), and a pair of such straps every 200 um covers 30% of the layer,
over the kit's minimum TopMetal2 density of 25%. The straps of the two nets
stand 70 um apart, far more than the 5 um that the kit requires beside a
TopMetal2 line wider than 5 um. No point of a TopMetal1 strap lies more than
150 um from a crossing of its net. The block draws 38 mA on the workload
test (45.48 mW at 1.2 V, ``release-1.7``), about 3.8 mA for each TopMetal2
strap of a net, against the kit's direct current limit of 16 mA for each um
of width. A strap across the block has 1.54 ohm (3191 um at 0.0145 ohm a
square and 30 um), so fed from both block edges it drops about 0.7 mV
(0.06%) at its middle from the block's current alone. That estimate leaves
out every other load of the chip's grid.

The crossings are computed from the TopMetal1 pins of the final DEF by
``make feed-points``, and the sign-off configuration feeds each net at its
crossings as ideal sources. A chip grid at another pitch, width or position
gives other crossings, which the same generator computes from its options.
The drop of the chip's grid and of its TopVia2 vias down to the TopMetal1
straps adds to the block's figure, and the two together must stay within
the limit of 3%.

==============================================  ===========================  =============
Figure                                          Value                        Run
==============================================  ===========================  =============
total power, workload test, typical corner      45.48 mW                     release-1.7
of which clock network                          16.13 mW                     release-1.7
of which leakage                                0.05 mW                      release-1.7
static IR drop, ``VDD``, fed at the crossings   0.139% (1.67 mV)             release-1.7
static IR drop, ``VSS``, fed at the crossings   0.130% (1.56 mV)             release-1.7
limit, each rail, block and chip grid           3%                           specification
==============================================  ===========================  =============

The worst ``VDD`` pin is the clock buffer ``clkbuf_4_0_0_clk_core`` near
(799, 1156) um, and the worst ``VSS`` pin a register of the register file
near (2007, 1909) um. Each lies on a rail whose crossing with the TopMetal1
strap above it falls within 40 um of an SRAM's side and has no via stack
(Sheratan-XTC specification, Power grid), so its current runs along the
Metal1 rail to the nearest stack, 87 to 95 um away.

Feedthrough tracks
------------------

Every fifth Metal4 track and every fifth Metal5 track, counted from the block
origin, is reserved for the chip. The block holds no wire, strap or pin on
them, and the rule report checks that on the routed database.

======  ==========  =================  =======  ===============================
Layer   Direction   Track centres      Tracks   Open
======  ==========  =================  =======  ===============================
Metal4  vertical    x = 2.4 k um       1,329    outside the SRAMs
Metal5  horizontal  y = 2.1 k um       950      over the whole block
======  ==========  =================  =======  ===============================

The SRAMs obstruct Metal1 to Metal4, so a Metal4 track stops at each SRAM it
meets. In the LEF abstract each reserved track is an open channel 0.62 um
wide, one minimum-width wire with its spacing on both sides, and every other
part of Metal1 to TopMetal1 is obstructed.

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two in the chip, with the rising edges
aligned at the block's pins. The block times every path between the two as
an ordinary single-cycle path of 6.25 ns, so any offset between the two pins
enters those paths directly. Every port is timed against one clock at the
boundary.

==============================================  ==============  ==============
Ports                                           Clock, func     Clock, shift
==============================================  ==============  ==============
hub streams (``raw_*``, ``cor_*``)              ``clk_core``    test clock
control port (``cfg_*``)                        ``clk_cfg``     test clock
``scan_in``, ``scan_out``, ``scan_en``          ``clk_core``    test clock
``scan_mode``                                   static          static
``rst_core_n``, ``rst_cfg_n``                   asynchronous    test clock
==============================================  ==============  ==============

Both clock trees are built inside the block. The trees balance the mean
register arrival of ``clk_cfg`` to that of ``clk_core``. The SRAM clock pins
are scheduled inside the register window, each ahead of its own read
registers by the lead that the SRAM read stage needs (0.15 ns). The hub's
budgets assume an insertion delay of at most 3.0 ns and a skew of at most
0.6 ns, both read at the slow corner on late arrivals with the block's 5%
derate. The clock report reads them so, on the extracted wires with the
driving cell of the constraints at the clock pins, and gives the other
figures below without derates. A nominal slow arrival of 2.857 ns therefore
reaches the limit.

==================================================  ==============  ==============  =======
Figure (``release-1.7``, clock report)              slow            fast            Limit
==================================================  ==============  ==============  =======
``clk_core`` register arrival, min / mean / max     2.454 / 2.637   1.137 / 1.234
                                                    / 2.849 ns      / 1.400 ns
``clk_core`` skew over registers                    0.394 ns        0.263 ns
``clk_core`` skew over all sinks, SRAMs included    0.540 ns        0.313 ns
``clk_core`` latest sink                            2.849 ns        1.400 ns
``clk_core`` skew over all sinks, 5% late derate    0.567 ns                        0.6 ns
``clk_core`` latest sink, 5% late derate            2.991 ns                        3.0 ns
SRAM clock lead on the register mean                0.097 to        -0.031 to
                                                    0.328 ns        0.147 ns
SRAM clock lead on its earliest read register       0.162 to        -0.009 to       0.15 ns
                                                    0.385 ns        0.164 ns
``clk_cfg`` register arrival, min / mean / max      2.591 / 2.600   1.141 / 1.145
                                                    / 2.613 ns      / 1.151 ns
``clk_cfg`` latest sink, 5% late derate             2.743 ns                        3.0 ns
``clk_cfg`` mean less ``clk_core`` mean             -0.037 ns       -0.089 ns       0.1 ns
==================================================  ==============  ==============  =======

The registers include the 264 spare flops, which sit on existing leaves.
With the early derate the earliest ``clk_core`` sink comes at 2.193 ns.

The Liberty views give the insertion delay as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of each clock pin, taken over every register and
SRAM clock pin. At a clock slew of 0.174 ns they read as follows
(``release-1.7``, rising edge).

==========  ==================  ==================  ==================
Clock       slow, min / max     typical, min / max  fast, min / max
==========  ==================  ==================  ==================
clk_core    2.343 / 2.883 ns    1.580 / 1.976 ns    1.124 / 1.437 ns
clk_cfg     2.549 / 2.677 ns    1.647 / 1.727 ns    1.145 / 1.199 ns
==========  ==================  ==================  ==================

The chip's tree must allow for these latencies at the ``clk_core`` and
``clk_cfg`` pins. The ``clk_core`` skew over all sinks, the latest sink and
the ``clk_cfg`` match are within their limits at both corners, and every
SRAM keeps its planned lead at the slow corner, where its read paths are
timed. At the fast corner, where every setup path keeps more than 2 ns of
slack, the two bank 2 SRAMs come up to 0.009 ns after their earliest read
register.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each enters a two-stage synchronizer clocked by its own domain's clock, so
assertion and release take effect at that clock's edges, two cycles after
the pin changes. Each reset must stay low for at least 4 ``clk_cfg`` cycles
(50 ns, 8 ``clk_core`` cycles), alone or with the other, as the
Sheratan-XTC specification derives in section Minimum reset length. Both
clocks must run during the reset, because assertion takes effect only at a
clock edge. The outcome of each reset at the ports is
given in the Sheratan-XTC interface, section Resets.

In the functional mode the path from each reset pin to its synchronizer is
held to 6.25 ns, measured without clock latency, and its hold is not
checked. In ``scan_mode`` the synchronizers are bypassed and the resets reach
the register clears directly, timed as inputs of the test clock.

Scan
----

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
the tree stage in the order of the clock tree leaves, so chain neighbours
mostly share a leaf. The SRAMs are not on the chains. The order of every
chain is given in ``xtc_scan.csv`` of the hand-off.

========  ======================  ==========================================
Chains    Flops in each           Notes (``release-1.7``)
========  ======================  ==========================================
0         1893                    104 ``clk_cfg`` flops at the head, then one
                                  lockup latch (``sg13g2_dllrq_1``) before
                                  the 1789 ``clk_core`` flops
1 to 4    1893
5 to 15   1892
========  ======================  ==========================================

The chains hold 30,277 flops, the 264 spare flops among them. The lockup latch
adds no shift cycle, so each ``scan_out[i]`` follows ``scan_in[i]`` by exactly
its chain's flop count. The latch takes the clock of the last ``clk_cfg``
flop before it and is open while that clock is low, so the ``clk_core`` flop
after it sees the shifted bit half a test clock after the launching edge.

================  ===================  ===================
Signal            Functional (func)    Shift (shift)
================  ===================  ===================
``scan_mode``     0                    1
``scan_en``       0                    0 or 1, timed
``clk_core``      160 MHz              25 MHz test clock
``clk_cfg``       80 MHz               25 MHz test clock
================  ===================  ===================

``scan_mode`` opens every clock gate and bypasses both reset synchronizers.
In shift both clock pins carry the same 40 ns test clock, and every port has
a budget of 16 ns against it, ``scan_en`` included. Sign-off therefore
times the ``scan_en`` tree into every scan enable pin and the capture cycle
(``scan_en`` low with ``scan_mode`` high) at both corners. The scan shift
check through all 16 chains at 40 ns passes on the final layout of
``release-1.7``.

Port budgets
------------

The budgets are the external delays of the constraints, counted from the
mean register clock arrival of the port's clock. In the written constraints
of each mode this shows as a ``-reference_pin`` on the register whose
arrival lies nearest that mean. Each port has a minimum external delay
of 0.

===============================================  ===========  ==========  =================
Ports                                            Clock        func, max   shift, max
===============================================  ===========  ==========  =================
``raw_valid``, ``raw_last``, ``raw_data``,       clk_core     2.5 ns in   16 ns in
``raw_tag``, ``cor_ready``
``raw_ready``, ``cor_valid``, ``cor_last``,      clk_core     2.5 ns out  16 ns out
``cor_data``, ``cor_tag``
control port inputs                              clk_cfg      6.5 ns in   16 ns in
control port outputs                             clk_cfg      6.5 ns out  16 ns out
``scan_in``, ``scan_en``                         clk_core     2.5 ns in   16 ns in
``scan_out``                                     clk_core     2.5 ns out  16 ns out
``rst_core_n``, ``rst_cfg_n``                    none         6.25 ns     16 ns in
                                                              max delay
===============================================  ===========  ==========  =================

Inputs are driven by ``sg13g2_buf_4``. The hub and scan outputs drive 10 fF
and the control outputs 20 fF. Setup uncertainty is 0.19 ns, hold
uncertainty 0.05 ns, and cell and net delays carry a 5% derate.

========================================  =================  =================  ==========================
Worst slack at the ports                  slow setup         fast hold          Run
========================================  =================  =================  ==========================
raw stream inputs                         +1.185 ns          +0.097 ns          release-1.7, path report
corrected stream outputs                  +0.702 ns          +0.201 ns          release-1.7, path report
``cor_ready`` to the output register      +0.145 ns          +0.291 ns          release-1.7, path report
control port                              +3.457 ns          +0.082 ns          release-1.7, path report
whole block, func and shift               +0.164 ns          +0.081 ns          release-1.7, sign-off
========================================  =================  =================  ==========================

The port rows come from ``make path-report`` on the final layout with the
flow's extraction and constraints, the last row from sign-off.

Spare cells
-----------

The block holds 129 groups of spare cells (Sheratan-XTC specification,
Spare cells), so that a change to the function can be made in the metal
layers alone on the base layers of a release. Every standard cell lies within
210 um (Manhattan) of a group's centre, which the floorplan check holds on
the placement and tree databases. ``xtc_spares.csv`` of the hand-off lists
every spare instance with its group, cell, placement as in the DEF and clock
domain. For each spare in use it names the change's net at the cell, the
output of a gate or the ``D`` input of a flop, whose ``Q`` stays on its
scan chain.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Inputs
     - Outputs, clock and scan
   * - 2 INV, 2 NAND2, 2 NOR2, AOI21, AOI22, OAI21, MUX2, XOR2, BUF4
     - held low by tie cells
     - open
   * - 2 scan flops (``sg13g2_sdfrbpq_1``)
     - ``D`` held low, ``RESET_B`` held high
     - ``Q`` on the scan chain only, ``CLK`` on the nearest clock leaf of
       its domain that had room, ``SCE`` on the ``scan_en`` tree

Every group holds 14 cells, and the three groups beside the register file
hold two ``clk_cfg`` flops as well, so there are 1,812 spare cells, 258
``clk_core`` and 6 ``clk_cfg`` flops among them (``release-1.7``). Each
spare flop sits on the nearest clock leaf of its domain that had room. On
``release-1.7`` 209 of them are behind a clock gate and 55 on the ungated
trees, 49 of ``clk_core`` and 6 of ``clk_cfg``, so a change that needs
another gate's clock, or the ungated clock, moves the flop's ``CLK`` pin to
a leaf of that clock nearby. Every spare cell
is ``dont_touch`` in the routed database.

A change that uses spares:

#. takes the groups nearest the logic that it changes, from the list,
#. moves each input that it needs from its tie net to the new net, and leaves
   a tie cell whose loads are all gone in place,
#. takes a spare flop's ``D`` from the new logic and drives the new loads from
   its ``Q``, which stays on its scan chain, so shift order and length do not
   change; where the new bit needs a reset, ``RESET_B`` moves from its tie
   net to the domain's synchronized reset net, and where it needs another
   clock, ``CLK`` moves to a leaf of that clock with room for one more pin,
#. is an ECO script on the release's routed database, with its own sign-off
   configuration: the same limits, a ``[frozen]`` table whose start is the
   release's final database and that keeps the base layers, pins and
   outline, and its own targets.

Revisions
~~~~~~~~~

Release 1.6 added the ``SATURATED`` register at byte address ``0x0040``
(Sheratan-XTC interface, Register map) in the metal layers alone, on release
1.5's layout, with 110 of the spare cells. From release 1.7 the register is
part of the RTL and the layout is built anew, so every spare cell is free
again. A read of ``0x0040`` gives OKAY from release 1.6 on and SLVERR on
release 1.5 and earlier, which is how software tells them apart.

Views
-----

``make handoff`` builds the layout to its finishing stage if needed and
then gathers every view in ``build/handoff``. To gather them from a finished
layout folder without running the flow, give that folder and mark the
finishing stage as done::

   make -o final handoff XTC_BUILD=/path/to/flow THREADS=2

On ``release-1.0`` the view check alone took 22 s on 2 threads.

====================  =============================================  =============
File                  Content                                        Corners
====================  =============================================  =============
``xtc.odb``           routed database of the place-and-route tool
``xtc.def``           the same layout as DEF, for other tools
``xtc.gds``           layout with the cells' own layouts merged
``xtc.lef``           abstract: pins, obstructions, open channels
``xtc_slow.lib``      timing view                                    1.08 V, 125 C
``xtc_typ.lib``       timing view                                    1.20 V, 25 C
``xtc_fast.lib``      timing view                                    1.32 V, -40 C
``xtc.v``             netlist for timing, without fill cells
``xtc_lvs.v``         netlist with supplies for LVS
``xtc_slow.spef``     parasitics, capacitance times 1.12             slow
``xtc_typ.spef``      parasitics as extracted                        typical
``xtc_fast.spef``     parasitics, capacitance times 0.88             fast
``xtc_func.sdc``      constraints of the functional mode
``xtc_shift.sdc``     constraints of the shift mode
``xtc_pins.csv``      pin order
``xtc_scan.csv``      scan order: chain, position, register, clock
``xtc_spares.csv``    spare cells: group, cell, origin, clock, use
``xtc_rules.txt``     rule report of the routed database
====================  =============================================  =============

The SRAM views of the fast corner are characterized at -55 C, those of the
standard cells at -40 C. The netlist for LVS leaves out the fill cells,
which hold no devices, and keeps the antenna diodes.

The timing views were written with the block's constraints less the driving
cells, so no arc counts the driver of the chip. Setup and hold arcs include
the block's 5% derate and leave out its uncertainty. Clock-to-output and
insertion arcs are nominal, so the chip derates them as it derates its own
cells. The 3.0 ns insertion limit holds in the derated slow view, so a slow
``max_clock_tree_path`` arc may reach 2.857 ns.

The target ends with a check that reads the views back, and it fails when
the check fails. The LEF pins must equal the RTL ports in name and direction,
every LEF pin shape must lie within 0.005 um of the database's, no reserved
layer may be obstructed whole, the rule report must pass, the scan order
must lead through the netlist from each ``scan_in`` to its ``scan_out`` over
every scan flop, the spare list must match the DEF's spare cells, the scan
order's clocks and the spares in use in the netlist, and every setup,
hold, clock-to-output and insertion arc of each Liberty view must lie within
30 ps of the timer on the final database with that corner's parasitics, at
the middle point of each table. On ``release-1.7`` the largest difference
was 23.0 ps at each corner.

Open items
----------

The sign-off command passes on ``release-1.7``, and its pending list
(``signoff/pending``) holds two items, the placed cell count and the global
route overflow. The clock figures of the specification are met, the latest
sink by 0.009 ns and the skew by 0.033 ns, and so is the power goal.

===========================  ==============================  ==============  ======
Item                         Figure (``release-1.7``)        Limit           Status
===========================  ==============================  ==============  ======
``clk_core`` skew            0.567 ns slow, 5% late derate   0.6 ns          met
latest ``clk_core`` sink     2.991 ns slow, 5% late derate   3.0 ns          met
``clk_cfg`` match            -0.037 ns slow, -0.089 ns fast  0.1 ns          met
SRAM leads                   0.162 ns and more, all 13       0.15 ns (plan)  met
power, workload test         45.48 mW                        48 mW (goal)    met
placed standard cells        144,363                         about 105,000   open
global route overflow        191 tracks                      0               open
===========================  ==============================  ==============  ======

The sign-off configuration leaves out the kit's extra DRC rules, so the
release sign-off checks the main rules only. The hand-off takes the LEF as
the finishing stage writes it. On ``release-1.7`` that LEF has every pin
shape (381 shapes of 316 pins, within 0.005 um of the database's) and leaves
the reserved Metal4 and Metal5 tracks open as channels (5,236 and 951
rectangles).
