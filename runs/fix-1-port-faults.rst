Five port faults of release 1.6, and the FIFO head tag
======================================================

Five faults of release 1.6's RTL were found at the ports against the
requirements, the AMBA AXI handshake rule and the interface. Three of them
lost or doubled data on valid input. Each got a testbench step that fails on
release 1.6's RTL (with ``SATURATED`` folded in), and then its mend. The
sign-off bench takes at most twelve runs, so the steps end existing runs:
``raw_handshake`` ends ``backpressure``, ``window_change`` and
``window_alias`` end ``tail`` after its figures, ``window_count`` ends
``framing`` and ``axi_reset`` ends ``reset_cfg``. The testbench's hub now
follows the plain valid and ready rule.

Faults and mends
----------------

Zero fill at a window change
   The output sequencer counted window w as walked whenever the walk-done
   count, delayed two cycles, differed from the windows emitted. The two
   counts also differ the other way, while the walk of the next window has
   not yet been counted, so a window that began to leave before its first
   results were in the FIFOs was zero filled. The test now takes a lead of 1
   to 4, modulo 8. Both outcomes of the compare are registered, one for each
   value of the emitted count, so only a select stands in front of the zero
   fill.

   .. code-block:: text

      BENCH FAIL window_change cycle 18522: case tail_paced window 1 channel 0:
        expected data 0324033403190324 last 0 tag 685d, got data 0000000000000000

Window number of two bits
   A FIFO head two or three windows ahead read as an old window and was
   dropped. The window number is 3 bits from the scheduler through the
   gather stages and the lanes into the FIFO entries, which grow from 72 to
   73 bits. A head whose window lies 4 to 7 behind, modulo 8, is stale, and
   one 1 to 3 ahead waits.

   .. code-block:: text

      BENCH FAIL window_alias cycle 20331: case window_alias window 2 channel 1:
        expected data 02f5030d031d02fd last 0 tag 5169, got data 0000000000000000

Raw beat taken with ``raw_ready`` low
   The writer took a beat at an edge where ``raw_ready`` was low but had been
   high at the edge before, so a hub that follows the plain valid and ready
   rule sent that beat again and the window shifted by one channel. A beat
   now moves only with ``raw_valid`` and ``raw_ready`` high at one edge.
   ``raw_ready`` stays high while at most two of the four skid entries are in
   use. An assertion holds the occupancy to four, and it fired with the
   threshold at three.

   .. code-block:: text

      BENCH FAIL raw_handshake cycle 18084: case workload_even window 0 channel 1:
        expected data 02ca02ac02cb02ab last 0 tag 595b, got data 02ca02ab02cb02aa

Control access without a handshake
   The AXI4-Lite engine made its request at the edge after its readies rose
   even when the master had dropped its valids with ``rst_cfg_n``. It now
   makes the request only when the valids are still high at that edge, and
   otherwise returns to idle with no access and no response.

   .. code-block:: text

      BENCH FAIL axi_reset cycle 228: read of 2124: expected 01234502, got fedcbafd

``WINDOWS_OUT`` on channel 254
   ``WINDOWS_OUT``, the in-flight count of ``STATUS`` and the four-window
   limit followed the load of channel 254. They now follow the load of the
   beat with ``cor_last``, and a ``COUNT_CLEAR`` at that edge wins. The tag
   queue still pops at channel 254.

   .. code-block:: text

      BENCH FAIL window_count cycle 18424: read of 001c: expected 00000000, got 00000001
      BENCH FAIL window_count cycle 18434: read of 0014: expected 00000004, got 00000000 (mask 0000001c)

=========================================  ============================================  ==========================================
Step                                       Release 1.6's RTL                             Repaired RTL
=========================================  ============================================  ==========================================
``window_change`` (``tail_paced``,         window 1 channels 0 to 2 zero, ``ZERO_FILL``  exact, ``ZERO_FILL`` 0
``close_early``)                           3
``window_alias``                           window 2 loses 105 channels, ``ZERO_FILL``    exact, ``ZERO_FILL`` 255 (window B)
                                           382
``raw_handshake`` (``RUN`` 0, then 1)      254 channels shifted, ``EARLY_LAST`` 1        exact
``axi_reset``                              list write made in 8 of 9 phases              no access, no response
``window_count``                           ``WINDOWS_OUT`` 1, none in flight             ``WINDOWS_OUT`` 0, one in flight
bench figures                              window 256, tail 13, short -33, latest -38    the same
=========================================  ============================================  ==========================================

The FIFO head tag
-----------------

The first layout of the repaired RTL (``fix-1a``, ``make final THREADS=8``
on the flow of 6f9e3e6) missed setup by 0.180 ns after the routed repair,
on 64 paths from a FIFO's read select through the tag byte's 64-to-1
multiplexer, the window and channel compares of the head checks, the lane
select and the emit decision into ``cor_data``. The multiplexer's output
settled at 4.85 ns and ``cor_data`` at 8.58 ns against 8.40 ns required:

.. code-block:: text

   Startpoint: u_out_seq.g_fifo[3].u_fifo.g_byte[8].read_select[2]$_DFFE_PP0P_
   Endpoint: u_out_seq.cor_data[36]$_DFFE_PP0P_
      0.234    4.846 v _124775_/Y (sg13g2_nand4_1)
      0.101    8.578 v remap56681/Y (sg13g2_a21oi_2)
             -0.180   slack (VIOLATED)

Release 1.6 had +0.19 ns on that path, and the wider window compare took
the rest. The lane FIFO now holds the head entry's 9 tag bits in a register.
It follows every write into the head entry, the test enable's writes
included, so the outcome after ``scan_en`` in functional mode is unchanged,
and at a pop it takes the next entry's tag, selected by a pointer copy ahead
of the pop, or the tag written into that entry in the same cycle. Only the
data bytes keep the read multiplexer. A first version that loaded the head
tag only while the FIFO was empty missed the test enable's writes and failed
the ``backpressure`` run in its ``scan_en`` step (``ZERO_FILL`` read ``9a``
against ``9f``), which led to the rule above. An assertion holds the register
to the stored tag whenever the head is valid. With it (``fix-1b``) the
routing stage read -0.202 ns where ``fix-1a`` read -1.777 ns. Its worst path
runs from a data byte's read select through that byte's multiplexer into
``cor_data``, and the paths through the head checks left the worst list.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, routing stage
     - Setup, routed repair
     - Worst path at the routing stage
     - Global route overflow
   * - ``fix-1a``
     - -1.777 ns
     - -0.180 ns
     - the tag byte's read select to ``cor_data``
     - 2,503 tracks
   * - ``fix-1b``
     - -0.202 ns
     - not reached
     - a data byte's read select to ``cor_data``
     - 4,733 tracks

``fix-1b``'s routed repair stopped on a clock net that an earlier step of
its round had removed (the flow has since held such nets by name).
Neither run was signed off. The overflow of both is the subject of the
placement records that follow.

Checks
------

On the repaired RTL with the head tag: the sign-off bench 16 of 16, the
3-lane testbench on seeds 1 and 2, the model's self-test and the case check.
The sign-off command's coverage and mutant checks, equivalence and the reset
check ran on the repairs before the head tag (coverage 98.687% of lines and
99.013% of branches, mutants 17 of 20 caught with 2 proved equivalent,
equivalence and reset check pass), and again in the release run.
Synthesis gave 102,773 cells for the repairs against 100,409 for release
1.6's RTL, and 103,079 with the head tag.
