IR drop fed at the chip's TopMetal2 crossings
=============================================

Run ``feed-1`` is the sign-off command's grid, power and IR checks on the
layout of ``release-1.5`` (a copy of its build folder), at commit 82d1cd9:

.. code-block:: text

   signoff run signoff/xtc.toml --only grid,power,ir -j 4 --out build/signoff/ir

Until then sign-off fed each supply net over the whole length of every
TopMetal1 strap, which no chip grid does. ``feed-1`` feeds ``VDD`` at its 332
and ``VSS`` at its 330 crossings with the TopMetal2 grid that the
integration notes assume (Supplies): horizontal straps 30 um wide, one of
each net every 200 um. The layout is unchanged, so the run decides only the
figure that the chip team receives.

Result
------

.. code-block:: text

   PASS  grid         7 of 7 items passed, 291 s
   PASS  power        4 of 4 items passed, 1589 s
   PASS  ir           2 of 2 items passed, 2463 s
         note: static, with ideal supplies: VDD at the 332 points of power.sources; VSS at the 330 points of power.sources
   drop/VDD  0.073417 % (at most 3), 0.881 mV at clkbuf_leaf_0_clk_core (1979.28, 1345.17)
   drop/VSS  0.076 % (at most 3), 0.912 mV at clkbuf_leaf_0_clk_core (1979.28, 1342.29)

The power is that of ``release-1.5`` (45.63 mW on the workload test). The
means and the rise at each pin come from the voltage files of both runs
(``ir/NET.voltage.csv``), pin by pin.

==================================  ======================  ======================
Figure                              ``release-1.5``         ``feed-1``
                                    (every strap fed)       (crossings fed)
==================================  ======================  ======================
worst drop, ``VDD``                 0.072% (0.864 mV)       0.073% (0.881 mV)
worst drop, ``VSS``                 0.075% (0.903 mV)       0.076% (0.912 mV)
mean drop over cell pins, ``VDD``   0.123 mV                0.132 mV
mean drop over cell pins, ``VSS``   0.116 mV                0.124 mV
largest segment current, ``VDD``    0.063 mA                0.480 mA
largest segment current, ``VSS``    0.076 mA                0.308 mA
==================================  ======================  ======================

The worst pin of each net stays at the clock leaf buffer
``clkbuf_leaf_0_clk_core``, where the drop lies in the Metal1 rails, the
Metal4 and Metal5 straps and their vias, not in TopMetal1. A TopMetal1
strap carries about 1.2 mA in all, so the up to 150 um of strap between a
pin and its nearest crossing adds little. The largest rise at any pin is
0.092 mV on ``VDD``, at the north edge near x = 2189 um, 138 um beyond the
last ``VDD`` crossing, and 0.039 mV on ``VSS``. The current now enters
through the crossings, so the largest segment current grows six times. Read
once from the current files for this record, it lies on TopMetal1 beside the
northern crossings of the 6 um straps near x = 2141 um (``VDD``) and
x = 2189 um (``VSS``), far below the kit's limit of 15 mA for each um of
TopMetal1 width.

Not checked
-----------

The chip's own grid and its TopVia2 vias are not simulated. Sign-off takes
each crossing as an ideal source, and the estimate of the chip grid's drop
in the integration notes is a calculation, not a run. Current density is
not judged by sign-off, and no own check reads the current files. The ECO
layout of release 1.6 was not run.
