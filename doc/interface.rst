Sheratan-XTC interface
======================

Sheratan-XTC has two clock domains. The hub streams and the datapath run on
``clk_core`` at 160 MHz, and the AXI4-Lite control port runs on ``clk_cfg`` at
80 MHz, which is ``clk_core`` divided by two with rising edges aligned. Every
port is registered inside the block, and there is no combinational path from
one port to another. The function behind the ports, the framing rules and the
lane arithmetic are given in the Sheratan-XTC specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 160 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - Control clock, 80 MHz, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - Control domain reset, active low
   * - ``raw_valid``
     - in
     - 1
     - ``clk_core``
     - Raw beat valid
   * - ``raw_ready``
     - out
     - 1
     - ``clk_core``
     - Block takes a raw beat
   * - ``raw_data``
     - in
     - 64
     - ``clk_core``
     - Raw beat, one channel
   * - ``raw_last``
     - in
     - 1
     - ``clk_core``
     - Last beat of a raw window
   * - ``raw_tag``
     - in
     - 16
     - ``clk_core``
     - Window tag, taken on a window's first beat
   * - ``cor_valid``
     - out
     - 1
     - ``clk_core``
     - Corrected beat valid
   * - ``cor_ready``
     - in
     - 1
     - ``clk_core``
     - Hub takes a corrected beat
   * - ``cor_data``
     - out
     - 64
     - ``clk_core``
     - Corrected beat, one channel
   * - ``cor_last``
     - out
     - 1
     - ``clk_core``
     - Beat of channel 255
   * - ``cor_tag``
     - out
     - 16
     - ``clk_core``
     - Tag of the window, on every beat
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1, 1
     - ``clk_cfg``
     - Write address handshake
   * - ``cfg_awaddr``
     - in
     - 14
     - ``clk_cfg``
     - Write byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1, 1
     - ``clk_cfg``
     - Write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_wstrb``
     - in
     - 4
     - ``clk_cfg``
     - Write byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1, 1
     - ``clk_cfg``
     - Write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - ``clk_cfg``
     - Write response
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1, 1
     - ``clk_cfg``
     - Read address handshake
   * - ``cfg_araddr``
     - in
     - 14
     - ``clk_cfg``
     - Read byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1, 1
     - ``clk_cfg``
     - Read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data
   * - ``cfg_rresp``
     - out
     - 2
     - ``clk_cfg``
     - Read response
   * - ``scan_en``
     - in
     - 1
     - test clock
     - Scan shift enable, opens clock gates, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test clock
     - Test mode, opens clock gates and bypasses reset synchronizers, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - test clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - test clock
     - Scan chain outputs, low until the scan stage connects the chains

Streams
-------

Handshakes
~~~~~~~~~~

On both streams a beat is transferred at each rising edge of ``clk_core`` at
which its valid and ready are both high. A raw beat offered at an edge at
which ``raw_ready`` is low is not transferred. Only transferred beats count,
so the block does not require the hub to hold ``raw_valid`` until its beat is
transferred.

``raw_ready`` is a register output, and a four-entry skid buffer behind the
input register holds the beats transferred while the writer cannot take them.
The writer sets ``raw_ready`` at each edge from the number of entries in use
after that edge. Two more beats can still arrive, the one then in the input
register and the one transferred at the next edge, so ``raw_ready`` is set
high only while at most two entries are in use.

``cor_valid``, ``cor_data``, ``cor_last`` and ``cor_tag`` are outputs of the
output register, and ``cor_ready`` goes straight into its load enable. The
register loads when ``cor_valid`` is low or ``cor_ready`` is high, so a beat
can leave in every cycle, and a beat offered with ``cor_ready`` low stays
unchanged on the pins until it is taken. ``cor_ready`` may stay low for any
time. The FIFOs then fill, the walk stops on credits, the slots stay full and
``raw_ready`` falls.

Raw beat
~~~~~~~~

=========  ==========================================================
Bits       Field
=========  ==========================================================
11:0       sample 0, unsigned
23:12      sample 1, unsigned
35:24      sample 2, unsigned
47:36      sample 3, unsigned
59:48      pre-sample, unsigned
63:60      status, stored and not used
=========  ==========================================================

Corrected beat
~~~~~~~~~~~~~~

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:0       corrected sample 0
31:16      corrected sample 1
47:32      corrected sample 2
63:48      corrected sample 3
=========  ==========================================================

Each corrected sample is signed 16-bit with 2 fractional bits, from -8192.00
to 8191.75 ADC counts, rounded half up and saturated.

Windows
~~~~~~~

A window is 256 raw beats, beat ``n`` (counted from 1) carrying channel
``n - 1``. The writer frames on both the count and ``raw_last``, as the
specification's section Framing gives. The writer takes a window's first
beat only when ``CTRL.RUN`` is 1, a slot is free and fewer than 4 windows (2
at 3 lanes) are in flight. A window is in flight from the edge at which its
first beat is taken to the edge at which its beat with ``cor_last`` is loaded
into the output register. Later beats of a window, and the beats dropped after
a late ``raw_last``, are taken whatever ``CTRL.RUN`` is. ``raw_tag`` is taken
from the first beat and ignored on the others.

While ``RUN`` is 0 no window starts. Up to four beats of the next window are
transferred into the skid buffer, where they wait, and ``raw_ready`` then
stays low. The corrected stream carries only the windows already accepted,
so after reset it stays idle until ``RUN`` is set.

Windows leave in the order they were accepted. Each leaves as exactly 256
corrected beats in channel order, with ``cor_last`` on the beat of channel 255
and the window's tag on ``cor_tag`` in every beat.

Rate and latency
~~~~~~~~~~~~~~~~

With 5 or more lanes the block keeps pace with a hub that sends a beat in
every cycle. With a valid list (Sheratan-XTC specification, List rules) and
``cor_ready`` held high, windows then leave at that rate, and in steady state
the beats with ``cor_last`` of consecutive windows are transferred 256 cycles
apart. With 3 or 4 lanes windows can leave more than 256 cycles apart.

With ``WALK_LEAD`` at 256 the walk of a window starts on its last beat and
issues one row a cycle. When a window is sent to an idle block, with a valid
list and ``cor_ready`` held high, the beat of a channel closed by an entry of
row ``r`` is transferred ``r + 10`` cycles after the window's last raw beat,
or one cycle after the beat of the channel before it if that is later. The
beats of a window closed by ``raw_last`` on its first beat leave two cycles
later than that, and those of a window closed on a second beat that is
transferred at the edge after its first, one cycle later; a window of two
beats further apart leaves at the times given first.

With a valid list and ``cor_ready`` held high, the last corrected beat of a
window is transferred within ``SCHED_LEN + 16`` cycles of its last raw beat
when ``WALK_LEAD`` and ``WALK_STEP`` are set as the list compiler gives them
(Sheratan-XTC specification, Walk) and every channel's closing row issues
within ``SCHED_LEN + 7`` cycles of the channel's raw beat, and with the reset
values of ``WALK_LEAD`` and ``WALK_STEP`` this holds only for lists of about
251 rows or more.

Release of a blocked walk
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its results into its own FIFO of 64 entries, and a list row
is walked only while every FIFO has room for the rows in flight. With 5 or
more lanes a lane owns at most 52 channels, and its FIFO always has room for
the window being emitted. With 3 or 4 lanes a lane owns up to 86 or 64
channels, more than its FIFO holds beside the rows in flight. A list that
closes channels out of channel order, or leaves some unclosed, can then fill
one FIFO while the next channel to be emitted belongs to a lane whose FIFO is
empty, and the walk stops with no row in flight. The block then emits that
channel as zero and counts it in ``ZERO_FILL``. It does the same for each
following channel whose FIFO is empty for as long as the walk stays stopped,
and emits channels whose results are waiting as usual. A result that arrives
after its channel was emitted as zero is dropped.

Control port
------------

The control port is AXI4-Lite with 32-bit data and a 14-bit byte address, of
which bits 1:0 are ignored. It takes one transaction at a time. Once a
transaction is taken, no other is taken until its response has been
transferred.

* ``cfg_awready`` and ``cfg_wready`` rise together, and only when both
  ``cfg_awvalid`` and ``cfg_wvalid`` are high. A master must raise
  ``cfg_wvalid`` without waiting for ``cfg_awready``.
* ``cfg_arready`` rises only when ``cfg_arvalid`` is high.
* The readies stay high for one ``clk_cfg`` cycle. The transaction is taken
  at the edge that ends that cycle if its valids are still high there (both
  ``cfg_awvalid`` and ``cfg_wvalid`` for a write). Otherwise it makes no
  access and gets no response.
* When a write (address and data) and a read are both waiting, they are taken
  in turn. The first such meeting after ``rst_cfg_n`` goes to the write, the
  next to the read, and so on. A transaction that waits alone is taken at once
  and does not change the turn.
* ``cfg_bresp`` and ``cfg_rresp`` are OKAY (``2'b00``) or SLVERR (``2'b10``).
  Read data is 0 with SLVERR. A response stays on the pins until it is taken.
* The request crosses to ``clk_core`` and back, so the time from a
  transaction to its response is not fixed. The core takes the request in
  the ``clk_core`` cycle that begins at the ``clk_cfg`` edge of its
  handshake (for a write, the edge at which ``cfg_awready`` and
  ``cfg_wready`` are high).

Byte strobes apply to RW registers and list entries, and bytes not strobed keep
their value. A write to a read-only register or to an unmapped address gives
SLVERR and changes nothing, and a read of an unmapped address gives SLVERR.
Bits outside a register's fields read as 0 and ignore writes. Every register
takes a written value once per transaction.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 9 13 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x58544305``
     - [31:8] ``0x585443``, [7:0] ``LANES``
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, 1 lets new windows in
   * - ``0x0008``
     - ``SCHED_LEN``
     - RW
     - 256
     - [8:0] rows walked for each window, 1 to 256. A write of 0 or above 256
       gives SLVERR and leaves the register unchanged
   * - ``0x000C``
     - ``WALK_LEAD``
     - RW
     - 256
     - [8:0] beats written before row 0 issues, 0 to 256. A write above 256
       gives SLVERR and leaves the register unchanged
   * - ``0x0010``
     - ``WALK_STEP``
     - RW
     - 16
     - [7:0] beats a row, in units of 1/16
   * - ``0x0014``
     - ``STATUS``
     - RO
     - ``0x00000001``
     - [0] ``IDLE``, [1] ``RUN``, [4:2] windows in flight. A window leaves
       the count at the edge at which ``WINDOWS_OUT`` counts it, and the
       field shows the change from two edges later
   * - ``0x0018``
     - ``WINDOWS_IN``
     - RO
     - 0
     - [31:0] windows accepted, wraps
   * - ``0x001C``
     - ``WINDOWS_OUT``
     - RO
     - 0
     - [31:0] windows emitted, wraps
   * - ``0x0020``
     - ``COUNT_CLEAR``
     - WO
     -
     - Any write, whatever its strobes, clears ``0x0018`` to ``0x0040``
       (``0x003C`` before release 1.6). Reads 0 with OKAY
   * - ``0x0024``
     - ``EARLY_LAST``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x0028``
     - ``LATE_LAST``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x002C``
     - ``BANK_CONFLICT``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x0030``
     - ``BAD_ENTRY``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x0034``
     - ``READ_AHEAD``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x0038``
     - ``EXTRA_CLOSE``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x003C``
     - ``ZERO_FILL``
     - RO
     - 0
     - [15:0] saturating count
   * - ``0x0040``
     - ``SATURATED``
     - RO
     - 0
     - [``LANES - 1``:0] saturation flag of each lane. Present from release
       1.6, where release 1.5 answers a read of ``0x0040`` with SLVERR
   * - ``0x2000 + 32*row + 4*lane``
     - ``LIST``
     - RW
     - none
     - List entry of ``row`` (0 to 255) and ``lane`` (0 to ``LANES - 1``)

The range checks of ``SCHED_LEN`` and ``WALK_LEAD`` apply to the whole 32-bit
value merged from the strobed bytes and the old value, so a write of
``0x300`` is refused.

``STATUS.IDLE`` is 1 when no window is being written, walked, carried in the
pipeline, held in a FIFO or emitted. Beats that wait in the skid buffer for
``RUN`` do not count, so a hub that keeps offering beats while ``RUN`` is 0
cannot hold off list writes. ``STATUS.RUN`` shows ``CTRL.RUN``. Writing
``RUN`` to 0 stops new windows only, and every window already accepted is
walked and emitted.

List entries
------------

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:29      bank, 7 for an idle entry
28:21      row, the channel's index within its bank (``c div LANES``)
20:11      signal coefficient, signed, LSB 2^-12
10:1       derivative coefficient, signed, LSB 2^-12
0          last, closes the lane's current channel
=========  ==========================================================

An entry names channel ``row*LANES + bank``. A list entry can be read or
written only when ``CTRL.RUN`` is 0 and ``STATUS.IDLE`` is 1. Any other list
access, and any access to a lane from ``LANES`` to 7, gives SLVERR and touches
nothing. Byte strobes act on the entry's bytes. The list store is not reset, so
its contents are unknown after power-up and survive both resets.

The last bit of an entry counts as a close whether the entry is idle, bad, in
conflict or served.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Adds one for each
   * - ``WINDOWS_IN``
     - window whose first beat is taken
   * - ``WINDOWS_OUT``
     - window whose beat with ``cor_last`` is loaded into the output register,
       counted at the edge of that load. The register shows the new value
       from two edges later. While ``cor_ready`` is low the count leads the
       transfer of that beat, which waits in the output register until it is
       taken
   * - ``EARLY_LAST``
     - window closed by ``raw_last`` on a beat before the 256th
   * - ``LATE_LAST``
     - window whose 256th beat lacks ``raw_last``, however many beats are then
       dropped
   * - ``BANK_CONFLICT``
     - entry not served because a lower lane's candidate names the same bank
       in that row (up to ``LANES - 1`` a row)
   * - ``BAD_ENTRY``
     - entry with a bank code from ``LANES`` to 6, or naming a channel above
       255
   * - ``READ_AHEAD``
     - served entry whose channel has not been written when it is classified,
       while its window is still open
   * - ``EXTRA_CLOSE``
     - close in a lane that has already closed all of its channels in that
       window
   * - ``ZERO_FILL``
     - corrected beat emitted as zero because its result can no longer
       arrive, counted two ``clk_core`` edges after the edge at which the beat
       is loaded into the output register

Idle entries are never counted, and bad entries are not also counted as
conflicts. Events of one cycle all add. The 16-bit counters stop at
``0xFFFF``, and ``WINDOWS_IN`` and ``WINDOWS_OUT`` wrap.

Saturation flags
----------------

Bit ``i`` of ``SATURATED`` is set when lane ``i`` writes a result into its
FIFO in which at least one corrected sample was saturated, because its
rounded value lay above 32767 or below -32768. A sample that rounds to
exactly 32767 or -32768 is not saturated and sets nothing. Extra closes
write no result and set nothing. A bit stays set until ``COUNT_CLEAR`` or a
core reset clears it.

A bit reads 1 from the ``clk_core`` edge at which the result is written into
its FIFO. That edge comes one cycle before the earliest transfer of the
result's beat. When a window is sent to an idle block with ``WALK_LEAD`` at
256, a valid list and ``cor_ready`` held high, the result of a channel
closed by an entry of row ``r`` is written ``r + 9`` cycles after the
window's last raw beat.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Write and read waiting on the control port together
     - Taken in turn, the first such meeting after ``rst_cfg_n`` going to the
       write
   * - Write address without write data, or the reverse
     - Neither is taken until both are valid
   * - New request while a response waits
     - Not taken until the response is transferred
   * - List access while ``CTRL.RUN`` is 1 or ``STATUS.IDLE`` is 0
     - SLVERR, no access, read data 0
   * - List write against the walk
     - Cannot happen. A list write is refused unless ``RUN`` is 0 and the block
       is idle, and no window starts while ``RUN`` is 0
   * - Write of ``CTRL.RUN`` and a window's first beat in one cycle
     - Order free. The window is either taken, and then walked and emitted, or
       waits for ``RUN``
   * - Write of ``SCHED_LEN``, ``WALK_LEAD`` or ``WALK_STEP`` while windows run
     - Each window uses the values held when its row 0 issues. A write close to
       that time applies to that window or to the next, and the order is free.
       Values written while ``STATUS.IDLE`` is 1 apply to every later window
   * - Two or more entries of a row name one bank
     - The lowest lane is served, the others are treated as idle and counted
   * - Bank write and bank read of one row
     - Cannot happen in one cycle. A row is read only after its beat was
       written, and a slot takes a new window only after its last read
   * - ``COUNT_CLEAR`` and a counter event in one cycle
     - The clear wins and the event is lost. Events in later cycles count
       from 0
   * - Write to a counter address and a counter event in one cycle
     - The write gives SLVERR and the event counts. Only ``COUNT_CLEAR`` writes
       counters
   * - Read of a counter or ``STATUS`` in the cycle of an event
     - Order free. The read returns the value before or after the event
   * - ``COUNT_CLEAR`` and a saturated result
     - The counters clear at the edge that ends the cycle in which the write
       is taken, and ``SATURATED`` at the next edge. A saturated result
       written into its FIFO at the first of these edges or earlier is
       cleared. One written at the second edge or later sets its bit, since
       the set wins over the clear
   * - Read of ``SATURATED`` in the cycle of a set
     - The read returns the value before the set, so a result written at the
       edge that ends the cycle in which the read is taken is seen only by a
       later read
   * - Reset while lanes set ``SATURATED``
     - ``rst_core_n`` clears every bit, and none is set again before its
       release. ``rst_cfg_n`` alone leaves the bits as they are, and the lanes
       go on setting them
   * - Reset of either domain during a transfer
     - As given under Resets

Resets
------

Each reset port must stay low for at least 4 ``clk_cfg`` cycles (50 ns, which
is 8 ``clk_core`` cycles), alone or together with the other. A shorter pulse is
outside the specification. Both ports are asynchronous at the pins. Each is
synchronized to its own clock, so its assertion and its release take effect at
that clock's edges, two cycles after the port changes. No port takes a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
   * - Ports during reset
     - ``raw_ready`` and ``cor_valid`` are 0. ``cfg_awready``, ``cfg_wready``
       and ``cfg_arready`` are ``clk_cfg`` registers, so a request can still
       be taken at the first ``clk_cfg`` edge after the core reset takes
       effect. It is answered with SLVERR and makes no access. From that
       edge on the readies are 0 until the release
     - Every ``cfg_*`` output is 0
   * - Transfers in progress
     - The raw window being received and the corrected window being sent are
       cut off. A control transaction whose response is presented no later
       than the ``clk_core`` edge at which the core reset takes effect keeps
       its normal outcome. A transaction still unanswered at that edge is
       answered with SLVERR and read data 0. A list write so answered may or
       may not have been performed, and the row is then wholly old or wholly
       new
     - A transaction in progress is abandoned without a response. Its access
       to the core may or may not have taken effect, and never partly. A
       transaction whose valids fall with the reset before an edge at which
       valid and ready are both high makes no access
   * - State after reset
     - Registers at their reset values, counters 0, ``RUN`` 0. List contents
       kept
     - Core registers, datapath and streams unaffected
   * - First access after reset
     - A raw beat offered in the first cycle after release is transferred
       once ``raw_ready`` is high and starts a window once ``RUN`` has been
       set. A control transaction is taken once the readies rise, within 4
       ``clk_cfg`` cycles of the release
     - A transaction offered in the first ``clk_cfg`` cycle after release is
       taken normally once its readies rise, within 4 ``clk_cfg`` cycles of the
       release

Both resets together act as each alone, and the request handshake between the
domains starts clean after them. After any core reset the hub starts over with
the first beat of a window.

Scan enable in functional mode
------------------------------

``scan_en`` must stay 0 while the block runs. Like ``scan_mode`` it opens
every clock gate, so that every register shifts in test mode. The registers
behind the gates are the lane pipeline registers, the read register of each
bank and every entry of the lane FIFOs, and with ``scan_en`` high they load in
every cycle. Once the scan stage connects the chains, ``scan_en`` also switches
every scan register to its chain input, so the registers of both domains lose
their contents. After ``scan_en`` or ``scan_mode`` has been high, both resets
must be applied before the block is used again.

Before the chains are connected, as in the RTL and the synthesized netlist,
the outcome at the ports is definite in one case. When ``scan_en`` is high for
at least two ``clk_core`` cycles with ``scan_mode`` 0, while ``cor_ready`` is
low and the walk of the window being emitted has finished, every FIFO entry
takes its lane's current output and the results waiting there are lost.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Outcome
   * - Beat on the ``cor_*`` pins
     - Kept, and transferred as usual
   * - Later beats of that window
     - Emitted with ``cor_data`` 0, ``cor_last`` on channel 255 and the
       window's tag, each counted in ``ZERO_FILL``
   * - ``WINDOWS_OUT``
     - Counts the window
   * - Later windows
     - Not defined until a core reset. They can come out exact, as zeros or
       not at all
