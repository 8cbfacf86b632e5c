Trial: SRAM channels closed to global placement
===============================================

Run ``flow-4`` followed the diagnosis of ``flow-3``: ten soft placement
blockages covered every channel between two SRAMs of a column (the sandwich
channels, the list channels and the 10 um gaps between sandwiches), so that
global placement kept lane, gather and scheduler cells out of them. The read
registers were still moved to their SRAM pins after placement.

.. code-block:: text

   place: 10 SRAM channels closed to global placement
   place: 458 read registers moved to their SRAM pins
   place: setup -0.385 ns (flow-3: +0.094), hold -0.458 ns, 129,033 cells
   route: global route usage 43.03%, overflow 13021 over the adjusted capacity
          (worst edge 10 horizontal, 12 vertical)
   [WARNING GRT-1285] 375 nets must cross the edge of the area from
          (2404.8, 1929.6) to (3191.0, 1995.8) um
   route: global route failed: GRT-0116

Binning the congestion report by 200 um squares put the overflow at the
channel mouths along the west edge (x 0 to 200 um, y 800 to 1600 um: 4,571)
and along the list SRAM row and the north strip (y 1800 um and up: 7,039),
where the list entry and S2 cells now stood. With the channels closed, every
net of the read registers and SRAM inputs leaves its channel at one of its
two ends, and the north strip took the S2 logic that had stood in the list
channels. The blockages were taken out again; the worst paths of
``flow-3`` stay open and are listed in ``signoff/pending``.
