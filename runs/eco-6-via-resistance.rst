Via resistance in the extraction, and clock repairs on the routed database
==========================================================================

Runs ``flow-7``, ``eco-6``, ``eco-7``, ``eco-8`` and ``signoff-5`` are
trials on copies of ``flow-6``'s databases (clean build of 18d9146), at 8
threads. They decided commits 75f1eb4 and bf3c26d.

Diagnosis
---------

Sign-off read ``flow-6`` 0.095 ns worse in setup and 0.109 ns worse in hold
than the flow's own extraction did. Both SPEF files of ``flow-6`` give the
same capacitance net by net, but not the same resistance. The net between
``rebuffer107967`` and ``_127529_`` on the worst sign-off path, routed with
many changes between Metal4 and Metal5:

.. code-block:: text

                                 capacitance   resistance   segments
   sign-off's extraction         0.1038 pF     810 ohm      20
   the flow's extraction         0.1038 pF     301 ohm       8

The platform's RC file, which the flow sources for its estimates, sets
``set_layer_rc -via Via1 -resistance 2.0E-3`` and the like, which writes
2 ohms into each via layer of the database; the tech LEF gives 20 ohms a
cut on Via1 to Via4. The extraction reads the database's value. Sign-off
sets the cut resistances back before it extracts. With the LEF's values put
back, the flow's extraction of the same database read 805 ohm on that net
and 2,087 ohm (sign-off: 2,101) on the next one. Over ``flow-6``'s routed
clock nets the flow had read 0.58 ohm a micron and sign-off 1.9.

``flow-7``: clock wire values measured on routed nets (not taken)
------------------------------------------------------------------

The tree had been built on Metal4 and Metal5 values (0.66 ohm a micron),
and the lanes' gated branches came up to 0.77 ns after the register mean in
sign-off's extraction of ``flow-6``. ``flow-7`` built the tree from
``flow-6``'s placement with 1.6 ohm and 0.139 fF a micron (the clock nets
over 300 um in sign-off's extraction) and a leaf slew aim of 0.19 ns:

.. code-block:: text

   cts:    slow clk_core registers 2.789 to 3.252 ns, mean 2.914, skew 0.463 (estimate)
   route:  global route overflow 8048, after repair setup -1.658 ns
           extracted slow max -1.715 ns, total negative slack -435.3 ns
           register clock arrival 2.775 to 3.827 ns, mean 3.006 (extracted)

The tree came out deeper and later, with no less spread, and the worst path
ran from a lane register 0.8 ns late. The tree stage went back to the layer
values.

``eco-6``: the repair on ``flow-6``'s routed database, LEF via resistance
--------------------------------------------------------------------------

The committed repair of commit 75f1eb4, with the port register step not yet
working (it found no port register):

.. code-block:: text

   routed: setup -0.735 ns (tns -14.305), hold -0.089 ns
   clock pin slew: 5 tree buffers at their largest size split in two
   SRAM clock lead: 8 delay buffers taken off, 0 put in
   round 1: slow max -0.440 ns, fast min +0.007 ns
   round 2: slow max +0.046 ns, fast min +0.083 ns
   round 3: slow max +0.067 ns, fast min +0.063 ns, 0 router violations

``signoff-5`` is ``signoff run --only slack,clocks,electrical`` on
``eco-6`` after the finishing stage:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 44 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.57474 ns (at most 0.5),
              u_out_seq.zero_event$_DFF_PP0_/CLK at 2.87, mean 2.295; 3 of 394 port registers over
         fail slew/func/typ_1p20V_25C: 151.74 ps (at most 150),
              u_out_seq.g_fifo[3].u_fifo.g_entry[7].entry[3]$_DFF_P_/CLK; 1 of 29346 pins over
   figures: setup_slack_ns=0.080957 hold_slack_ns=0.059935

Setup and hold pass at sign-off. The one slow clock pin had 0.187 ns at the
slow corner, under the repair's 0.19 ns, and 151.7 ps at the typical
corner: commit bf3c26d holds the slow corner to 0.175 ns.

``eco-7``: with the port register step
--------------------------------------

The same repair with the port register step working (commit 75f1eb4):

.. code-block:: text

   port register clock: 3 of 456 port registers moved to leaf nets near the mean 2.301 ns
   round 1: slow max -0.507 ns, fast min +0.061 ns
   round 2: slow max +0.052 ns, fast min +0.084 ns
   round 3: slow max +0.053 ns, fast min +0.070 ns, 0 router violations

``eco-8``: late gated branches moved to earlier tree nets (not taken)
---------------------------------------------------------------------

``eco-7`` with one more step in the first round: each clock gate whose
registers came over 0.15 ns after the mean moved to an ungated tree net
that arrived that much earlier. 33 gates moved, 14 of them to nets 300 to
949 um away.

.. code-block:: text

   round 1: slow max -0.418 ns, fast min -0.001 ns
   round 2: slow max -0.235 ns, fast min +0.084 ns
   round 3: slow max -0.234 ns, total negative slack -5.759 ns, fast min +0.084 ns

The repair did not recover the setup that the moved branches cost, and the
step was left out. The skew over all clock sinks stays open.
