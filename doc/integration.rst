Sheratan-XTC integration
========================

Sheratan-XTC is delivered as one hard block, ``xtc``, for IHP SG13G2. It
abuts the link hub with its south edge, takes its supplies from the chip's
TopMetal2 grid through its own TopMetal1 straps, and leaves every fifth
Metal4 and Metal5 track free for the chip's feedthroughs. The chip provides
``clk_core`` at 160 MHz and ``clk_cfg`` at 80 MHz, divided from it with the
rising edges aligned.

The figures below come from the release run ``release-1.0`` of commit
253b858, and each is marked with its run. The release run ``release-1.1`` of
commit 3d90d6b rebuilt the same layout, and its sign-off figures, clock
report and hand-off views equal those of ``release-1.0``, the GDS apart from
its date records. The ports and their protocols are specified in the
Sheratan-XTC interface, and the function in the Sheratan-XTC specification.

Outline
-------

The block is a rectangle with its origin at the lower left corner. Cell rows,
the power grid and the reserved tracks all count from that origin.

=========================  ======================  ===========
Item                       Value                   Run
=========================  ======================  ===========
die                        3191.04 x 1995.84 um    release-1.0
core                       3181.44 x 1988.28 um    release-1.0
core margin, x and y       4.80 um, 3.78 um        release-1.0
SRAM macros                13, from y = 895.86 um  release-1.0
standard cells             147,203                 release-1.0
utilization, no padding    70.0%                   release-1.0
=========================  ======================  ===========

The south edge abuts the hub. The block's routing and obstructions reach the
die edge on Metal1 to TopMetal1, so the chip must not route over the block
except on the reserved tracks and on TopMetal2.

Pins
----

Every signal pin is a Metal4 rectangle 0.2 um wide and 1.0 um deep on the
0.48 um track grid, touching the die edge. No pin sits on a reserved track or
under a Metal4 supply strap. The east and west edges carry no pins.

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
     - 959.52 to 1031.52
   * - north, east group
     - control port: ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``,
       ``cfg_r*``
     - 110
     - 2090.88 to 2299.68

Within a bus the bits rise with x. The south pins stand about 18.9 um apart,
and the handshakes and tags are centred on the edge (1246.56 to 1943.52 um).
The north pins stand 1.92 um apart, moved by a track where a strap or a
reserved track is in the way. The exact order, with each pin's layer,
position and width, is written from the database into ``xtc_pins.csv`` of
the hand-off (``release-1.0``).

On some inputs the wire from the pin to the input buffer is long, and the
input pin capacitance of the slow view reaches the values below
(``release-1.0``). The hub's drivers must meet the input budgets with that
load.

=====================  =================================
Inputs                 Largest pin capacitance, slow
=====================  =================================
``scan_in``            0.302 pF (``scan_in[15]``)
``raw_valid``          0.221 pF
``raw_last``           0.186 pF
``raw_data``           0.105 pF (``raw_data[61]``)
``cfg_wdata``          0.093 pF (``cfg_wdata[9]``)
every other input      0.039 pF (``scan_mode``)
=====================  =================================

Supplies
--------

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Its grid
has Metal1 rails along the rows, Metal4 straps 1.2 um wide every 48 um, Metal5
straps 1.4 um wide every 25.2 um and vertical TopMetal1 straps 6 um wide every
96 um. The TopMetal1 straps are the supply pins. The SRAM supplies
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to ``VDD`` and ``VSS``
inside the block.

=======  ===========  ======  ============================================
Net      Layer        Shapes  Strap centres (x, um)
=======  ===========  ======  ============================================
``VDD``  TopMetal1    35      28.8 + 96 k, k = 0 to 32, and two short
                              straps at 3125.24
``VSS``  TopMetal1    33      76.8 + 96 k, k = 0 to 32
=======  ===========  ======  ============================================

TopMetal2 is left whole to the chip. The chip's TopMetal2 grid must drop
vias onto every TopMetal1 strap of both nets.

Sign-off measured the static IR drop with ideal supplies on the TopMetal1
pins, so the drop of the chip's grid down to those pins adds to it.

============================================  ===========================  =============
Figure                                        Value                        Run
============================================  ===========================  =============
total power, workload test, typical corner    68.24 mW                     release-1.0
of which clock network                        38.60 mW                     release-1.0
of which leakage                              0.05 mW                      release-1.0
static IR drop, ``VDD``                       0.131% (1.57 mV)             release-1.0
static IR drop, ``VSS``                       0.099% (1.19 mV)             release-1.0
limit, each rail                              3%                           specification
============================================  ===========================  =============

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
register arrival of ``clk_cfg`` to that of ``clk_core``, and the SRAM clock
pins are built to arrive about 0.3 ns ahead of the register mean, which the
SRAM read stage needs. The clock report gives the arrivals on the extracted
wires without derates, with the driving cell of the constraints at the clock
pins.

==================================================  ==============  ==============  =======
Figure (``release-1.0``, clock report)              slow            fast            Limit
==================================================  ==============  ==============  =======
``clk_core`` register arrival, min / mean / max     1.927 / 2.099   0.878 / 0.993
                                                    / 2.510 ns      / 1.230 ns
``clk_core`` skew over registers                    0.584 ns        0.352 ns
``clk_core`` skew over all sinks, SRAMs included    0.890 ns        0.462 ns        0.6 ns
``clk_core`` latest sink                            2.510 ns        1.230 ns        3.0 ns
SRAM clock lead on the register mean                0.191 to        0.048 to        about
                                                    0.479 ns        0.225 ns        0.3 ns
``clk_cfg`` register arrival, min / mean / max      2.054 / 2.076   0.907 / 0.913
                                                    / 2.096 ns      / 0.920 ns
``clk_cfg`` mean less ``clk_core`` mean             -0.023 ns       -0.080 ns       0.1 ns
==================================================  ==============  ==============  =======

The Liberty views give the insertion delay as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of each clock pin, taken over every register and
SRAM clock pin. At a clock slew of 0.174 ns they read as follows
(``release-1.0``, rising edge).

==========  ==================  ==================  ==================
Clock       slow, min / max     typical, min / max  fast, min / max
==========  ==================  ==================  ==================
clk_core    1.660 / 2.549 ns    1.148 / 1.754 ns    0.806 / 1.267 ns
clk_cfg     2.119 / 2.171 ns    1.372 / 1.403 ns    0.955 / 0.973 ns
==========  ==================  ==================  ==================

The chip's tree must allow for these latencies at the ``clk_core`` and
``clk_cfg`` pins. The ``clk_core`` skew over all sinks is missed at the slow
corner and stands open (section Open items). The latest sink and the
``clk_cfg`` match are within their limits at both corners.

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
placement. The SRAMs are not on the chains.

========  ======================  ==========================================
Chains    Flops in each           Notes (``release-1.0``)
========  ======================  ==========================================
0 to 9    1851
10        1851                    98 ``clk_cfg`` flops at the head, then one
                                  lockup latch (``sg13g2_dllrq_1``) before
                                  the 1753 ``clk_core`` flops
11 to 14  1851
15        1850
========  ======================  ==========================================

The chains hold 29,615 flops. The lockup latch adds no shift cycle, so each
``scan_out[i]`` follows ``scan_in[i]`` by exactly its chain's flop count.

================  ===================  ===================
Signal            Functional (func)    Shift (shift)
================  ===================  ===================
``scan_mode``     0                    1
``scan_en``       0                    1
``clk_core``      160 MHz              25 MHz test clock
``clk_cfg``       80 MHz               25 MHz test clock
================  ===================  ===================

``scan_mode`` opens every clock gate and bypasses both reset synchronizers.
In shift both clock pins carry the same 40 ns test clock, and every port has
a budget of 16 ns against it. The scan shift check through all 16 chains at
40 ns gave SCAN PASS, all 16 chains on ``release-1.0``.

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

========================================  =================  =================  ===========
Worst slack at the ports                  slow setup         fast hold          Run
========================================  =================  =================  ===========
raw stream inputs                         +0.955 ns          +0.145 ns          release-1.0
corrected stream outputs                  +0.713 ns          +0.044 ns          release-1.0
``cor_ready`` to the output register      +0.407 ns          +0.281 ns          release-1.0
control port                              +3.818 ns          +0.097 ns          release-1.0
whole block, func and shift               +0.069 ns          +0.090 ns          release-1.0
========================================  =================  =================  ===========

Views
-----

``make handoff`` builds the flow to its finishing stage if needed and then
gathers every view in ``build/handoff``. To gather them from a finished
layout folder without running the flow, give that folder and mark the
finishing stage as done::

   make -o final handoff XTC_BUILD=/path/to/flow THREADS=2

On ``release-1.0`` the view check alone took 22 s on 2 threads.

====================  ===========================================  =============
File                  Content                                      Corners
====================  ===========================================  =============
``xtc.odb``           routed database of the place-and-route tool
``xtc.def``           the same layout as DEF, for other tools
``xtc.gds``           layout with the cells' own layouts merged
``xtc.lef``           abstract: pins, obstructions, open channels
``xtc_slow.lib``      timing view                                  1.08 V, 125 C
``xtc_typ.lib``       timing view                                  1.20 V, 25 C
``xtc_fast.lib``      timing view                                  1.32 V, -40 C
``xtc.v``             netlist for timing, without fill cells
``xtc_lvs.v``         netlist with supplies for LVS
``xtc_slow.spef``     parasitics, capacitance times 1.12           slow
``xtc_typ.spef``      parasitics as extracted                      typical
``xtc_fast.spef``     parasitics, capacitance times 0.88           fast
``xtc_func.sdc``      constraints of the functional mode
``xtc_shift.sdc``     constraints of the shift mode
``xtc_pins.csv``      pin order
``xtc_rules.txt``     rule report of the routed database
====================  ===========================================  =============

The SRAM views of the fast corner are characterized at -55 C, those of the
standard cells at -40 C. The netlist for LVS leaves out the fill cells,
which hold no devices, and keeps the antenna diodes.

The timing views were written with the block's constraints less the driving
cells, so no arc counts the driver of the chip. Setup and hold arcs include
the block's 5% derate and leave out its uncertainty. Clock-to-output and
insertion arcs are nominal, so the chip derates them as it derates its own
cells.

The target ends with a check that reads the views back, and it fails when
the check fails. The LEF pins must equal the RTL ports in name and direction,
every LEF pin shape must lie within 0.005 um of the database's, no reserved
layer may be obstructed whole, the rule report must pass, and every setup,
hold, clock-to-output and insertion arc of each Liberty view must lie within
30 ps of the timer on the final database with that corner's parasitics, at
the middle point of each table. On ``release-1.0`` the largest difference
was 22.8 ps, at the slow corner, in the setup of one of the inputs with the
longest pin wires.

Open items
----------

The pending list of sign-off (``signoff/pending``) holds four items, with
figures of ``flow-9``. On ``release-1.0`` the clock report meets the latest
sink and the ``clk_cfg`` match, and two items stay open.

========================  ==============================  ==============  ======
Item                      Figure (``release-1.0``)        Limit           Status
========================  ==============================  ==============  ======
``clk_core`` skew         0.890 ns slow, 0.462 ns fast    0.6 ns          open
latest ``clk_core`` sink  2.510 ns slow                   3.0 ns          met
``clk_cfg`` match         -0.023 ns slow, -0.080 ns fast  0.1 ns          met
placed standard cells     147,203                         about 105,000   open
========================  ==============================  ==============  ======

The skew at the slow corner comes from the SRAM clock pins, which arrive up
to 0.479 ns ahead of the register mean. Over the registers alone the skew is
0.584 ns.

The sign-off configuration leaves out the kit's extra DRC rules, so the
release sign-off checks the main rules only. The hand-off takes the LEF as
the finishing stage writes it. On ``release-1.0`` that LEF has every pin
shape and leaves the reserved Metal4 and Metal5 tracks open as channels.
