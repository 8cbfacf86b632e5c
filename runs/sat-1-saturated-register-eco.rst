sat-1 to sat-5: the SATURATED register as a metal-only change
=============================================================

Trials of the ECO stage (``flow/eco_saturated.tcl`` after ``scripts/eco_plan.py``
and ``flow/eco_taps.tcl``) on release 1.5's final database, each from the
same start. Figures are the stage's summary and endpoint reports on the
flow's own extraction with the flow constraints, and for ``sat-2`` a run of the
sign-off command's ``frozen`` check alone on a scratch configuration whose
``[frozen]`` table listed every routing and cut layer.

sat-1: a far tap unbuffered
---------------------------

The first plan connected each lane's O21AI to the ``close_valid`` register
itself. For lane 1 that register sits beside FIFO 1 at (2406, 722) um and the
flag group at (1566, 1108) um, so its output gained a 1.2 mm branch and went
from about 0.1 pF to 0.243 pF. The routing was clean and every new path met,
but a base path from that register into the FIFO's free list failed::

    g_lane[1].u_lane.close_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)  1.337  4.275
    ...
    u_out_seq.g_fifo[1].u_fifo.free_kept[6]$_DFF_PP1_/D              9.232
    slack (VIOLATED)                                                -0.847

The plan now buffers every tap that lies more than 300 um from the spare that
reads it with a spare ``sg13g2_buf_4`` beside the tap's driver, and takes
``close_valid`` from the register or from any buffer copy of it, whichever
has the most slack.

sat-2: all signal layers
------------------------

With far taps buffered the base's worst slacks came back to release 1.5's
(+0.187 ns setup at slow, +0.086 ns hold at fast on the flow constraints), and
the change's own paths met by +0.869 ns of setup and +0.304 ns of hold. The
stage took 41 s at 8 threads, with 0 router violations and 0 antenna
violations.

The ``frozen`` check compared the final layout with release 1.5's:

==================================  ========================================
Item                                Result
==================================  ========================================
ports, placement, base_layers,      0 changes each
pins, pin_order, outline,           
clock_tree                          
``cells_added`` to ``cells_moved``  0 each
``nets_rerouted``                   307
Metal1 and Via1                     174 changes each
Metal2, Via2, Metal3                276, 254, 278 changes
Via3, Metal4, Via4, Metal5          140, 147, 93, 94 changes
TopVia1 to TopMetal2                0 changes
==================================  ========================================

A layer named in ``[frozen]`` is held unchanged, so the configuration of the
change names TopVia1, TopMetal1, TopVia2 and TopMetal2.

sat-3: global routes on Metal2 and Metal3
------------------------------------------

The stage's global routes were held to Metal2 and Metal3, to keep the change
off the layers that carry the reserved tracks and the clock trunk. The
detailed router still joins the new loads to tap nets on Metal4 and Metal5,
but it changed 256 nets (309 in ``sat-2``, counted from the DEF), 107 of them
with wires on Metal4 or Metal5 (161). The endpoint report:

======================================  =======  ======
Endpoint                                Setup    Hold
======================================  =======  ======
``saturated_clear`` (group 095)         +2.209   +0.479
lane 0 flag (group 049)                 +1.244   +0.307
lane 1 flag (group 051)                 +1.022   +0.325
lane 2 flag (group 084)                 +0.916   +0.305
lane 3 flag (group 124)                 +1.629   +0.396
lane 4 flag (group 049)                 +1.402   +0.370
``ack_rdata[0]`` to ``ack_rdata[4]``    +1.607   +0.376
``ack_error``                           +1.903   +0.500
======================================  =======  ======

The base's worst slacks stayed at +0.188 ns and +0.086 ns. This is the
stage as it stands.

sat-4: the detailed router held to Metal3
-----------------------------------------

Holding the detailed router to Metal2 and Metal3 as well left 488,169
violations, 445,448 of them shorts, the first listed between nets that the
change did not touch (a scan enable net and a logic net on Via2, say). The
cause was not traced, and the setting is not used.

sat-5: proved taps and room for one more pin
--------------------------------------------

A review of the plan (Sheratan-XTC design review, V1 to V9) showed that a
net matching the simulation could still differ from the select in a rounding
window, that taps and reset nets could pass the fanout limit of 8, and that
the base's wiring and the taps' slack were not reported. The stage now proves
every matching copy with a SAT solver (225 of 225 lane copies and 31 of 32
register file copies proved), takes copies and reset nets only with room for
one more pin, lets lane 4's full sample 3 select hand its nearest load to a
spare BUF4, and fails on a router or antenna violation, a negative tap or a
changed clock or supply net. The change grew to 110 cells.

==========================================  ======================
Figure                                      ``sat-5``
==========================================  ======================
base worst setup / hold (flow extraction)   +0.188 / +0.086 ns
tapped nets                                 81, lose up to 0.39 ns,
                                            keep at least +0.334 ns
worst new path setup / hold                 +0.996 / +0.305 ns
recovery / removal of the six flops         +1.655 / +0.910 ns
nets changed / moved beside the change      263 / 8
clock or supply nets changed                0
==========================================  ======================

Not checked in these trials
---------------------------

The trials ran no sign-off check but ``frozen`` on ``sat-2``. Sign-off of the
change, with its own extraction, is in the release record.

