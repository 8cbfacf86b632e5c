Read pointer copies in the lane FIFOs
=====================================

Run ``place-2`` is ``make cts THREADS=3`` at commit 546601e, which gives each
lane FIFO a copy of its read pointer for every byte of the read multiplexer.
It ran synthesis, the floorplan with scan, placement with its setup repair,
and the clock tree with its repair. Routing, the repair on the routed
database, the finishing stage and a whole sign-off run were not run.

The figures before the change are those of ``flow-9``. A rebuild of the
parent commit aa74839 at 3 threads (``place-2-base``) gave the same
placement and tree reports as ``flow-9`` line for line, so the differences
below come from the RTL change alone.

Where the placement repair puts its buffers
-------------------------------------------

Every buffer and inverter that the repairs at placement add to ``flow-9``
(``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap`` cells, 31,020 in
all, of which 29,805 are ``rebuffer``) was traced up to the first cell that
is no such buffer, and grouped by the registers or ports behind that cell.
The Liberty files set ``default_max_fanout`` to 8, so a net with N loads
needs at least (N - 8) / 7 buffers whatever its timing. That floor is given
with each group.

.. list-table::
   :header-rows: 1

   * - Tree driven by
     - Loads
     - Repair buffers
     - Fanout floor
   * - FIFO read pointers and their decoders
     - 21,179
     - 6,503
     - 2,796
   * - ``scan_en``
     - 29,686
     - 5,772
     - 4,240
   * - tie-high cell on the ``RESET_B`` pins of the unreset registers
     - 28,248
     - 5,194
     - 4,035
   * - lane results, the FIFO write data to 64 entries
     - 22,816
     - 4,934
     - 2,853
   * - gather outputs to the lanes
     - 11,920
     - 1,907
     - 1,236
   * - FIFO entries into the read multiplexer
     - 1,022
     - 1,263
     - 0
   * - crossbar select ``s4_select``
     - 1,528
     - 234
     - 194
   * - other nets
     - 46,632
     - 5,213
     - 5,628

The read pointer trees carry 2.3 times their floor, and the read
multiplexer's data nets, with about one load each, 1,263 buffers for timing
alone. The crossbar selects of the gather stage stay near their floor. The
``scan_en`` and tie-high trees lie within 40% of what the limit asks for on
30,000 and 28,000 pins, and the lane results fan out to the 64 entries of
their FIFO by design. Those three
groups, about 16,000 buffers, do not come from a select, and no change to
the selects removes them.

In the synthesized netlist each FIFO decodes its read pointer into selects
that drive up to 288 multiplexer inputs each (4 entries of 72 bits), through
43 to 57 inverters and buffers of synthesis. After placement, 92 select nets drive 64 or
more loads, up to 288, over a median bounding box of 702 x 669 um. The path
from a read pointer into ``cor_data`` was the worst after the SRAM read
stage (``flow-9``'s ``2_place.odb``, slow corner, placement estimates):

.. code-block:: text

   u_out_seq.g_fifo[4].u_fifo.read_pointer[3]  ->  u_out_seq.cor_data[30]   -0.27
   u_out_seq.g_fifo[4].u_fifo.read_pointer[3]  ->  u_out_seq.cor_data[17]   -0.19
   u_out_seq.g_fifo[4].u_fifo.read_pointer[4]  ->  u_out_seq.cor_data[53]   -0.13

Change
------

``xtc_lane_fifo`` keeps its read pointer, which still gives the valid flag,
the count and the free count. Beside it, each of the 9 bytes of the 72-bit
entry has a 6-bit register ``g_byte[N].read_select`` that is reset and
advanced with the pointer, and that selects its own byte of the head entry.
Synthesis keeps registers as written, so the copies stay apart. The ports,
their cycle timing and the FIFO's function are unchanged, and an assertion
holds each copy equal to the pointer. The change adds 270 registers.

The larger decoders shorten the select nets. In the new netlist no decoded
select drives more than 128 multiplexer inputs, and after placement 10
select nets drive 64 or more loads, up to 86, over a median box of
283 x 159 um.

Results
-------

Cell counts are of standard cells. Cell areas leave out the 1.24 mm2 of
SRAMs. Setup is at the slow corner and hold at the fast corner, both on
placement wire estimates, with ideal clocks at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow-9``
     - ``place-2``
   * - synthesized cells, registers
     - 99,820, 29,345
     - 101,597, 29,615
   * - synthesized cell area
     - 2.127 mm2
     - 2.152 mm2
   * - placed cells
     - 128,967
     - 128,084
   * - ``rebuffer`` cells after placement
     - 29,805
     - 25,759
   * - all repair buffers after placement
     - 31,020
     - 27,053
   * - placed cell area
     - 2.770 mm2
     - 2.782 mm2
   * - setup WNS, TNS after placement
     - -0.445 ns, -2.406 ns
     - -0.027 ns, -0.027 ns
   * - read pointer to ``cor_data`` after placement
     - -0.27 ns
     - +0.20 ns
   * - utilization after placement, without and with padding
     - 63.4%, 66.2%
     - 63.6%, 66.4%
   * - cells after the tree
     - 137,402
     - 134,962
   * - ``rebuffer`` cells after the tree
     - 29,424
     - 25,666
   * - hold buffers after the tree
     - 1,883
     - 392
   * - clock tree buffers
     - 6,964
     - 6,277
   * - cell area after the tree
     - 3.015 mm2
     - 2.973 mm2
   * - setup WNS, TNS after the tree
     - -0.276 ns, -2.091 ns
     - +0.072 ns, 0
   * - hold WNS after the tree
     - +0.100 ns
     - +0.100 ns
   * - utilization after the tree
     - 67.3%
     - 66.6%

The worst setup path at placement lies in the SRAM read stage on both sides.
Its gain of 0.42 ns is on no FIFO path and comes with the new placement.
The placed hold figure of ``place-2`` (-0.445 ns on the list SRAM's data
inputs, ideal clocks) is repaired at the tree, as before.

By group, the repair buffers at placement changed as follows. The read
pointer trees lost 2,584 and the read multiplexer's data nets 811, while
``scan_en`` gained 403.

.. list-table::
   :header-rows: 1

   * - Tree driven by
     - ``flow-9``
     - ``place-2``
   * - FIFO read pointers and their decoders
     - 6,503
     - 3,919
   * - FIFO entries into the read multiplexer
     - 1,263
     - 452
   * - ``scan_en``
     - 5,772
     - 6,175
   * - tie-high cell on ``RESET_B``
     - 5,194
     - 5,158
   * - lane results to the FIFO entries
     - 4,934
     - 4,857
   * - gather outputs to the lanes
     - 1,907
     - 1,763
   * - crossbar select ``s4_select``
     - 234
     - 245
   * - other nets
     - 5,213
     - 4,484

The power that ``report_power`` gives for the placed design at the slow
corner, without simulated activity, was 110 mW before and 127 mW after with
the timer's default activities, and 198 mW on both sides with an activity
of 0.1 on every net. Neither figure rests on the bench's activity, and
neither is a sign-off figure.

Checks
------

On commit 546601e the model's self-test (12 tests) and the case check (92
cases) passed. The sign-off command passed lock, design and bench (window
256 cycles, tail 13 cycles) and, in a separate run, coverage (98.6% of
lines, 98.3% of branches) and mutants (96.7% killed, 90.0% of the control
mutants). ``make equiv THREADS=3`` proved the synthesized netlist equal to
the RTL. In a copy of the RTL where one byte's copy lags the pointer by one
pop, the assertion fired in every FIFO and the bench's random test failed
with 1,551 failed checks. The RTL of the final commit differs from the one placed only in a
comment, and its synthesis gave the same netlist byte for byte.

Open
----

The cell count stays far above the specification's estimate of about
105,000. After the tree the copies save 3,621 repair buffers, 1,491 hold buffers
and 687 clock buffers, against 1,777 more cells from synthesis and more logic
remapped by the repairs, so the count falls by only 2,440. Most of the remaining growth lies in the ``scan_en`` and tie-high
trees and in the write fanout of the lane results, which the fanout limit
of 8 sets. Whether the tie-high net should be split into one tie cell for
every few registers, and how ``scan_en`` is buffered, are questions of the
flow and are not tried here.

The routed figures, the clock report, the path report and the sign-off
command's layout checks are not measured on this RTL. The ``record`` check
of a whole sign-off run compares its figures with ``runs/signoff.csv`` within
2%, and the synthesized cell count alone rises 1.8%.
