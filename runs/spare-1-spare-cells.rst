Spare cells
===========

Trials ``spare-1`` to ``spare-4`` build release 1.4's synthesis (the same RTL
and constraints) through every layout stage with spare cell groups, to find
how the groups are laid out and how their flops are clocked. ``spare-1`` and
``spare-2`` ran at 8 threads, ``spare-3`` and ``spare-4`` at 6. The figures
before are those of ``release-1.4`` (8 threads), from the same stage logs.

Layout of the groups
--------------------

The first layout (``spare-1``, commit 0e5746f) covered the free area at a
spare distance of 200 um with a 20 um sampling margin and sampled it on a
20 um grid. The floorplan check then found cells at the core's north edge
beyond the distance:

.. code-block:: text

   spares           FAIL  7 cells farther than 200 um from a group, the farthest _116845_ at 1098 1990 um (206 um)

The last grid row lay 16 um inside the edge and a group's cells spread a few
um about its node. The sample grid now has a row and a column half a step
inside each edge and points along every keep-out, and the distance became
210 um with a 25 um margin. The plan derives 210 um from the wire of a
change. The first run of that layout (``spare-2``, commit be2c75b) stopped at
placement's legality check with 23 overlapping cells, because a group that
filled a gap could land on one laid out before it; each group now keeps clear
of the earlier ones (6069a90).

A review of the plan then found that a group above an SRAM counted for a
cell in the channel below it, although a wire between them runs round the
SRAM's end. A group now counts for a cell only where the rectangle between
them holds no SRAM, in the layout and in the floorplan check (8298448). That
took the count from 125 to 129 groups.

==========================================  ===========  ===========  ===========
Groups (placement)                          ``spare-1``  ``spare-2``  ``spare-4``
==========================================  ===========  ===========  ===========
spare distance                              200 um       210 um       210 um
groups, on the lattice                      116, 67      125, 78      129, 73
spare cells                                 1,624        1,750        1,810
floorplan check, spares                     fail (7)     pass         pass
==========================================  ===========  ===========  ===========

Clock of the spare flops
------------------------

In ``spare-1`` the spare flops were ordinary sinks of the tree builder. The
ungated ``clk_core`` tree went from 511 to 1,132 buffers to reach the 232
scattered flops, and every register came later. The routing stage's balance
then held the registers between 2.863 and 3.152 ns, and the routed repair
read a mean of 3.107 ns, above the 3.0 ns insertion limit. The run was
stopped there.

In ``spare-2`` the ``clk_core`` spare flops were held off the tree builder and
each group got a buffer of its own, hung on the nearest ungated tap whose
arrival fitted. The flops came between 1.947 and 3.021 ns against a mean of
2.243 ns. The routing stage's balance added 1,382 and 388 delay buffers
(733 and 74 on ``release-1.4``) and, padding the early subtrees up to the late
spare branches, left lane 3's S5 registers 0.37 ns after its S6 registers:

.. code-block:: text

   route: subtree balance: 493 subtrees, registers 1.816 to 2.845 ns, step 0.120 ns, 1382 buffers at 484 heads
   route: extracted slow max worst slack -0.528 ns, total negative slack -2.029 ns

In ``spare-3`` (5ee91c0) the branches hung on trunk nets of the ungated tree,
with delay buffers and moves to bring each to the mean. The added wires
loaded the trunk, so every register moved later, and one branch came out at
6.1 ns:

.. code-block:: text

   clock trees: 246 spare flops on 123 branches with 469 delay buffers, 1.460 to 6.100 ns against the mean 2.243 ns
   clock trees: clk_core mean 2.841 ns, clk_cfg mean 2.845 ns after 22 match buffers

Both runs were stopped. In ``spare-4`` (8298448) every spare flop is held off
the tree builder and then joins the nearest leaf net of its domain with room
for one more pin, so it adds no tree cell and comes at a leaf's arrival. The
groups beside the control port carry two ``clk_cfg`` flops besides their two
``clk_core`` flops.

.. code-block:: text

   clock trees: 262 spare flops on leaves, at most 102 um from a load of the leaf, 0.836 to 3.222 ns

The range includes the ``clk_cfg`` flops before the ``clk_cfg`` tree is
matched. The tree builder's own tree came out at 2.671 ns on this
placement (depth 12 to 15, against 12 to 13 and 2.304 ns on ``spare-2``), so
the routing stage's late branch step sized 13 tree buffers up, and the
balance and routed repair held every register within the limits.

Results
-------

=============================================  ===============  ===========
Figure                                         ``release-1.4``  ``spare-4``
=============================================  ===============  ===========
global route overflow (tracks)                 176              127
setup, routed repair, slow (ns)                +0.176           +0.187
hold, routed repair, fast (ns)                 +0.082           +0.086
latest ``clk_core`` register, slow (ns)        2.810            2.887
skew over all sinks, slow / fast (ns)          0.535 / 0.297    0.535 / 0.263
``clk_cfg`` mean less ``clk_core`` mean (ns)   +0.013 / -0.078  +0.005 / -0.005
subtree balance delay buffers                  807              346
hold buffers                                   440              325
placed standard cells                          138,562          141,478
spare cells                                    0                1,810
tie cells                                      3,923            4,568
scan chains (flops)                            1,850 to 1,851   1,867 to 1,868
=============================================  ===============  ===========

The clock report, the scan shift check through all 16 chains, the rule
report, the utilization check and the floorplan check on the placement and
tree databases passed on ``spare-4``, as did the floorplan check's failure
test, whose new case removes the groups west of 1,000 um. The view check
found the spare list giving each cell's origin and database orientation
where the DEF gives location and DEF orientation; the list now follows the
DEF. Sign-off figures of the spare cells' power and the lockup crossing come
from the release run (``release-1.5``).

Not checked on these trials: the whole sign-off run; ``spare-4``'s
``make handoff`` ran after a report target had rebuilt its placement
database at another thread count, so its scan order is not that of its
final database, and its view check was rerun for the spare list alone.
