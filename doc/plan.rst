Sheratan-XTC specification
==========================

Sheratan-XTC corrects calorimeter cross-talk for 256 channels of the back-end
concentrator ASIC, which holds two of these blocks. Raw windows arrive from the
link hub one channel per beat and are written into sample banks. A set of
lanes walks a compiled sparse neighbor list, gathers the neighbors' samples
through a crossbar, sums signal and derivative products for every channel,
subtracts the sum from the channel's own samples and rounds the result to
16 bits. Corrected windows leave in channel order with their tag, one
256-channel window every 256 cycles of the 160 MHz core clock.

The block is one flat level, ``xtc``, closed in IHP SG13G2. A split into lane
partitions would put the gather stage, a single-cycle path from every bank to
every lane, across a block boundary. Ports, beat layouts, the control port, the
registers and the bit layout of a list entry are specified in the Sheratan-XTC
interface.

Data flow
---------

The raw writer takes one beat a cycle and writes channel ``c`` into bank
``c mod LANES`` at row ``slot*SLOT_ROWS + c div LANES``, where ``slot`` is the
slot that holds the window. A bank is a pair of two-port 256x32 SRAMs, the low
SRAM holding bits 31:0 of the beat and the high SRAM bits 63:32, and holds
``SLOTS`` windows, which lets the walk of one window overlap the arrival of the
next. The list store holds one 32-bit entry for every lane in each list row.
The scheduler walks the rows of the oldest window in order, one row a cycle,
with every lane on the same row. In each row the gather stage reads the bank
that each lane's entry names, and the crossbar carries that bank's word to the
lane. A lane accumulates products for its current channel and closes the
channel at an entry whose last flag is set. The result enters the lane's FIFO,
and the output sequencer reads the FIFOs in channel order into the output
register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``xtc_raw_writer``
     - Input registers, skid buffer, framing, bank and row of each channel,
       bank writes, slot and tag bookkeeping
   * - ``xtc_bank``
     - One bank: two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (low and high word),
       port A write, port B read, read register
   * - ``xtc_list_store``
     - ``ceil(LANES/2)`` ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two lanes' entries
       a row, control port access while stopped
   * - ``xtc_scheduler``
     - Window order, row counter, walk threshold, credit check, slot release,
       tag queue
   * - ``xtc_gather``
     - Entry classification, bank conflicts, bank read addresses, crossbar from
       every bank read register to every lane operand register
   * - ``xtc_lane``
     - Derivatives, products, accumulation, own-sample capture, subtraction,
       rounding, saturation and the lane's saturation flag
   * - ``xtc_lane_fifo``, ``xtc_out_seq``
     - One FIFO a lane, channel-order readout, zero fill, output register
   * - ``xtc_axil``
     - AXI4-Lite protocol engine, the only unit on ``clk_cfg``
   * - ``xtc_regs``
     - Register file, counters, list access
   * - ``xtc_sram_2p``, ``xtc_sram_1p``, ``xtc_clock_gate``, ``xtc_reset_sync``
     - Wrappers of the SRAM macros, the clock gate cell and the reset
       synchronizer

Sizing parameter
----------------

``LANES`` sets the number of lanes and banks. The plan is 5 lanes, and the
design must elaborate from 3 to 6, although only 5 is built and tested. Lane
``l`` owns the channels ``c`` with ``c mod LANES = l``, which number
``LANE_CHANNELS(l) = (255 - l) div LANES + 1``.

======  ===============  =========  =====  ==============  =================  ======  ===================
LANES   lane 0 channels  slot rows  slots  two-port SRAMs  single-port SRAMs  macros  entries in 256 rows
======  ===============  =========  =====  ==============  =================  ======  ===================
3       86               128        2      6               2                  8       768
4       64               64         4      8               2                  10      1,024
5       52               64         4      10              3                  13      1,280
6       43               64         4      12              3                  15      1,536
======  ===============  =========  =====  ==============  =================  ======  ===================

A window of 1,280 list entries needs at least 5 lanes to fit in 256 rows. At
5 lanes every lane carries 256 entries of such a list, and lane 0's 52
channels must average fewer than five entries. A list of five entries for
every channel needs 260 rows in lane 0 and does not fit.

Arithmetic
----------

List entries
~~~~~~~~~~~~

An entry holds a bank code (3 bits), a row (8 bits), a signal coefficient and a
derivative coefficient (10 bits each, signed, LSB at 2^-12) and a last flag.
The entry names channel ``row*LANES + bank``, and the physical bank row adds
the window's slot base. Entries are classified at S2 in this order:

1. Bank code 7 is an idle entry. It reads nothing and adds nothing.
2. A bank code from ``LANES`` to 6, or a channel above 255, is a bad entry. It
   is treated as idle and counted in ``BAD_ENTRY``.
3. Every other entry is a candidate. For each bank the candidate of the lowest
   lane is served. Every other candidate that names that bank is a conflict,
   treated as idle and counted in ``BANK_CONFLICT``.
4. A served entry whose channel has not yet been written in its window reads
   zero, and is counted in ``READ_AHEAD`` unless the window was already closed
   at that time. Every other served entry reads the bank.

The last flag acts on every entry, whether idle, bad, in conflict or served.

Lane arithmetic
~~~~~~~~~~~~~~~

The operand of a lane is the 64-bit word of the bank that its entry read, or
zero for an entry that reads nothing. Its fields are laid out as in a raw beat,
with ``s[j] = operand[12j+11:12j]`` for ``j`` = 0 to 3 and the pre-sample
``s[-1] = operand[59:48]``. Coefficients are zero for an entry that adds
nothing. For each sample ``j`` of an entry with coefficients ``cs`` and
``cd``::

   d[j]    = s[j] - s[j-1]
   p[j]    = s[j]*cs + d[j]*cd
   acc[j]  = acc[j] + p[j]

and when the lane closes a channel::

   X[j]    = own[j]*4096 - acc[j]
   r[j]    = floor((X[j] + 512) / 1024)
   r[j]    = min(32767, max(-32768, r[j]))
   result  = {r[3], r[2], r[1], r[0]}

==========================  ==========================  ====================================
Quantity                    Format                      Range
==========================  ==========================  ====================================
``s[j]``, ``s[-1]``         12 bits unsigned            0 to 4095
``cs``, ``cd``              10 bits signed, LSB 2^-12   -512 to 511
``d[j]``                    13 bits signed              -4095 to 4095
``s[j]*cs``, ``d[j]*cd``    22 bits signed, LSB 2^-12
``p[j]``                    23 bits signed, LSB 2^-12
``acc[j]``                  32 bits signed, LSB 2^-12   never wraps
``X[j]``                    34 bits signed, LSB 2^-12
``r[j]``                    16 bits signed, LSB 2^-2    -8192.00 to 8191.75 ADC counts
==========================  ==========================  ====================================

The signal multiplier treats the sample as unsigned. Because a lane takes at
most one entry a row, a channel sums at most 256 products of at most 4,193,280
each, which stays below 2^31. The rounding adds half an LSB and truncates
toward minus infinity, which rounds half up for both signs.

Own samples come from the served entry of lane ``l`` whose bank is ``l`` and
whose row is the lane's current close index ``k``, which is the entry that
addresses the channel's own word. It captures ``own[j] = s[j]`` and is
accumulated like any other entry, and its coefficients therefore act as a gain
correction. When a list reads the own word more than once, the last such
entry's capture counts. A channel closed without such an entry is corrected
against ``own = 0``, and an own entry that read ahead captures zero.

Results carry 2 fractional bits because an own sample of 4095 with a gain of
about 1.125 (own-entry signal coefficient -512) gives about 4607, which is
beyond the 4095.875 reached by 16 bits with 3 fractional bits. Large derivative
terms exceed it in the same way.

The ``k``-th close of lane ``l`` is channel ``l + k*LANES``. Its result enters
the lane FIFO with ``k`` (6 bits) and the window number (3 bits, counted modulo
8). At 3 lanes lane 0 has 86 channels, and the lane and the sequencer both count
``k`` modulo 64, so channels with ``k`` of 64 to 85 are stored and awaited as 0
to 21. A close with ``k >= LANE_CHANNELS(l)`` is dropped and counted in
``EXTRA_CLOSE``. After a close, ``acc`` and ``own`` restart from zero. At the
first row of each window a lane restarts with ``k = 0`` and discards an
unfinished channel of the previous window.

Framing
-------

The writer frames on both the beat count and ``raw_last`` to keep one wrong
flag from shifting later windows. Beat ``n`` of a window, counted from 1,
carries channel ``n - 1``.

* A ``raw_last`` on beat ``n`` below 256 closes the window early. Channels
  ``n`` to 255 read as zero samples and are corrected like any other.
  Reads of them are not counted in ``READ_AHEAD``. ``EARLY_LAST`` counts the
  window.
* Beat 256 closes the window whether or not it carries ``raw_last``. Without
  it, the following beats are accepted and dropped up to and including the
  next beat with ``raw_last``, and ``LATE_LAST`` counts the window. The beat
  after that starts a new window.
* Every window, including one closed early, leaves as 256 corrected beats in
  channel order with the tag of its first beat.

List rules
----------

A valid list obeys three rules, which the list compiler keeps:

1. It has at most ``SCHED_LEN`` rows, and ``SCHED_LEN`` is at most 256.
2. It is free of bank conflicts. Two entries of one row never name one bank.
3. Channels close in channel order. The row of the entry that closes channel
   ``c`` never decreases with ``c``.

For exact results a list must also close each lane's channels exactly once and
read only channels below the walk threshold of their row. The third rule bounds
the FIFO depth, because whenever a result waits in a FIFO every lower channel
has already been written to its own FIFO and the sequencer can always drain.
One list serves every window, because the list can only be written while the
block is idle.

The block never locks up on a bad list. Every window still leaves as 256 beats
and the next window is handled normally.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - List fault
     - Outcome
     - Counted in
   * - Bank code from ``LANES`` to 6, or channel above 255
     - Entry treated as idle, last flag acts
     - ``BAD_ENTRY``
   * - Two or more entries of a row name one bank
     - Lowest lane served, others treated as idle, last flags act
     - ``BANK_CONFLICT``, one per unserved entry
   * - Entry reads a channel not yet written
     - Reads zero
     - ``READ_AHEAD``
   * - More closes than the lane has channels
     - Extra closes dropped
     - ``EXTRA_CLOSE``
   * - Fewer closes than channels, or closes in rows at or beyond ``SCHED_LEN``
     - Missing channels emitted as zero after the walk has left the pipeline
     - ``ZERO_FILL``
   * - Channels closed out of channel order
     - At 5 lanes the results stay exact and only the walk can wait on
       credits. With fewer lanes the sequencer can release a blocked walk by
       emitting the awaited channel as zero and dropping its late result
     - ``ZERO_FILL`` when released

Walk
----

The scheduler walks windows in acceptance order. For the oldest window not yet
walked, open or closed, it issues rows 0 to ``SCHED_LEN - 1``, at most one a
cycle, and the next window's row 0 can follow the last row in the next cycle.
``SCHED_LEN``, ``WALK_LEAD`` and ``WALK_STEP`` are sampled at each window's
row 0.

Row ``r`` issues when the window has been closed, or when its written count has
reached::

   min(256, WALK_LEAD + floor(r*WALK_STEP/16))

A beat is counted as written when its write registers load, and a read issued
on the count samples the bank two edges after the write. A beat that closes
its window and passes straight from the input register to the write registers
releases the walk as it is taken, and the read of that row samples the bank
one edge after the write. ``WALK_STEP`` is in beats per row in units of 1/16,
and the threshold is kept incrementally (``WALK_LEAD*16`` at row 0,
``WALK_STEP`` added for each row). After reset ``WALK_LEAD`` is 256 and
``WALK_STEP`` is 16, and the walk waits for the whole window. The list compiler
sets ``WALK_STEP`` near ``16*256/SCHED_LEN`` and ``WALK_LEAD`` to the smallest
value at which every entry's channel is below the threshold of its row, which
lets the walk follow the incoming window a few beats behind.

An entry whose channel has not been written when it reaches S2 reads zero, as
given under List entries. Reads of the missing channels of a window closed
early are expected and not counted.

A row also issues only when every lane FIFO has at least one free entry more
than the rows in flight, a row being in flight from issue until it has passed
S8. Once issued, a row never stalls. A slot is released when the bank read of
its window's last row has completed at S3.

Output sequencer
----------------

The sequencer emits every channel ``c`` of each window exactly once, in channel
order, from FIFO ``c mod LANES``, expecting ``k = c div LANES`` and the
window's number ``w``. It emits up to one beat a cycle.

* A FIFO head is stale when its window is older than ``w`` (window difference
  modulo 8 of 4 to 7), or when it belongs to ``w`` with ``k`` below the
  expected ``k`` of that lane. Stale heads are dropped, in each FIFO
  independently. A head of a later window (difference 1 to 3) waits.
* A head equal to ``(w, k)`` is emitted.
* The awaited channel is emitted as zero and counted in ``ZERO_FILL`` when no
  such head is present and either window ``w``'s walk has fully left the
  pipeline, or the walk is blocked by credits alone with nothing in flight and
  the awaited FIFO is empty.

A window's first beat is taken only while fewer than 4 windows (2 at 3
lanes) are in flight, from the edge at which its first beat is taken to the
edge at which its beat with ``cor_last`` is loaded, and the tag queue holds
as many tags as windows can be in flight. The walks that have passed S8
therefore lead the windows emitted by at most 4.

With up to four windows in flight, a FIFO can hold results of ``w + 1`` to
``w + 3`` while the sequencer waits on ``w``, as well as late results of
``w - 1``, and the 3-bit window number tells all of them apart. The
sequencer takes the walk of ``w`` as having left the pipeline while the number
of walks that have passed S8, seen two cycles late so that their last results
are in the FIFOs, leads the number of windows emitted by 1 to 4 modulo 8.

The second release breaks the deadlock of a list that closes channels out of
order. At 5 lanes it cannot arise, as shown under FIFO depth, but it is kept
for the smaller sizes.

Pipeline
--------

Each stage is one ``clk_core`` cycle. The edge numbers count from a row issued
in cycle 0. Each SRAM's own input latch is the register of the stage that
drives it, and each SRAM output goes straight into a register placed at its
pins.

=====  ================================================  ================================  ====
Stage  Work                                              Ends in                           Edge
=====  ================================================  ================================  ====
S0     row counter, threshold and credit check           list SRAM inputs                  1
S1     list SRAM read                                    list entry register               2
S2     classification, conflicts, bank address           bank SRAM port B inputs           3
S3     bank SRAM read                                    bank read register                4
S4     crossbar, every bank to every lane                lane operand register             5
S5     derivatives and products                          product register                  6
S6     product sums                                      sum register                      7
S7     accumulation, own-sample capture                  accumulator                       8
S8     subtraction, rounding, saturation                 FIFO write                        9
=====  ================================================  ================================  ====

A row carries its valid flag, first-row and last-row flags, window number and
slot through the pipeline.

FIFO depth
----------

Each lane FIFO holds 64 entries of 73 bits (result 64, ``k`` 6, window number
3). At 5 lanes that is 23,360 bits of storage. The head entry's 9 tag bits are
also held in a register of their own, so that the sequencer's head checks start
from a register and only the result passes the read multiplexer on the way to
``cor_data``. That register follows every write into the head entry, the test
enable's included, and at a pop it takes the next entry's tag, read through a
multiplexer that a registered copy of the next read pointer drives, or the tag
written into that entry in the same cycle. A result written into an empty FIFO
is compared from the lane's S8 output, so the bypass keeps its 0 cycles. The depth is
set by two cases.

A lane holds at most 52 results of one window plus at most 9 rows in flight (S0
to S8), which is 61. While the sequencer waits on window ``w`` and the walk is
still on ``w``, the FIFOs hold only results of ``w``. At 5 lanes a FIFO
therefore always has room, and the credit-blocked release cannot arise. The
release is kept for 3 lanes, where lane 0 owns 86 channels, more than the
depth.

The depth also sets the throughput of valid lists. With the close-order rule
the sequencer drains one result a cycle whenever results wait, and one list
serves all windows. The worst valid list closes every channel in its last rows.
Lane 0 then closes its 52 channels in the last 52 rows while the sequencer
emits 52, leaving a backlog of about 205 results, 41 a lane. With the 9 rows in
flight that needs 50 entries, and a depth of 64 sustains 256 cycles a window
for every valid list. The backlog then has about 200 cycles to drain before the
next window's closes begin. An uneven list of 1,280 entries that closes 13
channels a lane in its first 180 rows leaves 191 closes for the last 76 rows, a
backlog of about 115 results or 23 a lane. With the rows in flight that is 32
entries, which a depth of 16 would not hold.

Throughput and tail latency
---------------------------

With the walk at one row a cycle and each stream at one beat a cycle, a window
takes ``max(256, SCHED_LEN)`` cycles, which is 256 for every valid list.

The tail is the time from the last raw beat to the last corrected beat without
backpressure, and the specification's limit is ``SCHED_LEN + 16`` cycles. A
channel whose closing row issues as its beat is taken leaves 10 cycles after
its raw beat. The bench's workload run measures the whole tail.

======================================================  ======
Step                                                    Cycles
======================================================  ======
input register to release of the walk (closing beat)    0
S0 to S8, issue to FIFO entry                           9
FIFO entry to output register (bypass when empty)       0
output register to transfer                             1
total                                                   10
======================================================  ======

Because the sequencer emits one channel a cycle in order and the hub sends one
beat a cycle, channels ``c + 1`` to 255 leave after channel ``c`` in at least
the time their raw beats took to arrive. The tail is therefore about
``9 + L``, where ``L`` is the largest number of cycles, over all channels,
from a channel's raw beat to the issue of the row that closes it. The limit
holds when ``L`` is at most ``SCHED_LEN + 7``. A packed list that closes
several channels in its last row adds one cycle for each channel after the
first, because they leave one a cycle.

* With ``WALK_LEAD`` at 256 the walk starts after the last beat. At 256 rows,
  with channel 255 closing in row 255, the tail is about ``SCHED_LEN + 9``,
  and every channel ``c`` must close by row ``c + 7``. The workload's packed
  list closes channels 251 to 255 in row 255 and measures 13. Channel 0 alone
  gives ``L`` of at least 256, and a list shorter than about 251 rows misses
  the limit in this setting.
* With ``WALK_STEP`` at 16 the threshold of the row that closes channel 255
  must reach 256. ``WALK_LEAD`` must then be at least ``257 - SCHED_LEN`` and
  the tail is at least ``266 - SCHED_LEN``. That meets the limit only from
  about 125 rows. A 52-row list needs ``WALK_LEAD`` of 205 or more and a tail
  of about 216 cycles, against a limit of 68.
* With ``WALK_LEAD`` and ``WALK_STEP`` set from the list, the threshold keeps
  pace with the channels that each row reads, ``L`` stays near ``WALK_LEAD``
  and the tail is about ``WALK_LEAD`` plus the pipeline for any list length.
  The shortest list at 5 lanes has 52 rows of about 5 channels, which needs
  ``WALK_STEP`` near 80 (5 beats a row) and ``WALK_LEAD`` below about 57.

Size
----

========================================  ===============================
Item                                      At ``LANES`` = 5
========================================  ===============================
lanes and banks                           5
two-port 256x32 SRAMs                     10
single-port 256x64 SRAMs                  3
standard cells                            about 105,000 (estimate)
cell area before padding                  about 1.9 mm2 (estimate)
synthesized cells (``release-1.7``)       103,079, the 13 macros among them
placed standard cells (``release-1.7``)   144,363 and 13 macros
macro area                                1.24 mm2
========================================  ===============================

``LANES`` is 5 because the throughput needs it: a window of 256 channels
with 1,280 list entries every 256 cycles takes 5 lanes at one entry a lane
and cycle. Four lanes would come nearer the estimate of 105,000 cells but
cannot keep that rate. The placed design has about 37% more cells than the
estimate. The logic and registers stay within 5% of their synthesized
count, and the rest is what scan, the clock trees and the Liberty fanout
limit of 8 add. By class of cell, on the final layouts:

========================================  ===============  =========  ===============
Class (cells)                             ``release-1.3``  ``int-1``  ``release-1.7``
========================================  ===============  =========  ===============
logic and registers                       96,299           95,274     99,692
repair buffers on logic nets              20,511           20,747     21,142
clock tree buffers                        10,992           10,605     9,537
``scan_en`` tree buffers                  6,807            4,267      4,363
tie cells                                 2,969            3,923      4,611
buffers on tie nets                       4,937            0          0
clock gates and their copies              3,082            3,306      2,667
hold buffers                              7,661            440        539
spare cells                               0                0          1,812
antenna diodes                            27               14         72
total                                     153,285          138,576    144,435
========================================  ===============  =========  ===============

The repair buffers on logic nets serve mostly the lane results into the 64
entries of their FIFO (360 nets with about 23,500 loads, which the fanout
limit alone gives at least 3,233 buffers) and the FIFO read selects. The
``scan_en`` tree has 29,616 loads, so the fanout limit needs at least 4,232
buffers. A tie cell drives at most 8 pins, so about 28,000 reset pins and
the constant SRAM pins take 3,923. The clock tree buffers are the tree
builder's (9,666), the subtree balance's delay buffers (807) and those of
the SRAM schedule. The hold buffers fell with the chains in clock tree order
(Scan), 28 of them on scan inputs against 7,148. The derived placed size is
therefore about 139,000 cells without spares. The spare groups add 1,812
cells, their tie cells about 650 and their scan enable pins about 60 tree
buffers (Spare cells), so the derived size with spares is about 141,500
cells. The RTL of release 1.7, with the port repairs and the FIFO head tag
register, synthesizes to 103,079 cells against 100,409 for release 1.5's,
and its logic and registers come to 99,692 placed cells against 96,017, so
the derived size becomes about 145,000 cells. The utilization report gives
144,363 placed standard cells on ``release-1.7``, against 141,478 on
``release-1.5``, 138,562 on ``release-1.4``, 147,203 on ``release-1.1`` and
153,258 on ``release-1.3``. The classes of ``release-1.7`` come from
``make clock-figures``, and the antenna diodes, which the placed count
leaves out, are counted apart from the DEF.

Clocks, resets and modes
------------------------

==============  ===========  ===========================================================
Name            Kind         Value
==============  ===========  ===========================================================
``clk_core``    clock port   160 MHz (6.25 ns), every unit except ``xtc_axil``
``clk_cfg``     clock port   80 MHz (12.5 ns), ``clk_core`` divided by two outside the
                             block, rising edges aligned
``rst_core_n``  reset port   core domain, active low, asynchronous at the port
``rst_cfg_n``   reset port   control domain, active low, asynchronous at the port
``func``        mode         functional, ``scan_en`` = 0, ``scan_mode`` = 0
``shift``       mode         scan shift and capture, both clock ports at 25 MHz (40 ns)
                             from the test clock, ``scan_mode`` = 1, ``scan_en`` timed
==============  ===========  ===========================================================

Every path between the two related clocks is an ordinary single-cycle path of
6.25 ns. There are no synchronizers between them, and no multicycle or false
paths between registers. Each control port output is driven by a ``clk_cfg``
register and each control port input is captured by one, because the 6.5 ns
port budget leaves no room for a ``clk_core`` register at either end. A request
crosses from ``xtc_axil`` to ``xtc_regs`` as a toggle with its write flag, word
address, data and strobes, and returns as a toggle with read data and an error
flag.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has one ``xtc_reset_sync``. The reset port enters the D input of a
two-stage register chain clocked by the domain's clock, and the chain has no
asynchronous clear. Both assertion and release of the domain reset therefore
happen at a clock edge. The second stage drives the asynchronous clear pins of
the domain's registers. Its output is a register, which gives timed recovery
and removal and lets the clear reach every register and SRAM pin as a timed
path. In ``scan_mode`` the wrapper passes the port straight through.

Assertion is synchronous to avoid two hazards of an asynchronous clear. A
``clk_cfg`` request register set that clears bit by bit just before a
``clk_core`` edge can show the core a new toggle with a partly cleared address
and cause a write to the wrong register or list row. An asynchronous
``rst_core_n`` can clear the list SRAM's address and enable registers inside
the SRAM's setup and hold window and corrupt a row. With clocked assertion
every register of a domain changes on one edge, the other domain samples
consistent values, and the list SRAM samples the old values at that edge. A
write in flight completes and nothing after it starts.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset port must stay low for 4 ``clk_cfg`` cycles, which is 50 ns or 8
``clk_core`` cycles. The slower domain sets the length.

===================================================================  ===============
Step                                                                 ``clk_cfg`` cycles
===================================================================  ===============
first synchronizer stage samples the port low (one cycle and setup)  1
second stage asserts the domain reset                                1
other domain registers the reset flag                                1
both halves of the request handshake are cleared                     1
total                                                                4
===================================================================  ===============

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` alone clears the writer, slots, scheduler, tag queue, gather,
lanes, FIFOs, output register and register file, which returns to its reset
values with counters at zero and ``RUN`` at 0. The list SRAM contents survive.
While it lasts neither stream moves. The control port can still take a
request at the first ``clk_cfg`` edge after the reset takes effect, which it
answers with SLVERR without an access, and takes none after that edge.
``rst_cfg_n`` alone clears only ``xtc_axil``. The core side clears its half of
the request handshake while it sees the control domain in reset, and the
handshake starts clean once both are out of reset. The core datapath, registers
and streams are unaffected. Both resets together act as each alone. The
outcomes seen at the ports are given in the Sheratan-XTC interface, section
Resets.

Floorplan
---------

The figures below derive the floorplan from the macro LEF views, the kit's
slow Liberty and the planned cell area. Where a layout run has since measured
a figure, the run is named.

Outline
~~~~~~~

The outline is a rectangle of about 1.6:1 with the long edge south, sized for
60% utilization of cells and macros over the core without padding. It is fixed
from the measured cell area at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 386c584. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test. The runs from
``flow-3`` to ``flow-9`` called for none, since their worst setup paths lost
their time on nets that go round SRAMs (run ``flow-3``), a matter of
placement.

One change followed, at commit 546601e. The FIFO read pointer drove the
64-entry read multiplexer of all 72 bits, its decoded selects up to 288 pins
each over about 700 x 670 um, and the setup repair put 6,503 buffers on
them. Each byte of the multiplexer now has its own copy of the pointer (run
``place-2``). Ports and cycle timing are unchanged, and the outline stays as
fixed at the freeze.

The outline is fixed from the frozen netlist after the scan swap:

=============================================  ===========================
Item                                           Value
=============================================  ===========================
cell area, scan netlist, without padding       2,553,616 um2
SRAM area                                      1,242,208 um2
core at 60% utilization, 1.6:1                 3181.44 x 1988.28 um
die, with the core margins                     3191.04 x 1995.84 um
=============================================  ===========================

``flow/settings.tcl`` holds the cell area as ``planned_cell_area``, so the
floorplan keeps this outline whatever netlist it reads.

===============================================  ======================
Item                                             Value
===============================================  ======================
two-port SRAMs, 10 at 702.83 x 136.97 um         0.963 mm2
single-port SRAMs, 3 at 784.48 x 118.78 um       0.280 mm2
macros                                           1.24 mm2
standard cells (estimate)                        1.9 mm2
core at 60% utilization                          5.24 mm2 (estimate)
core at 1.6:1                                    about 2.9 x 1.8 mm
cell area after the scan swap (``syn-3``)        2.55 mm2
core as built                                    3181.4 x 1988.3 um
===============================================  ======================

The core is sized by the floorplan stage from the netlist's cell area after the
scan swap, because scan flops are part of the placed area. With 2.55 mm2 of
cells the core is 3.18 x 1.99 mm at 59.9% utilization. Repair buffers,
clock trees, the ``scan_en`` tree and the spare cells raise that on the
final layout. On ``release-1.7`` the placed cells take 3.19 mm2, and cells
and SRAMs fill 70.0% of the core without padding and 72.9% with it.

Padding is not in the 60%. It adds two sites to every scan flop, clock gate and
cell of four or more inputs, and the lane band will run well above 60%.

Macro columns
~~~~~~~~~~~~~

Every SRAM has all its signal pins on one long edge on Metal2 and blocks Metal1
to Metal4. The macros therefore fill the northern half of the core in three
columns. Each column is headed by one list SRAM, placed N with its pins down,
with its lanes' list entry registers in a channel below it. Under it sit up to
two bank sandwiches. In a sandwich the high SRAM is placed N with its pins down
and the low SRAM FS with its pins up, across a channel of 140 um that holds
the bank's read register, write port and address logic, with bit ``i`` of both
halves aligned. The list entry registers sit in a channel of 80 um. The
planned channels of 60 to 80 um and 40 um did not route. The SRAMs above and
below a channel block Metal1 to Metal4, so its buses can leave it only at its
ends, and the placer also fills it with crossbar, gather and repair cells.
Global routing overflowed by 36,220 tracks there, and by 9,340 at 90 and
60 um (run ``route-1``). A strip of about 50 um above the columns carries the
north pins' escape routes. Above each list SRAM it is closed to cells: the
SRAMs reach the core's west and east edges, so a cell placed there reaches
the logic below only round the SRAM's end. On ``release-1.1`` and the
release-1.2 candidate the placer had put 2,639 cells there, among
them lane 0's and lane 1's S5 registers, whose nets into the lane logic
under the SRAM came to 0.22 to 0.30 pF and up to 1.4 ns at the slow corner.
The strips above the two vertical channels stay open for the port logic
under the north pins.

========  =====================  ==============================
Column    List SRAM (lanes)      Bank sandwiches
========  =====================  ==============================
west      0 (lanes 0 and 1)      banks 0 and 3
centre    1 (lanes 2 and 3)      banks 1 and 4
east      2 (lane 4)             bank 2, and the place of bank 5
========  =====================  ==============================

At 5 lanes the place of bank 5 is placement area. A column is 1.10 mm high
(strip 50 um, list SRAM 119 um, entry channel 80 um, two sandwiches of 414 um
and the gap between them), 55% of the core height.

Channels
~~~~~~~~

The three columns are 784.48 um wide, and two vertical channels of about
250 um between them bring the width to 2.85 mm of the 2.9 mm core. As built,
the larger cell area widens the core to 3.18 mm and the channels to 414 um. A
smaller measured cell area narrows the channels first. Every north-south route
between the macros and the lane band must use Metal2 or Metal4 inside a
channel, because only Metal5 crosses a macro and it runs east-west.

==============================================================  =================
North-south signals in the west channel                         Count (estimate)
==============================================================  =================
read buses of banks 0 and 3 and one centre bank                 192
write data, row and enables from the writer                     80
list entry fields to lanes 0 to 2                               90
list access, control and clock                                  40
total                                                           about 400
==============================================================  =================

With a Metal4 pitch of 0.48 um and one track in five reserved, a channel offers
1.67 free Metal4 tracks per micron. The rail feed stacks under the TopMetal1
straps, a column every 48 um, each take the four free tracks between two
reserved tracks, which leaves about 1.58 tracks per micron. At 250 um that is
396 tracks and Metal4 alone about carries the channel. At 200 um it is 317,
and the rest must find Metal2 between the channel's own cells (list entry
registers, hold delay cells and address logic). Below about 200 um the channels no longer carry the
north-south routes. Channels of 200 um set a minimum core width of about
2.79 mm, which 60% utilization at 1.6:1 reaches at about 1.7 mm2 of cells.

Lane band and pins
~~~~~~~~~~~~~~~~~~

The lane FIFOs fill the southern half. On ``release-1.7`` lane 1's FIFO
lies in the south-west, lane 0's east of it, lanes 3 and 4's in the
south-east and lane 2's in the place of bank 5. The lane pipelines and the
gather unit lie north of the FIFOs, below and between the SRAMs, with almost
all of their registers between y = 600 and 1,950 um. The control port front
end and the register file sit at the top of the east vertical channel.

Each lane FIFO is placed as one block. Every byte of its read multiplexer
has its own read pointer copy and write data bits, so only the entries' gated
clocks tie the bytes together, and timing-driven placement pulls each byte
towards its own ``cor_data`` bits. Placement therefore gives the gated clock
net of every FIFO entry a weight of 5, as much as the heaviest timing weight.

The writer's pin registers and the output sequencer's output registers do
not sit beside their pins. On ``release-1.7`` the raw writer's data
registers lie 4 to 748 um from the south edge (median 660 um) and 36 to
834 um from the west edge, and the ``cor_data`` registers 159 to 820 um
from the south edge (median 486 um) and 1,718 to 2,828 um from the west
edge. A pin can therefore lie up to about 2.9 mm (Manhattan) from its
register, over a buffered wire, and the port paths still meet their budgets
(Ports).

The south edge abuts the hub and carries both streams in its order, 166 pins,
west to east:

#. ``raw_data[7:0]``, ``cor_data[7:0]``, ``raw_data[15:8]``,
   ``cor_data[15:8]`` and so on to byte 3,
#. the valid, ready and last signals and the tags of both streams, centred,
#. bytes 4 to 7 in the same interleaved pattern.

The north edge carries the other 148 pins (control port, clocks, resets and
scan) above the two vertical channels. Pins stay off the reserved Metal4
tracks.

Timing budgets
--------------

The figures are at the slow corner (1.08 V, 125 C) with OCV, and hold is also
checked at the fast corner. Setup uncertainty is 0.19 ns and hold uncertainty
0.05 ns.

SRAM read stage
~~~~~~~~~~~~~~~

Each read register lies within 30 um of its ``DOUT`` pin and takes ``DOUT``
directly. A list entry register holds its value between reads behind a clock
gate of its own, enabled by the read of the cycle before, where it had a load
multiplexer of two gate levels up to release 1.3. The figures are those of the
worst read paths of ``release-1.1`` at the slow corner, with the 5% derate.

=====================================================  ============  ============
Item (ns)                                              bank SRAM     list SRAM
=====================================================  ============  ============
clock period                                           6.25          6.25
setup uncertainty                                      -0.19         -0.19
read register setup                                    -0.32         -0.32
SRAM clock-to-output                                   -5.56         -5.49
slack with the SRAM and its read register together     +0.18         +0.25
planned lead                                           +0.15         +0.15
slack with the planned lead                            about +0.33   about +0.40
=====================================================  ============  ============

The lead is counted from the SRAM clock pin to the earliest of the SRAM's own
read registers, found from the fan-out of its ``DOUT`` pins. No SRAM needs
one, and 0.15 ns covers the extraction and the routed repair. With the load
multiplexer (0.46 ns on ``release-1.1``) a list SRAM needed at least 0.21 ns,
and its planned lead of 0.3 ns delayed the list entry registers so far that
they were the latest subtree of the tree (Subtree balance). Nothing asks for
an SRAM to come ahead of the other registers, so every SRAM clock pin is kept
inside the window that the registers span (Clock limits).

SRAM inputs
~~~~~~~~~~~

The SRAM inputs need up to 1.0 ns of setup on the enables and up to 1.4 ns of
hold on address and data at the slow corner, and about 0.35 ns of hold at the
fast corner. An SRAM clocked later gains setup on its inputs and loses hold by
the same amount. On ``release-1.1`` the worst input setup slack was +0.23 ns
(a list entry into bank 4) and the worst input hold slack at the fast corner
+0.14 ns, with the SRAMs 0.19 to 0.48 ns ahead of the register mean. Moving
them into the register window takes up to 0.4 ns of hold relief at the slow
corner and about half of that at the fast corner, which the hold repair makes
up with delay cells in the bank and list channels.

Gather stage
~~~~~~~~~~~~

S4 has about 5.7 ns after uncertainty and derates. A 5:1 multiplexer and the
two registers take about 1.5 ns, which leaves about 4 ns for up to 4 mm of
buffered wire from the farthest bank to the farthest lane. A read register
may be clocked later by the setup slack of the paths that it launches, less
0.1 ns. On ``release-1.1`` the worst gather path kept +0.77 ns at the slow
corner, which leaves a bank read register up to 0.67 ns. The list entry
registers feed the S3 registers of the gather unit, whose worst path kept
+0.14 ns, which leaves less than one delay buffer, so they are not delayed
there. The rule is the same for them: on ``release-1.2``, whose S3 registers
come later in the window, it delayed entry registers, and the worst path
from an entry register into S3 kept +0.276 ns.

Ports
~~~~~

Port budgets are counted from the mean register clock arrival.

==========================  =============  ===========  ===============================
Interface                   Budget         Clock        Left inside (estimate)
==========================  =============  ===========  ===============================
raw stream inputs           2.5 ns input   clk_core     3.56 ns to the input register
corrected stream outputs    2.5 ns output  clk_core     3.56 ns from the output register
``cor_ready``               2.5 ns input   clk_core     about 3.5 ns to the load enable
control port                6.5 ns         clk_cfg      5.81 ns
==========================  =============  ===========  ===============================

``cor_ready`` enters the output register's load enable directly, because a
registered ``cor_ready`` would let only one beat leave every two cycles. That
is a port-to-register path, and there is still no port-to-port path.

The scan ports carry no functional data. In the functional mode they keep the
hub streams' 2.5 ns budget at ``clk_core``, because ``scan_out`` still leaves
the last register of each chain. The specification's limits give them no
functional budget, and the sign-off configuration holds the functional
constraints to this one. In the shift mode every port has 16 ns of the 40 ns
test clock.

Constraints
~~~~~~~~~~~

``constraints/block.sdc`` holds what the functional mode and the flow share:
clocks, uncertainty, 5% derates, drivers and loads, and the port budgets.
``constraints/func.sdc`` holds ``scan_en`` and ``scan_mode`` low and takes hold
off the asynchronous resets. ``constraints/flow.sdc``, which synthesis and
every layout stage read, leaves ``scan_en`` free so that the repairs see the
shift paths too, and gives each reset the shift mode's minimum input delay of
0, so that hold repair covers the reset's path into the first synchronizer
stage. It holds the paths from ``scan_en`` to 25 ns (see Scan enable bound).
``constraints/shift.sdc`` times every port against the 40 ns test clocks with
``scan_mode`` held high and ``scan_en`` free, so the shift mode covers the
shift paths, the capture cycle and the ``scan_en`` tree.

Scan enable bound
~~~~~~~~~~~~~~~~~

``scan_en`` changes only between the shift and capture cycles of the 40 ns
test clock. In the shift mode it has the ports' 16 ns input delay, counted
from the mean clock arrival like every port budget. A path from ``scan_en``
starts at the mean arrival plus 16 ns and must reach its scan enable pin the
0.19 ns setup uncertainty and the pin's setup time before the next test clock
edge at that register. The tree therefore gets 40 - 16 - 0.19 = 23.81 ns, less
the setup time (up to 0.49 ns at the slow corner on ``release-1.4``) and less
the time by which the register's clock comes before the mean arrival, which
the 0.6 ns skew limit bounds. At least 22.7 ns are left.

The flow constraints time the functional clocks, against which the tree would
be repaired to 6.25 ns, and bound the paths from ``scan_en`` by
``set_max_delay 25`` instead. The input keeps its 2.5 ns functional budget
against the same mean arrival, and the bound counts the capturing clock's
latency, uncertainty and setup time as a clock edge would. The tree then gets
25 - 2.5 - 0.19 = 22.31 ns less the same two terms, which is 1.5 ns less than
in the shift mode. A tree that meets the flow's bound keeps at least 1.5 ns of
setup slack in the shift mode at the same corner and with the same wires.
Both give ``scan_en`` a minimum input delay of 0, and the flow's hold repair
covers its hold check as well.

Sign-off times these paths in the shift mode. In its timing checks on the
``release-1.4`` layout with ``scan_en`` free, the worst kept +18.34 ns of setup
slack at the slow corner and +1.04 ns of hold slack at the fast one, and on
``release-1.5`` +18.47 ns and +0.95 ns. The path from ``scan_en`` through its
gate with ``scan_mode`` to the clock gates' test enables is timed in no
sign-off mode, since each mode holds one of the two signals. It matters only
with ``scan_en`` high and ``scan_mode`` low, and the flow constraints hold it
to 25 ns like the rest of the tree.

Clock limits
~~~~~~~~~~~~

Insertion delay is at most 3.0 ns, because the hub's budgets assume it. Skew is
at most 0.6 ns over all sinks of ``clk_core``, SRAM clock pins included. Both
are read at the slow corner on late arrivals with the constraints' 5% derate,
so on nominal delays the latest register may come at most 2.857 ns after the
clock pin and all sinks lie within 0.571 ns. The SRAM clock pins are
therefore scheduled inside the register window: each SRAM comes no earlier
than the latest register less the sink window (0.45 ns at the tree stage and
0.47 ns on global and routed wires, which leaves 0.05 ns for the tolerance of
the delay buffers and 0.05 ns for sign-off's extraction), and its planned
lead ahead of its earliest read register. Where both cannot hold, the read
registers are clocked later, as far as the paths that they launch allow and
no later than 2.65 ns on global routes and 2.8 ns on routed wires (Gather
stage). The mean arrival of the ``clk_cfg`` tree is
within 0.1 ns of the ``clk_core`` mean, because every path between the two is
timed as a single cycle.

Clock tree
----------

``clk_core`` enters at the top of the west channel. The tree builder builds
its tree from the port, with a skew bound of 0.15 ns, leaves of at most 8 pins
(the Liberty fanout limit) and the tree's upper nets held to Metal4 and
Metal5. Every clock net that drives no register or SRAM clock pin counts as
trunk and is held to those layers. The 23 SRAM clock pins are kept off the
register tree and get branches of their own.

Clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en`` or
``scan_mode``) gate each lane's pipeline (three gates a lane), each bank's
read register, each lane's FIFO writes and each FIFO entry's write side, and
the list entry register, 346 gates in all (15, 5, 5, 320 and 1). Each takes
the test enable. Before the
tree is built, a gate whose registers lie in several groups that no SRAM
separates gets a copy at the centre of every group but the nearest
(Gate instances).

``clk_cfg`` enters beside ``clk_core`` and drives a small tree for
``xtc_axil`` at the top of the channels. A chain of buffers at its port
brings its mean arrival to within 0.1 ns of the ``clk_core`` mean at both
corners.

Gate instances
~~~~~~~~~~~~~~

The gated trees toggle only when their gate opens, but the ungated tree
toggles in every cycle and must reach every gate instance. On ``release-1.3``
the clock network took 48.27 mW of the 77.79 mW on the workload test. The
ungated tree's 2,814 buffers took 39.57 mW and reached 3,082 gate instances,
2,932 of them FIFO entry gates and their copies, whose clock pins took
7.02 mW. The branches that led to entry gates alone held 1,420 of the buffers
and 18.52 mW. Each entry's 72 registers stand in their bit columns across
their lane's FIFO (up to about 1,300 x 1,000 um), which each column's read
multiplexer needs, so an entry gate has a copy for every group of its
registers within 300 um.

Each lane's FIFO write clock is therefore gated in two levels. A lane write
gate, enabled in the cycles in which the lane writes its FIFO, drives the
lane's 64 entry gates and their copies through a gated tree of its own, and
an entry gate is enabled by the write pointer alone. The ungated tree reaches
the lane write gates, the lane pipeline gates, the bank read gates and the
list entry gate with their copies.

A lane writes each of the 51 or 52 channels that it owns once in every window
of 256 cycles, so while windows stream its write gate is open in 20% of the
cycles, and an entry gate passes an edge in one of 64 of those. The workload
test, whose activity the power check reads, streams 16 windows (4,096 cycles)
in a run of 59,084 ``clk_core`` cycles, most of them loading its three lists
through the control port. A lane then writes 819 results, so its write gate
is open in 1.4% of the run, and the gated tree below it and the entry gates'
clock pins toggle at that rate. Taken from ``release-1.3``'s power report
branch by branch, the entry gates and their branches (25.54 mW) come to about
0.36 mW at that rate, and the expected clock network is about 23 mW and the
workload total about 53 mW. Run ``gate-1`` measured 0.44 mW for the lane
write gates' trees and the entry gates together, and less in all, because the
tree that reaches the remaining gates and the 2,562 ungated registers has
half the buffers and half the wire:

==========================================  ===============  ==============
Figure                                      ``release-1.3``  ``gate-1``
==========================================  ===============  ==============
gate instances on the ungated tree          3,082            140
ungated tree buffers at the tree stage      1,204            746
ungated tree net box at the tree stage      207,045 um       109,244 um
ungated tree buffers, final                 2,814            1,266
ungated tree power                          39.57 mW         16.01 mW
lane write gate trees (1,763 buffers)       \-               0.32 mW
entry gates' clock pins                     7.02 mW          0.12 mW
clock network                               48.27 mW         18.20 mW
workload total                              77.79 mW         47.22 mW
==========================================  ===============  ==============

The second gate level lies in series with the first. On ``gate-1``'s tree
stage a lane write gate took 0.23 to 0.29 ns and its gated tree, which spans
the lane's FIFO, another 0.65 ns to the entry gates. The tree builder
balances the other branches to the FIFO branches, so every register came
about 0.4 ns later than on ``release-1.3`` (2.31 to 2.91 ns against 1.93 to
2.46 ns at the tree stage), and the latest register on the routed database
came to 3.08 ns, over the 3.0 ns limit. A lane write gate therefore gets a
copy for each group of its entry gates within 600 um, about a quarter of its
FIFO, as the entry gates do for their registers, which keeps each gated tree
to three buffer levels (run ``gate-3``).

Subtree balance
~~~~~~~~~~~~~~~

The tree builder balances its tree on estimated wires, but the trunk nets
that cross an SRAM row are routed round its end, so subtrees come out up to
0.4 ns apart in their means and their registers from 1.93 to 2.51 ns
(``release-1.1``: the west lane band from 1.93 ns, the east half 0.15 ns
later, the north-west channels up to 2.51 ns). The routing stage
therefore balances the tree on its global routes, which the detailed routes
follow, before its timing repair. The routed repair does not balance again,
because it could not win back the setup that moving launch and capture apart
cost there (``sched-5``). The subtrees
are the largest below the port with at most 300 registers, split further
while their registers spread over more than 0.15 ns. Each subtree whose
latest register comes more than a delay buffer (``buf_4``, about 0.12 ns)
before the latest register overall gets as many delay buffers at its head as
fit the gap, but no later than 2.65 ns, so that once extracted the registers
stay under the routed repair's bound of 2.8 ns (below). No subtree is made
faster, so the latest register stays where it was. On
``release-1.2-candidate`` 98% of the registers arrived within
2.315 to 2.704 ns at slow, against 1.958 to 2.400 ns on ``release-1.1``, and
on ``release-1.2``, with the north strips closed and the routed repair's
first round below, within 2.411 to 2.641 ns, all of them within 2.175 to
2.708 ns.

On ``release-1.3`` the balance gave 1,336 delay buffers to 405 of 407
subtree heads in its first round and 181 in its second, 1,517 in all, and
987 of them stood on branches that reach nothing but FIFO entry gates. The
latest subtree was list SRAM 0's entry registers at 2.56 ns, against a median
subtree of 2.06 ns and 2.43 ns for the next, because the read registers'
delay buffers held them the planned lead of 0.3 ns after their SRAM, and
every other subtree was lifted to them. Three changes take that cause out.
The list read stage no longer needs more lead than a bank's (SRAM read
stage). The FIFO entry registers now pass the lane write gates as well, so
the tree builder balances the other branches to them and the balance itself
has less to add. And before the balance the routing stage sizes the weaker
tree buffers on the branches to the latest tenth of the subtrees up to
``buf_16``, since a branch of small buffers whose wires detour round an SRAM
row comes out far later on the global routes than the tree builder expected
(``gate-3``: the list entry gate's copies at 3.044 ns behind ``buf_2``
cells with 0.377 ns of slew, against 2.69 ns for every other subtree). A gate
of SRAM read registers is kept as one instance with a tree of its own,
because its copies in the SRAM strips were the latest subtree on every trial
that copied them (``gate-1``, ``gate-3``, ``gate-4``). On ``gate-5`` the
balance gave 594 and then 35 delay buffers.

Extraction puts some registers up to 0.3 ns later than the global routes
did. The routed repair therefore sets the SRAM floor and the early
registers' floor from the latest register held to 2.8 ns, and ahead of its
logic repair it takes delay buffers off above registers that lie over
2.8 ns, where their setup, hold and the floor allow (``gate-7``).

After its logic repair, the routed repair clocks a register that still
misses setup later, by delay buffers at its leaf, within the setup slack of
the paths that it launches, the hold slack into the failing pin, 2.8 ns (the
nominal bound of the insertion limit less 0.05 ns for a routing pass) and,
for a register on a port path, 0.4 ns after the mean (the port register budget of 0.5 ns less 0.1 ns).
Before these bounds, on ``release-1.2-candidate``, it put 12 of lane 1's S5
registers up to 3.194 ns, over the insertion limit, and three of them over
the port register skew of 0.5 ns.

SRAM schedule
~~~~~~~~~~~~~

Each SRAM gets a branch buffer at its clock pins, hung on an ungated tree net
and brought to its target with delay buffers. The tree stage sets the target
from estimated wires. The routing stage and the routed repair then move each
SRAM clock pin up to the floor, the latest register less the sink window
(0.47 ns), with delay buffers. Read registers that then come less than the
planned lead after their SRAM get delay buffers at their leaves, each by no
more than the setup slack of the paths that it launches, less 0.1 ns. Where
that is not enough, the SRAM takes delay buffers off again, below the floor
if need be, because the read paths come before the skew. The routed repair
also takes a delay buffer off an SRAM whose read paths still miss setup.

The read registers' delay buffers are set before the subtree balance, which
may then pad the same subtree's head, and a subtree that holds both delayed
read registers and early registers is not padded. On trial ``strip-1`` that
left list entry registers up to 2.82 ns and gather S3 registers from
1.91 ns, a skew over all sinks of 0.911 ns while 98% of the registers lay
within 2.382 to 2.647 ns. The routed repair's first round therefore takes
read registers' delay buffers off where the registers keep the lead with its
margin, the mean arrival and the hold slack of the paths that they launch,
and then gives each leaf with registers below the floor delay buffers, as
far as the setup slack of the paths that they launch less 0.1 ns, the hold
slack into their data pins and the latest register allow.

A list SRAM's entry registers can be delayed only as far as their paths
into the gather unit's S3 registers allow (Gather stage), so the SRAM
holds both its lead and the floor only where its earliest entry register
comes within 0.32 ns of the latest register. Otherwise it sits below the floor,
and the skew over all sinks exceeds the sink window by the difference. Since the
list read path lost its load multiplexer, a list SRAM needs no more lead than
a bank SRAM (SRAM read stage).

Designed trunk
~~~~~~~~~~~~~~

A designed trunk to 64 taps on 8 columns and 8 rows, with the tree builder
building only the trees below the taps, was tried in runs ``trunk-1`` to
``trunk-6``. On ``trunk-4`` it brought the skew over all sinks from 0.890 to
0.621 ns, but its latest register came to 3.018 ns, setup stayed at
-0.434 ns after the routed repair, and the power on the workload test rose to
89.19 mW, because every gate needed an instance under each tap. It is not
part of the flow.

Power grid
----------

The grid has Metal1 rails along the rows, vertical TopMetal1 straps 6 um wide
every 96 um, which are the block's supply pins, and Metal5 straps 1.4 um wide.
No strap runs on Metal2 to Metal4. Each Metal5 strap fits between two
reserved Metal5 tracks (2.1 um apart at the 0.42 um pitch). Over each SRAM,
Metal5 straps of its own every 25.2 um cross its Metal4 supply pins, and
``VDDARRAY!`` joins ``VDD``. Elsewhere a Metal5 strap of each net every
201.6 um joins the TopMetal1 straps, and the rest of Metal5 is left to the
signals, whose east-west routes over the SRAMs need it.

Every rail is fed by a via stack under each TopMetal1 strap of its net that
crosses it, except within 40 um of an SRAM's side, where a channel's buses
leave, if the rail has other crossings. The stack is 1.2 um wide and stands
between two reserved Metal4 tracks. The rails
lie 3.78 um apart, so in three rows of five a Metal5 landing straight above
the rail would lie on a reserved Metal5 track or within the spacing of one.
There the stack's Metal4 pad reaches up or down, by at most 2.5 um, to the
nearest Metal5 band between reserved tracks, and the stack lands in that band
on its own pad or on a Metal5 strap of its net. The rails beside the east
SRAM column, which no ``VDD`` TopMetal1 strap crosses, have a short
TopMetal1 strap of their own, joined to the next full strap by Metal5
links. A stack carries a few microamperes, so its vias add little to the
drop.

TopMetal2 is left to the chip, so its spacing rule has nothing to judge in
the block. The static IR drop is at most 3% on each of ``VDD`` and ``VSS``. The block is one level with no hierarchy, so flat timing across
levels does not apply, but the chip's own drop from its pads to the block's
pins adds to the block's. Sign-off therefore feeds each rail only where the
chip's TopMetal2 straps cross the block's TopMetal1 straps, under the chip
grid that the integration notes assume, and the block's drop must leave the
chip the rest of the limit.

Manufacturability rules
-----------------------

The chip's yield rules are applied by script in every build and reported from
the routed database.

* The clock trunk, from the root to the last buffer above each leaf cluster,
  is routed on Metal4 and Metal5 only.
* Every scan flop, clock gate and cell of four or more inputs gets one site of
  padding on each side.
* Every fifth Metal4 track outside the SRAMs and every fifth Metal5 track is
  kept free by routing blockages for the chip's feedthroughs. Power straps and
  pins keep off them too.

==========================================  ========
Report figure                               Limit
==========================================  ========
unpadded listed cells                       0
block shapes on reserved tracks             0
trunk wire off Metal4 and Metal5            under 5%
==========================================  ========

Spare cells
-----------

Spare cells let the next change to the function be made in the metal layers
alone, on the base layers of a release. They stand in groups over the
standard cell area, each group with the cells that the likely changes need.

Mix
~~~

The changes that the block can need fall into three kinds: the register
file, with the control port's decode and read data, the lanes' arithmetic
and rounding, and the control of the walk and the output sequencer. Each group
holds the same 14 cells, 243 um2 in all.

====================  =====  ====================================================
Cell                  Count  Use
====================  =====  ====================================================
``sg13g2_inv_1``      2      polarity of a select or an enable
``sg13g2_nand2_1``    2      address decode, walk and sequencer conditions
``sg13g2_nor2_1``     2      address decode, walk and sequencer conditions
``sg13g2_a21oi_1``    1      carry and rounding terms, an enable with a hold term
``sg13g2_a22oi_1``    1      a read data select of two sources
``sg13g2_o21ai_1``    1      carry and rounding terms
``sg13g2_mux2_1``     1      read data and operand selects
``sg13g2_xor2_1``     1      sums, rounding and sign
``sg13g2_buf_4``      1      a long wire of a change
``sg13g2_sdfrbpq_1``  2      a new register bit or state, with reset
====================  =====  ====================================================

Reach
~~~~~

The wire of a change sets the distance from a cell to its nearest group. A
change that takes a spare gate adds two wires, one from the signal that the
gate reads and one from the gate to the pin that it drives. At the slow corner
a wire has about 0.194 fF/um on the placement's wire values, so 210 um is
about 41 fF. Driven by a NAND2 of the group that adds 0.18 ns over an unloaded
output, and by a NOR2, AOI or OAI 0.37 to 0.43 ns. A change through one
NAND2 or NOR2 at that distance therefore adds 0.35 to 0.75 ns of wire, up to
about a tenth of the 6.25 ns cycle, and a longer reach goes through the
group's ``sg13g2_buf_4``, which drives the same wire in 0.04 ns. The spare
distance is 210 um, measured as the Manhattan distance from the centre of
any standard cell to the centre of a group. A group counts for a cell only
where the rectangle between the two holds no SRAM, because the SRAMs block
Metal1 to Metal4 and the wire would otherwise run round an SRAM's end, up to
850 um from the middle of a column.

Distribution
~~~~~~~~~~~~

Placement lays the groups out after its first global placement. The nodes of
a diamond lattice (rows of nodes one pitch apart, each row shifted by a
pitch) lie within one pitch of every point of the plane. The lattice takes a
pitch of 185 um, the spare distance less 25 um for sampling the free area on
a 20 um grid and for the spread of a group's cells about its node. Nodes that
fall on an SRAM, its 4 um keep-out or a closed strip are dropped, and the
free points that are then left uncovered take further groups, each at the
free site near the farthest uncovered point that covers most of the rest.
Coverage follows the same rule round the SRAMs. Of 16 lattice offsets, the
one that needs the fewest groups is used. On this floorplan that gives 129
groups, 73 of them on the lattice, and 1,812 cells, 1.8% of the 103,079
synthesized cells (``release-1.7``). The channels between the SRAM rows and
beside the SRAM columns need more groups than their area alone would, since
no group reaches into them across an SRAM.

A group's cells are laid in rows about its node with two free sites between
cells, so that the padding of the flops and of the AOI22 holds, on the first
shift where no cell meets a keep-out, and are locked. Every input of a spare
gate is held low by a tie cell, and so are the flops' ``D`` pins, while their
``RESET_B`` pins are held high. The placement then clusters these tie cells
with the others. The flops' clock, scan enable and scan input are connected
as on every other scan flop. Every output but a flop's ``Q``, which feeds the
next flop of its chain, is left open. The gates take ``dont_touch`` once the tie and ``scan_en`` nets
are built. The flops take it in the finishing stage, because the tree
builder and the routing stage's subtree balance reconnect clock pins, which
``dont_touch`` forbids.

Clocks and scan
~~~~~~~~~~~~~~~

A metal-only change can add no clock tree cell, so the spare flops are on the
clock trees from the start. As ordinary sinks of the tree builder they grew
the ungated ``clk_core`` tree from 511 to 1,132 buffers and put every
register about 0.3 ns later (trial ``spare-1``), which would leave the latest
register above the 3.0 ns limit, and branches of their own on the trunk nets
loaded the trunk and put the register mean 0.6 ns later (trial ``spare-3``).
The tree stage therefore holds the spare flops off the tree builder and, once
the tree is built, connects each to the nearest leaf net of its domain with
room for one more pin. A spare flop then comes at a leaf's arrival and adds
no tree cell. Most leaves are behind a clock gate, so a change that needs
another gate's clock, or the ungated clock, moves the flop's ``CLK`` pin to a
leaf of that clock in metal, which the spare list makes easy to find
(Integration). A group whose node has ``clk_cfg`` registers for at least a
tenth of the registers within the spare distance takes two ``clk_cfg`` flops
as well as its two ``clk_core`` flops, because the register file beside the
control port runs on ``clk_core`` and its front end on ``clk_cfg``. On
``release-1.7`` three groups do, so there are 258 ``clk_core`` and 6
``clk_cfg`` spare flops. The spare flops are on the scan chains like every other flop, so
a flop that a change takes into use has been tested, and the 16 chains stay
within one flop of each other. Their ``D`` pins are held low, so capture
loads a known 0.

A spare flop draws clock power only when its leaf's gate opens. On a leaf
that runs every cycle it takes about 6 uW at 1.2 V and 160 MHz: about 0.03 pJ
of internal clock energy a cycle (typical Liberty view) and 1.8 uW for its
2.7 fF clock pin and about 5 fF of added leaf wire. The 264 spare flops
therefore add at most about 1.6 mW, and less where their leaves are gated,
as 209 of them are on ``release-1.7``. There sign-off's power of each
instance gives the 1,812 spare cells 0.40 mW of the 45.48 mW on the
workload test. The leaf wire that they add counts with the leaf buffers
that drive it. The floorplan check holds the mix, the held inputs, the open
outputs and the reach on the placement and tree databases, and the hand-off
lists every spare cell (Integration).

Scan
----

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, whose
lengths differ by at most one flop. The SRAMs are not on the chains. The scan
ports are declared in the RTL with ``scan_out`` tied low. Placement stitches
a first order by location after its first global placement, with the
``clk_cfg`` flops heading chains from their median eastwards and each chain
laid as a serpentine, so that its placement sees the chain wires. The tree
stage takes that order out, with the lockup latch, the scan output buffers
and the buffers that only the first order used, and stitches the final
chains once the clock trees and the SRAM schedule are built and before its
timing repair, so that hold repair sees the final shift paths.

The chains follow the leaves of the clock trees. The walk starts at each clock
port and passes tree buffers, inverters and clock gates, gate copies and
nested gates included. Of the leaves and subtrees that hang on one net, the
next is the nearest of those whose mean clock arrival at the slow corner lies
within 0.03 ns of the latest one left, and within a leaf the nearest flop
comes next. Chain neighbours then mostly share a leaf, where the shift path
needs no hold buffer. Where the chain passes from one subtree to the next, the
next subtree can still come up to its own spread later, and the subtree
balance of the routing stage later pads subtree heads, so every hold repair
keeps the shift paths (``scan_en`` is free in the flow constraints).

The ``clk_cfg`` flops come first, so exactly one chain passes from ``clk_cfg``
to ``clk_core`` registers. It gets a lockup latch (``sg13g2_dllrq_1``) after
the last ``clk_cfg`` flop, clocked from that flop's leaf or, where the leaf
holds the fanout limit of 8 pins already, from the nearest net above it, and
open while that clock is low. The latch closes at the launching edge and opens
half a test clock later, so the shifted bit reaches the ``clk_core`` flop 20 ns
after launch and the crossing's hold margin in the shift mode is about 20 ns
rather than the latch's own delay. In the functional mode the latch opens at
the falling ``clk_cfg`` edge, which meets a rising ``clk_core`` edge, so the
crossing has a whole ``clk_core`` cycle for setup and the latch's delay for
hold, which the flow's hold repair covers. No chain ends on a synchronizer's first stage, because no port may be
driven from a stage that can go metastable. A chain that would end on one
ends on the last flop before it that is none. Each scan output is driven by
a ``sg13g2_buf_2``, and the repair on the routed database gives every scan
input that reaches logic directly a port buffer (``sg13g2_buf_4``). In
``scan_mode`` the clock gates are open and the reset synchronizers are
bypassed.

The stage writes the chain list ``scan_chains.txt`` (chain, position,
register, clock), which the scan shift check reads with the tree stage's
database and the hand-off turns into its scan order.

``scan_en`` reaches the 29,616 scan enable pins, and through its gate with
``scan_mode`` the test enables of the 346 clock gates. Placement builds both
trees by location: clusters of at most 8 pins, each buffer at the centre of
its cluster, levels up to one root buffer, a repeater every 500 um of wire,
and buffers sized up until their loads see at most 0.5 ns of slew at the slow
corner. The ``scan_en`` tree is kept from the later repairs. The clock gate
tree stays open to them, since the tree stage adds gate copies to it. The
``scan_en`` tree needs only the test clock, and the flow constraints hold its
paths to 25 ns (see Scan enable bound).

Every tie cell drives at most 8 pins. Placement replaces each tie net by
clusters of its loads, with SRAM pins clustered by SRAM, and puts a tie cell
at the centre of each cluster before the electrical repair. The tie nets are
kept from the later repairs. The 28,000 ``RESET_B`` pins of the unreset
registers and the constant SRAM pins take about 3,900 tie cells.

Revision 1.6
------------

Release 1.6 adds the ``SATURATED`` register (Interface, Register map) as a
change in the metal layers on the base layers of release 1.5. The RTL holds
the register, with the flags and the delayed clear given under Function, so
a layout that the flow builds from it has the register without the change.
The change belongs to release 1.6's layout, and its stages run at commit
6f9e3e6, whose Makefile still holds them. Its patch (``eco/saturated.patch``) adds the register to a copy of
release 1.5's RTL and testbench, and its layout stage runs on release 1.5's
final database (``make eco-layout``). It has a sign-off configuration of its
own, with the same limits and a frozen table that holds the ports, placement,
base layers, pins, pin order, outline and clock tree of release 1.5.

Function
~~~~~~~~

Each lane gets a flag register and the register file a delayed clear.

=====================  ======================================================  ==================
Register               Next state                                              Clock and reset
=====================  ======================================================  ==================
lane ``i`` flag        ``close_valid & clamp | flag & ~saturated_clear``       ``clk_core``,
                                                                               ungated, core reset
``saturated_clear``    ``write_clear``                                         ``clk_core``,
                                                                               ungated, core reset
=====================  ======================================================  ==================

``close_valid`` is the lane's FIFO write, and ``clamp`` is true when any of
the beat's four rounded samples lies outside -32768 to 32767, which is the
condition that selects ``0x7FFF`` or ``0x8000`` at S8. A flag is therefore set
at the edge that writes the beat. ``write_clear`` is the register file's
decode of a write to ``COUNT_CLEAR``, so the flags clear one cycle after the
counters, and a clamp in that cycle sets its flag again. A read of word
``0x010`` gives the flags in the low bits of the read data and an OKAY
response. Both registers are reset by the core reset, like the counters.

Taps
~~~~

The change reads only signals that the base already has as nets, and finds
them from register and pin names, so that a rebuild of the base, which renames
generated gates and nets, finds them again.

- The saturation selects of each sample are nets of the S8 logic. The stage
  simulates the data cone of the lane's first FIFO entry from its named
  accumulator and own-sample registers with 4,096 vectors, half of them at
  or near a bound of the rounded value and a quarter on the edges of the
  rounding windows, and takes every net that equals ``rounded > 32767`` or
  ``rounded < -32768``, or its complement. A net that matches is then proved
  equal to its function over every input of its cone by a SAT solver, so a
  net that differs only in a rounding window, where the +512 carry decides
  the bound, is rejected. On release 1.5 each select has 3 to 9 proved
  copies.
- ``close_valid`` is taken from the register or from a buffer copy of it,
  and ``write_clear`` and ``new_request`` from the copies that simulation
  and proof of the register file's cone give (31 of 32 matching copies
  proved). The request address and write flag come from their registers in
  ``xtc_axil``.
- The read data and response take the change through the ``D`` pins of
  ``ack_rdata[0]`` to ``ack_rdata[4]`` and ``ack_error``, whose old nets
  become one input of a multiplexer.
- Each flop's ``RESET_B`` joins the reset net of the nearest core register
  with an asynchronous clear, and the stage checks that this net leads back
  to the core synchronizer.

Of the proved copies the stage takes the one with the most setup slack at the
slow corner, at least 0.4 ns, among those with room for one more pin under
the Liberty fanout limit of 8. Where every copy of a select is full (lane 4,
sample 3), the copy with the most slack hands its nearest load to a spare
``sg13g2_buf_4``, which then drives that load and the change. A tap more than
300 um from the spare that reads it is buffered by a spare ``sg13g2_buf_4``
beside its driver, so that the base net gains one short load. The stage
reports every tapped net's slack before and after the change and fails if one
is left negative. On release 1.5 the 81 tapped nets lose up to 0.39 ns and
keep at least +0.334 ns (trial ``sat-5``).

Spare cells
~~~~~~~~~~~

Each sample's two selects meet in a NOR2, or a NAND2 and an INV where the
complements are taken, in the group nearest to them, followed by the group's
BUF4 where the lane's flag is over 300 um away. At the flag group two NAND2
gather the four samples, an O21AI adds ``close_valid``, an INV takes the
clear, an A21OI forms the hold term and an A22OI the next state, and a BUF4
drives the flag to the register file. The delayed clear drives the five INVs
through a BUF4. The read decode is six NOR2 of the address bits that must be 0
and the write flag, four NAND2 with ``new_request`` and address bit 4, two
NOR2 and a NAND2, buffered by a BUF4 to the six MUX2 of the read data and
response. The stage assigns each cell to the nearest free spare of its type,
110 cells in 34 of the 129 groups on release 1.5 (``build/eco/eco_plan.csv``
of trial ``sat-5``):

=====  ============  ==============================================  ==============================
Group  Location um   Cells                                           Use
=====  ============  ==============================================  ==============================
080    2015, 1818    SDFRBPQ, BUF4, MUX2, NOR2                       delayed clear and its driver,
                                                                     read decode, read data bit 0
127    2028, 1848    BUF4, MUX2, 2 NAND2, 2 NOR2                     read decode and select driver,
                                                                     read data bit 3
072    2306, 1848    MUX2, NAND2, 2 NOR2                             read decode, read data bit 2
095    2226, 1969    BUF4, MUX2, 2 NAND2, 2 NOR2                     read decode, read data bit 4,
                                                                     ``ack_error`` tap
070    2122, 1671    MUX2                                            read response
124    2226, 1746    SDFRBPQ, A21OI, A22OI, INV, 2 NAND2, O21AI,     lane 3 flag, read decode,
                     MUX2, NOR2                                      read data bit 1
049    827, 1108     2 SDFRBPQ, A21OI, A22OI, BUF4, 2 INV, 2 NAND2,  lane 0 flag, lane 4 flag
                     O21AI
108    823, 1187     A21OI, A22OI, BUF4, 2 NAND2, O21AI              lane 4 flag logic
051    1566, 1108    SDFRBPQ, A21OI, A22OI, BUF4, INV, 2 NAND2,      lane 1 flag
                     O21AI
084    1766, 828     SDFRBPQ, A21OI, A22OI, BUF4, INV, 2 NAND2,      lane 2 flag
                     O21AI
043    1012, 930     BUF4, NOR2                                      lane 0 sample 0
037    1212, 748     BUF4, NOR2                                      lane 0 sample 1
104    275, 1051     BUF4, NOR2                                      lane 0 sample 2
100    332, 786      BUF4, NOR2                                      lane 0 sample 3
119    1835, 488     BUF4, NOR2                                      lane 1 sample 0
039    1955, 748     BUF4, 2 NOR2                                    lane 1 sample 1, lane 2
                                                                     sample 3
063    1212, 1489    BUF4, NOR2                                      lane 1 sample 2
064    1572, 1489    BUF4, NOR2                                      lane 1 sample 3
029    1386, 548     BUF4, INV, NAND2                                lane 2 sample 0
038    1575, 748     BUF4, NOR2                                      lane 2 sample 1, lane 4
                                                                     ``close_valid`` tap
101    1749, 1051    INV, NAND2                                      lane 2 sample 2
057    2129, 1289    BUF4, INV, NAND2                                lane 3 sample 0
053    2312, 1108    BUF4, NOR2                                      lane 3 sample 1
066    2312, 1489    BUF4, NOR2                                      lane 3 sample 2
067    2692, 1489    BUF4, NOR2                                      lane 3 sample 3
035    469, 748      BUF4, INV, NAND2                                lane 4 sample 0
036    835, 748      BUF4, NOR2                                      lane 4 sample 1
112    792, 786      BUF4, NOR2                                      lane 4 sample 2
118    1032, 556     BUF4, INV, NOR2                                 lane 4 sample 3 and its
                                                                     relieved select
028    1012, 552     BUF4                                            lane 4 sample 3 driver
121    1232, 771     BUF4                                            lane 0 ``close_valid`` tap
042    3052, 752     BUF4                                            lane 1 ``close_valid`` tap
022    1952, 370     BUF4                                            lane 2 ``close_valid`` tap
044    2132, 934     BUF4                                            lane 3 ``close_valid`` tap
=====  ============  ==============================================  ==============================

In all the change takes 30 BUF4, 24 NOR2, 19 NAND2, 10 INV, 6 flops, 6 MUX2
and 5 each of O21AI, A21OI and A22OI. The groups near each lane hold far more
than a lane needs, and the register file's decode and read data take six
groups within 250 um of it.

Clocks
~~~~~~

A flag must see every edge, because its clear can come while its lane is idle
and the lane's clock gates are shut. The stage therefore takes only spare
flops whose leaf has no clock gate between it and the ``clk_core`` port, 47 of
the 258 ``clk_core`` spare flops, and no ``CLK`` pin moves. The clock tree is
left as it is, and the frozen table holds it without exception. Each flag
takes the free flop nearest to the centre of its lane's selects. Lanes 0 and
4 take the two flops of group 049, and lane 3's flag sits in group 124 beside
the register file, about 510 um from the centre of its selects.

Paths
~~~~~

=================================  ===============================  =============
Path                               Distance and budget              ``sat-5``
=================================  ===============================  =============
saturation select to flag          up to 901 um from a sample's     +0.996 ns
                                   gate to its flag (lane 1),
                                   same cycle, see below
``close_valid`` to flag            up to 1,854 um from the tap's    (in the row
                                   BUF4 (lane 1), one cycle less    above)
                                   the register's clock-to-Q
delayed clear to flags             up to 1,904 um through one       +3.223 ns
                                   BUF4, one cycle
flag to ``ack_rdata``              up to 2,271 um through one       +3.892 ns
                                   BUF4 (lane 4), one cycle
request registers to               one cycle from ``clk_cfg``       +1.696 ns
``ack_rdata``, ``ack_error``       as the base's decode
``write_clear`` to delayed clear   one cycle                        +2.159 ns
core reset to the six flops        as every core register           +1.655 ns
                                   (recovery), +0.910 (removal)
hold of every new path             no hold buffer can be added      +0.305 ns
=================================  ===============================  =============

The selects arrive 4.9 to 6.3 ns after the launching edge at the slow corner,
which includes the launching register's 2.7 ns of clock insertion. A flag
captures 6.25 ns after the launching edge at its own leaf's arrival of 2.7 to
2.9 ns, less the 0.19 ns of uncertainty, the flop's setup time of about
0.3 ns and 5% derate on the capture clock (0.14 ns), which leaves about 1.9 to
3.5 ns for a NOR2, a BUF4, two NAND2 levels, the O21AI and the A22OI with
their wires. The worst select path meets with 0.996 ns to spare. The figures
are the stage's own report on the flow's extraction (trial ``sat-5``). Sign-off's
figures are in the release record.

Layers
~~~~~~

The spare cells' pins are on Metal1 and the change's nets take Via1 to them.
Its global routes are held to Metal2 and Metal3, but the detailed router still
uses Metal4 and Metal5 to join the new loads to tap nets that run there and on
some long nets, so the change needs Metal1 to Metal5 and Via1 to Via4. The
detailed router held to Metal3 as well left shorts among the base's own
nets (trial ``sat-4``), so it routes on the full signal range. A layer named
in the frozen table is held unchanged, so the table names TopVia1, TopMetal1,
TopVia2 and TopMetal2, which carry the upper grid. On the layers that the
change uses, the stage compares every net's wires with the base's and fails
if a supply or clock net changed: on release 1.5 the router moved 8 nets
beside the change, none of them a clock or supply net (trial ``sat-5``). The
rule report checks the reserved tracks on Metal4 and Metal5 on the final
layout as on the base.

Hazards
~~~~~~~

- No diode can be added. The stage fails on any antenna violation after its
  detailed route, so a net that broke the rule would have to be routed again.
  None has.
- No hold buffer can be added. Every new path holds at least 0.3 ns at the
  fast corner without one.
- No pin may pass the fanout limit, so taps and reset nets are taken only
  where there is room, and a full select hands a load to a spare buffer.
- The flops that the change takes keep their scan input, scan enable and
  output net, so the chains keep their lengths and order. A flag's output
  also feeds the next flop of its chain, and the scan shift check runs on the
  final layout of the change.
- Sign-off's equivalence check proves the final netlist of the change equal
  to the patched RTL resynthesized, which covers every tap and gate again.

Verification
------------

The bench measures four judged figures. ``window_cycles`` is the steady-state
number of cycles between corrected windows for a packed 1,280-entry list at
``SCHED_LEN`` = 256 without backpressure, and must be at most 256.
``tail_cycles`` is the worst number of cycles from the last raw beat to the
last corrected beat, less ``SCHED_LEN``, over the workload's three 256-row
phases, the first with ``WALK_LEAD`` and ``WALK_STEP`` at their reset values
and the others with the list's values.
``tail_short_cycles`` and ``tail_latest_cycles`` are the same on the shortest
list allowed and on a list that closes each channel at its latest allowed
row, each with the walk settings that the list compiler gives. Each tail must
be at most 16. The tails of those two lists with ``WALK_LEAD`` and
``WALK_STEP`` at their reset values are printed and not judged, since with
those values the limit needs a list of about 251 rows or more in which every
channel ``c`` closes by row ``c + 7`` (Throughput and tail latency). The runs
that cover each review finding are listed in the Sheratan-XTC design review.

The main bench builds 5 lanes, at which the credit-blocked release cannot
arise. A second bench builds 3 lanes and runs a list whose lane 2 fills its
FIFO while lanes 0 and 1 never close, so that every zero fill comes from the
release. The counters of the register file are proved from the RTL, since
the bench cannot count to the upper bits of ``WINDOWS_IN`` (8,192 windows)
or saturate ``EARLY_LAST`` (65,536 windows) within its time.
