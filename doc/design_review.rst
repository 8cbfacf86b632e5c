Sheratan-XTC design review
==========================

The plan was reviewed against the requirements before design work, and each
finding below came with a concrete failing case. Findings R1 to R8 come from
the first review and C1 to C3 from a second review of the changed plan. C4
came from the first routing of the layout, which changed the floorplan, and
C5 and C6 from the placed and routed layouts at full size. The plan was
changed for every one of them. T1 to T7 come from a review of the designed
clock trunk in the plan, and S1 to S6 from a review of the SRAM schedule,
the subtree balance and the gate instances. G1 to G9 come from a review of
the FIFO write clock in two levels, the subtree balance's cause, the list
read stage, the ``scan_en`` tree, the chains in clock tree order and the
size. E1 to E4 come from a review of the spare cells, the lockup latch on the
launching clock, the shift mode with ``scan_en`` free and the scan enable
bound. V1 to V9 come from a review of revision 1.6, the ``SATURATED``
register made in the metal layers with spare cells. W1 to W10 come from a
review of revision 1.7: the walk-finished rule, the 3-bit window number, the
FIFO head tag, the control port's handshake, the grid without Metal4 straps,
the clock schedule for the derated limit and the FIFO placement weight. M14, M103 and M105 are mutants that survived
the sign-off mutant check from run ``release-1.0`` to ``release-1.2``,
numbered as in its mutant table. Each now has a test, listed with the other
survivors of a second draw in the testbench notes (``tests/README.rst``). Bench runs are named by the test that
they select, and flow runs by the report that they come from.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - At 5 lanes lane 0 owns 52 channels. A list of five entries for every
       channel needs 260 rows in lane 0, more than the 256 of a window, so the
       throughput target cannot be met with it.
     - High
     - The throughput workload is a packed list free of bank conflicts with
       exactly 256 entries in every lane (1,280 in all), lane 0's channels
       averaging under five. A list has at most ``SCHED_LEN`` rows, and
       ``SCHED_LEN`` is at most 256.
     - Bench run ``workload``, ``window_cycles`` at most 256
     - pass, ``window_cycles`` 256 (bench, commit 386c584)
   * - R2
     - Lane 0 closes channels 0, 5, and so on to 75 early while lane 1 has not
       closed channel 1. Lane 0's FIFO fills, the credit check stops the walk,
       and the sequencer waits forever on lane 1's empty FIFO.
     - High
     - Channels close in channel order as a list rule. FIFO entries carry the
       close index and window number. The sequencer emits every channel
       exactly once, as zero and counted when it can no longer arrive, and
       drops stale heads. With 64-entry FIFOs the blocked case cannot arise at
       5 lanes, and the release is kept for the smaller sizes.
     - Bench run ``list_errors`` with the ``err_order`` list (lane 0 closes
       channels 0 to 75 before lane 1 closes channel 1): every window comes out
       exact and in order, no counter moves because the FIFOs hold the whole
       window, and the next window is exact. The credit-blocked release is not
       reachable at 5 lanes and is not exercised
     - pass (bench, commit 386c584)
   * - R3
     - The walk starts after the last raw beat, and a corrected window takes at
       least 256 cycles to leave. At ``SCHED_LEN`` = 200 the last corrected
       beat comes about 266 cycles after the last raw beat, beyond the limit
       of 216. At 256 rows only a few cycles of margin remain.
     - High
     - The walk may start while its window arrives. Row ``r`` issues once the
       window is closed or has ``WALK_LEAD`` plus ``r`` beats written (widened
       by C2), with
       ``WALK_LEAD`` a register (256 after reset) that the list compiler sets.
       A read of a channel not yet written returns zero and is counted unless
       the window closed early.
     - Bench run ``tail``, ``tail_cycles`` at most 16 at 256 rows, with the
       shortest list at the reset and the list's ``WALK_LEAD``, and with a
       channel that closes at its latest row. Bench run ``list_errors`` with a
       ``WALK_LEAD`` too small for its list
     - pass, ``tail_cycles`` 13 (bench, commit 386c584)
   * - R4
     - The block counts 256 beats and only counts a wrong ``raw_last``. One
       window of 255 beats shifts every later window by one beat, and every
       result after it is wrong.
     - Medium
     - Framing on both the count and ``raw_last``. An early ``raw_last``
       closes the window and its missing channels read as zero. Beats after the
       256th are dropped up to ``raw_last``. Both cases are counted.
     - Bench run ``framing``, an early and a late ``raw_last``, each followed
       by a window that must come out exact
     - pass (bench, commit 386c584)
   * - R5
     - A lane that fills its missing channels with zeros writes more FIFO
       results than rows issued, so the credit check, which reserves one result
       for each row in flight, can let a FIFO overflow.
     - Medium
     - Zero fill moved from the lanes to the output sequencer. A lane writes at
       most one result a row.
     - Bench run ``list_errors`` with the R2 list and a lane short of last
       flags, asserting that no FIFO overflows
     - pass (bench, commit 386c584)
   * - R6
     - An own sample of 4095 with a gain of about 1.125 gives about 4607,
       beyond the 4095.875 of a 16-bit result with 3 fractional bits. Large
       derivative terms saturate in the same way.
     - Medium
     - Results are signed 16-bit with 2 fractional bits (-8192 to 8191.75),
       rounded half up and saturated. The signal multiplier treats samples as
       unsigned.
     - Bench run ``saturate``, full-scale samples and extreme coefficients
       against the model, saturating at both ends
     - pass (bench, commit 386c584)
   * - R7
     - With ``cor_ready`` registered before use, the output register learns of
       a transfer one cycle late and must drop ``cor_valid`` after every beat.
       A window then takes 512 cycles, the FIFOs fill and the raw stream backs
       up.
     - High
     - ``cor_ready`` drives the output register's load enable directly, a
       port-to-register path with about 3.5 ns inside the block. The skid
       buffer stays on the raw side only.
     - Bench runs ``workload`` (a beat in every cycle of ``cor_ready``) and
       ``backpressure`` (no beat lost or repeated). Placed and routed timing
       reports of the ``cor_ready`` path at slow and fast
     - bench pass (commit 386c584); run ``release-1.0`` (commit 253b858),
       ``make path-report``: ``cor_ready`` to the output register
       +0.407 ns setup at slow, +0.281 ns hold at fast
   * - R8
     - The plan assumed 0.85 ns of SRAM input hold. The slow Liberty gives up
       to 1.38 ns on address, 1.2 ns on data and mask and 0.97 ns of setup on
       the enables. A write register next to the SRAM with a 0.3 ns lead misses
       hold by about 0.8 ns, and a 0.45 ns lead with registers 0.15 ns late
       uses up the 0.6 ns skew limit.
     - Medium
     - A lead of about 0.3 ns (read slack about +0.35 ns) and delay cells on
       every SRAM input, about 730, placed in the bank and list channels and
       budgeted in area.
     - Placed and routed timing reports of the SRAM input and read paths at
       slow and fast. The clock report's skew and SRAM lead
     - run ``release-1.0`` (commit 253b858), ``make path-report``: SRAM
       inputs +0.217 ns setup at slow and +0.123 ns hold at fast, SRAM read
       stage +0.059 ns setup at slow. The SRAM lead on the routed wires is
       0.19 to 0.48 ns at slow; the skew over all sinks, lead included, is
       0.890 ns at slow against 0.6 ns, still open (clock report)
   * - C1
     - An asynchronous reset of one domain corrupts the live domain or the list
       store. A ``clk_cfg`` request register set clears bit by bit just before
       a ``clk_core`` edge, or ``rst_core_n`` clears the list SRAM's address
       and enable registers inside its setup and hold window.
     - High
     - Reset assertion is synchronous through the synchronizer, so every
       register of a domain changes on one edge and the SRAM samples old,
       consistent values.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_both``, with the
       reset swept over every phase of a transfer between the clocks
     - pass (bench, commit 386c584)
   * - C2
     - ``WALK_LEAD`` alone cannot meet the tail limit for lists shorter than
       about 128 rows. A 52-row list needs ``WALK_LEAD`` of at least 205, so
       the tail is about 204 cycles plus the pipeline, against a limit of 68.
     - High
     - ``WALK_STEP`` (beats a row in 1/16) lets the walk threshold keep pace
       with short lists, about 80 for 52 rows.
     - Bench run ``tail`` with the ``tail_short`` case
     - pass, ``tail_short_cycles`` -33 (bench, commit 386c584)
   * - C3
     - Valid uneven lists stall on FIFO credits with 16-entry FIFOs and miss
       256 cycles a window.
     - High
     - FIFO depth 64, derived from the worst backlog of a valid list.
     - Bench run ``workload``, its uneven and late phases printing
       ``window_cycles``
     - pass, ``window_cycles`` 256 (bench, commit 386c584)
   * - C4
     - The plan's sandwich channels of 60 to 80 um and list entry channels of
       40 um cannot carry their buses. The SRAMs block Metal1 to Metal4, so
       the buses leave only at the channel ends, and global routing
       overflowed by 36,220 tracks there.
     - High
     - Sandwich channels of 140 um and list entry channels of 80 um. The
       columns take 55% of the core height.
     - Global route and detailed route of ``route-4``
     - pass, 0 router violations (run ``route-1``)
   * - C5
     - The FIFO read pointer drives the 64-entry read multiplexer of all 72
       bits. Its decoded selects reach up to 288 pins each over about
       700 x 670 um, the setup repair puts 6,503 buffers on them, and the
       read pointer to ``cor_data`` paths miss by 0.27 ns after placement.
     - Medium
     - Each byte of the multiplexer has its own copy of the read pointer,
       with an assertion that every copy equals it.
     - Bench (all runs), equivalence, placement and tree of ``place-2``
     - pass; read pointer to ``cor_data`` +0.20 ns after placement (``place-2``)
   * - C6
     - One clock gate's registers lie in several channels between SRAM rows.
       The gated subtree and the trunk nets above it, held to Metal4 and
       Metal5, are routed round the rows, and the gated registers come up to
       0.8 ns late, past the 3.0 ns insertion limit.
     - High
     - Every gate is copied for each group of its registers that lies in one
       channel, the copy at the group's centre. The tree stage ends on a
       global route, on which the ``clk_cfg`` match is set for both corners.
     - Clock report on the final layout
     - latest register 2.510 ns at slow, met; skew over registers 0.584 ns;
       over all sinks 0.890 ns at slow, open (SRAM lead), and 0.462 ns at
       fast (clock report, ``release-1.0``)
   * - G1
     - The gated trees of ``gate-1`` (1,763 buffers) took 0.32 mW and the
       entry gates' clock pins 0.12 mW, about 1.5% of their full-rate power,
       against the 20% write duty that the plan gave.
     - Medium
     - None to the power analysis. The 20% holds while windows stream; the
       workload test streams 16 windows in a run of 59,084 cycles, most of
       it loading lists, so the write gates are open in 1.4% of the run. The
       plan now gives both rates and the expected figures from them.
     - Power check on the workload test
     - 45.40 mW on the workload test, 16.87 mW in the clock network, 0.52 mW of it in the lane write gates, their trees, the entry gates and the trees below them (``release-1.4``)
   * - G2
     - No routed insertion delay was shown for the two-level FIFO clock;
       ``gate-1`` came to 3.08 ns, and 2.69 ns on global routes plus up to
       0.3 ns from extraction leaves nothing of the 3.0 ns limit.
     - High
     - Lane write gates copied by 600 um groups of entry gates, gates of
       SRAM read registers kept whole, late branches sized up, and the
       routed repair takes delay buffers off above registers over 2.9 ns.
       The release is judged on its extracted latest register.
     - Clock report, insertion at slow
     - met: latest register 2.810 ns at slow (``release-1.4``); 3.971 ns on ``gate-1``, 3.085 ns on ``gate-7``
   * - G3
     - Floors set from a latest register held to 2.9 ns put the SRAMs at
       2.4 ns, so a register left at 2.99 ns gives 0.59 ns of skew before the
       delay buffers' tolerance.
     - Medium
     - The floor stays held, because a floor that follows a few late
       registers lifts every SRAM and read register after them (``gate-5``:
       85 registers over 3.0 ns). The skew over all sinks is checked on the
       release's extraction.
     - Clock report, skew over all sinks at slow
     - met: skew over all sinks 0.535 ns at slow, SRAMs from 2.275 ns, registers 2.478 to 2.810 ns (``release-1.4``)
   * - G4
     - The lockup latch between the ``clk_cfg`` and ``clk_core`` chain halves
       is open while the capture clock is low, so it adds no half cycle of
       hold margin; with the capture clock 0.35 ns after the launch clock the
       margin is the latch's own delay.
     - Medium
     - From release 1.5 the latch takes the launching ``clk_cfg`` flop's
       leaf clock and is open while that clock is low (plan, Scan). Its input
       is then held against the launching edge on the same leaf, and the
       ``clk_core`` flop after it gets about half a test clock of hold.
     - Sign-off hold of the crossing in the shift mode, both corners
     - hold of the crossing into the ``clk_core`` flop +20.794 ns at fast and +22.606 ns at slow, into the latch +0.161 and +0.454 ns on one leaf (``release-1.5``; +20.361, +21.024, +0.197 and +0.843 ns across the two trees on ``release-1.4``)
   * - E1
     - Reach was the Manhattan distance alone, so a group above a 137 um
       high SRAM counted for a cell in the channel below it, about 150 um
       away, while the wire must run round the SRAM's end (up to 850 um and
       165 fF).
     - Medium
     - A group counts for a cell only where the rectangle between them holds
       no SRAM, in the layout of the groups and in the floorplan check; the
       channels get groups of their own.
     - Floorplan check, placement and tree databases
     - 129 groups, every standard cell within 210 um of one without crossing an SRAM, on the placement and tree databases; the failure test without the western groups fails (``release-1.5``)
   * - E2
     - The groups beside the control port held only ``clk_cfg`` flops, while
       the register file runs on ``clk_core``; its nearest ``clk_core`` spare
       flop was 370 um away.
     - Medium
     - Those groups take two ``clk_cfg`` flops besides their two ``clk_core``
       flops.
     - Spare list of the hand-off, view check
     - 258 ``clk_core`` and 4 ``clk_cfg`` spare flops in the spare list, which the view check reads back against the DEF and the scan order (``release-1.5``)
   * - E3
     - The plan held every input of a group by a tie cell, flops' scan data,
       scan enable and clock included, which would stop the chains.
     - Low
     - Text corrected: gates' inputs and the flops' ``D`` low, ``RESET_B``
       high; clock, scan enable and scan input as on every scan flop. The
       floorplan check holds exactly that.
     - Scan shift check through all 16 chains, floorplan check
     - scan shift through all 16 chains of 1,867 and 1,868 flops, the 262 spare flops included; floorplan check passes (``release-1.5``)
   * - E4
     - The spare clock power left out the spare flops' own clock branches
       (a buffer and up to six delay buffers for each of 123 groups), about 1
       to 5 mW rather than 0.6 mW.
     - Low
     - Spare flops join existing leaves and add no tree cell; the plan's
       figure counts their internal clock energy as well (at most 1.6 mW).
     - Sign-off power on the workload test
     - the 1,810 spare cells take 0.38 mW of the 45.63 mW on the workload test by sign-off's power per instance (``release-1.5``)
   * - G5
     - Where the chain passes between subtrees whose means lie within
       0.03 ns, the next subtree's entry leaf can come up to 0.12 ns after the
       last leaf, and the balance can add a step, so a flop does not always
       shift into one clocked no later.
     - Low
     - The plan no longer says so; every hold repair keeps the shift paths.
     - Hold buffers on scan inputs (clock figures)
     - 28 hold buffers on scan inputs, 7,148 on ``release-1.3`` (``release-1.4``)
   * - G6
     - A failing capture's leaf is delayed within the hold slack of the
       failing pin alone, and a leaf-mate's scan input can then miss hold.
     - Medium
     - The routed repair's hold repair runs after the delay buffers in the
       same round, over every pin.
     - Hold at the fast corner at sign-off, both modes
     - hold +0.083 ns at fast in both modes at sign-off (``release-1.4``)
   * - G7
     - The plan counted 340 gates; the lane write gates and the list entry
       gate make 346, and each needs the test enable.
     - Low
     - Count corrected; every gate takes the test enable from ``scan_en``
       or ``scan_mode``.
     - Scan shift check through all 16 chains
     - scan shift through all 16 chains passes (``release-1.4``)
   * - G8
     - The SRAM schedule kept the 0.2 ns condition of the old 0.3 ns lead
       and said that removing the load multiplexer was not part of the
       release.
     - Low
     - Condition 0.35 ns; the sentence follows the new read stage.
     - Plan text
     - corrected
   * - G9
     - The plan set ``LANES`` by the placed count while deciding on the
       first synthesis; 4 lanes would come nearer 105,000 cells but miss the
       throughput of 1,280 entries every 256 cycles.
     - Low
     - ``LANES`` is 5 for the throughput; the size table gives the placed
       count by class of cell against the estimate.
     - Utilization report of the release
     - 138,562 placed standard cells by class in the plan, about 139,000 derived (``release-1.4``)
   * - V1
     - A net that compares the rounded value with a bound but leaves out the
       +512 rounding carry differs from the select only in two windows of 512
       values (own 0, accumulator -33,553,920 clamps, but that net reads 0),
       passes 4,096 random vectors most of the time, and arrives earlier, so
       the rule of most slack would take it.
     - High
     - Every matching copy is proved equal to its function over its whole
       cone by a SAT solver before it can be chosen, and the vectors include
       the edges of the rounding windows. Sign-off's equivalence check of the
       final netlist with the patched RTL covers the taps again.
     - ``tests/eco_plan_fails.sh`` (the proof rejects every copy against a
       reference that rounds with 511); ECO stage, copies proved
     - 225 of 225 lane copies and 31 of 32 register file copies proved (``sat-5``)
   * - V2
     - An unbuffered tap of up to 300 um adds about 58 fF to a select whose
       slack into the FIFO entries can be as low as 0.4 ns, and the plan gave
       no slack of a base path after the change.
     - Medium
     - The stage reports each tapped net's setup slack at its driver before
       and after the change and fails if one is negative.
     - ECO stage, tap report
     - 81 tapped nets lose up to 0.39 ns and keep at least +0.334 ns (``sat-5``)
   * - V3
     - Tap copies and reset nets on repair trees already drive 8 pins, the
       Liberty fanout limit, so one more load breaks it, and the nearest core
       register may have its reset tied off.
     - Medium
     - Taps and reset nets are taken only with room for one more pin, the
       reset net must lead back to the core synchronizer, and a select whose
       every copy is full hands its nearest load to a spare buffer.
     - ECO stage; sign-off electrical check
     - lane 4 sample 3 relieved through a spare BUF4 (``sat-5``)
   * - V4
     - The distances from selects to flags and from flags to the read data
       were given as up to 1 mm and 2 mm, while the plan's own groups put
       lane 4's flag 2,271 um from its read multiplexer.
     - Medium
     - The plan gives each path's longest distance and its slack.
     - ECO stage, endpoint report
     - flag to read data up to 2,271 um, +3.892 ns (``sat-5``)
   * - V5
     - The delayed clear's net of about 2.5 mm had no stated driver, no budget
       and no timing, and the new flops' recovery and removal were not given.
     - Medium
     - The clear drives the lanes through a spare BUF4, and the plan gives the
       clear and reset paths.
     - ECO stage, endpoint report
     - clear to flags +3.223 ns, recovery +1.655 ns, removal +0.910 ns (``sat-5``)
   * - V6
     - The select budget of 2.3 to 3.6 ns needed two different setup times,
       and left out the derate on the capture clock.
     - Low
     - Restated with one setup time and the 5% derate: about 1.9 to 3.5 ns.
     - Plan text
     - corrected
   * - V7
     - The table of spare groups did not add up to the stated counts, and
       group 039 seemed to give three NOR2.
     - Low
     - The table has one row per group from the stage's plan file.
     - Plan text
     - corrected
   * - V8
     - The frozen table holds only the top layers, so nothing showed that the
       grid and the clock wires on Metal1 to Metal5 stay as they were.
     - Medium
     - A layer named in the frozen table must not change, and the change uses
       every signal layer. The stage compares every net's wires with the
       base's and fails if a clock or supply net changed, and lists the nets
       that the router moved beside the change.
     - ECO stage, wiring comparison; ``tests/eco_plan_fails.sh`` (a moved
       clock net fails it)
     - 8 nets moved beside the change, no clock or supply net (``sat-5``)
   * - V9
     - No diode can be added, and the claim of no antenna violation rested on
       one trial.
     - Medium
     - The stage fails on any antenna violation after its detailed route.
     - ECO stage; sign-off antenna check
     - 0 antenna violations (``sat-5``)
   * - W1
     - At 3 lanes lane 0 has 86 channels and ``k`` has 6 bits, so channel 192
       (``k`` 64) would be stored as 0 and dropped as stale against an
       expected 64.
     - High
     - No fault: the lane and the sequencer both count ``k`` modulo 64, so
       the channel is stored and awaited as 0. The specification now says so.
       A late head just below a wrap of ``k`` would wait instead of being
       dropped; that case was not simulated.
     - 3-lane testbench (``clamp_lanes3`` closes channels up to ``k`` 85)
     - Pass (``release-1.7``)
   * - W2
     - A core reset takes effect while the control port's readies, which are
       ``clk_cfg`` registers, are still high, so a request completes its
       handshake at the next ``clk_cfg`` edge.
     - High
     - No change. The logic behind the port, the ``clk_cfg`` engine, is not
       in reset: it answers that request with SLVERR and makes no access, as
       the interface states (Resets).
     - ``reset_core`` resets in mid-traffic; that edge itself is not aimed at
     - ``reset_core`` passes (``release-1.7``)
   * - W3, W4
     - Registers bounded at 2.65 ns on global routes and 2.8 ns after the
       routed repair, plus extraction, can reach 2.90 ns nominal, 3.045 ns
       with the derate.
     - Medium
     - Not changed. The release is judged on its extracted latest register.
       A write gate span of 1200 um (``clock-3``) gave 2.936 ns with 0.077 ns
       less setup and was not adopted.
     - Clock report with the derate
     - 2.991 ns (``release-1.7``), 9 ps under the limit
   * - W5
     - The SRAM schedule text still gave a sink window of 0.5 ns and a list
       SRAM condition of 0.35 ns, which leave 0.63 ns of derated skew.
     - Medium
     - Text set to the flow's 0.47 ns and 0.32 ns.
     - Clock report
     - Skew 0.567 ns derated (``release-1.7``)
   * - W6
     - Read late at the latest sink and early at the earliest, without
       common-path credit, the skew over all sinks exceeds 0.6 ns.
     - Medium
     - No change. The clock report reads skew as the spread of the
       late-derated arrivals and prints the early-derated earliest arrival
       beside it. Read the other way the spread is 0.798 ns, which no
       register pair sees: sign-off applies the derate path by path with
       common-path credit.
     - Clock report; sign-off slack and clocks
     - 0.567 ns; the other reading 0.798 ns (``release-1.7``)
   * - W7
     - The limit of four windows in flight and the tag queue depth are not
       stated, so eight walks could pass S8 and alias.
     - Medium
     - The specification now states the limit (2 at 3 lanes), counted from
       the first beat to the ``cor_last`` load, and a tag queue of that depth.
       The RTL had both.
     - ``window_count`` in the framing run
     - Pass (``release-1.7``)
   * - W8
     - If the head checks start from the head tag register, a result written
       into an empty FIFO leaves a cycle later than the tail table gives.
     - Low
     - No fault: the bypass compares the lane's S8 output, not the register.
       The specification now says so.
     - Bench tail figures
     - 13, -33 and -38, unchanged (``release-1.7``)
   * - W9
     - A next tag stored a cycle ahead would miss a write into the next entry
       in the cycle before the pop.
     - Low
     - No fault: a registered next read pointer drives a multiplexer over the
       stored tags, and the specification now says so.
     - Assertion on the head tag in every bench run
     - Pass (``release-1.7``)
   * - W10
     - After ``rst_cfg_n`` clears the request toggle the core may see one
       more request edge and read word 0.
     - Low
     - Not changed. No register of the map changes on a read, so such a read
       would change nothing. The case was not simulated.
     - Not covered
     - Not run
   * - M14
     - ``scan_en`` stuck at 0 in ``test_enable = scan_en | scan_mode``
       (``rtl/xtc.sv``). With ``scan_en`` high and ``scan_mode`` low the clock
       gates would no longer be held open.
     - Low
     - No design change. The interface now states what ``scan_en`` alone
       does before the chains are connected: the FIFO entries load in every
       cycle, so results waiting on ``cor_ready`` are lost and zero filled.
     - Bench run ``backpressure`` (scan_en alone while a walked window waits
       on ``cor_ready``)
     - caught (mutant check, ``release-1.3``); not in the second draw
       (``probe-2``), which drew ``scan_mode`` stuck at 1 in the same OR,
       caught
   * - M103
     - ``walk_blocked_delay[1]`` inverted in ``walk_stuck``
       (``rtl/xtc_out_seq.sv``). The credit-blocked release would act only in
       the second cycle of each blocked stretch, where it should act in every
       cycle from the third on.
     - Low
     - No design change. The release matters only when the walk is stopped
       on the window that the sequencer awaits. That cannot arise at 5 lanes,
       and the release is kept for 3 lanes (Sheratan-XTC specification, FIFO
       depth). The interface now gives its outcome.
     - The 3-lane bench (``make lanes3``, case ``err_release``) and its
       failure test, which runs this change. The sign-off mutant check
       builds 5 lanes only
     - caught by the 3-lane bench's failure test; survives the 5-lane
       mutant check (``release-1.3``); not in the second draw (``probe-2``),
       whose ``walk_blocked`` stuck at 0 (92) the same failure test catches
   * - M105
     - Bit 13 of the 32-bit ``WINDOWS_IN`` counter (``windows_in`` in
       ``rtl/xtc_regs.sv``) stuck at 0. The count would go wrong once 8,192
       windows have entered since the last clear.
     - Low
     - No design change.
     - The counter proof (``make counter-proof``), which proves the step,
       width, clear and read-back of every counter of the register file from
       any start state, and its failure test, which holds this bit at 0. The
       testbench would need 8,192 windows
     - caught by the proof's failure test; survives the mutant check
       (``release-1.3``); not in the second draw (``probe-2``), whose
       ``EARLY_LAST`` wrap (98) the proof's failure test also catches
   * - T1
     - The specification's trunk runs from the root to the last buffer above
       each leaf cluster. The designed trunk's rule covered only its own 128
       nets, while the trees below the taps hold about 1,000 nets above their
       leaves. With a quarter of those off Metal4 and Metal5 the rule report
       would read about 16% against the limit of 5%.
     - High
     - Every clock net that drives no register or SRAM clock pin counts as
       trunk and is held to Metal4 and Metal5, in both clock structures. The
       plan's clock tree section says so.
     - Rule report on the final layout
     - 1.96% off Metal4 and Metal5 on ``release-1.0`` and 3.33% of 715 mm
       on ``trunk-4``'s 6,924 trunk nets, met
   * - T2
     - The SRAM clock pins may lead the register mean by 0.3 + 0.08 ns, and
       the plan let registers come up to 0.3 ns after the mean, so the skew
       allowance adds up to 0.68 ns against 0.6 ns.
     - Medium
     - The plan's budget takes the lead tolerance off the registers'
       allowance, which leaves them 0.22 ns after the mean.
     - Clock report on the final layout
     - open: 0.890 ns over all sinks at slow on ``release-1.0``
       (``signoff/pending``)
   * - T3
     - A FIFO entry gate's copy at a tap drives about 8 registers spread over
       up to 398 x 178 um, which ``sg13g2_slgcp_1`` cannot drive within the
       clock slew, so most copies need a tree of their own, one more stage
       and cells that the plan did not count. The plan's gate count (340) also
       did not match the gates that it named.
     - Medium
     - The plan counts the trees behind the copies and names three gates a
       lane (320 FIFO entries, 15 lane stages and 5 bank read registers).
     - Tree stage of ``trunk-3``
     - 3,768 more tree buffers than ``release-1.0`` at the same stage
   * - T4
     - The plan gave no insertion delay budget for the designed trunk. Eight
       buffer stages to the tap, the tap's tree, the gate and its tree come to
       about 2.0 to 2.5 ns at slow by hand, near the 3.0 ns limit.
     - Low
     - The plan now has the budget, from the measured tap means. The released
       layout keeps the tree builder's own tree.
     - Tree stage of ``trunk-3``; clock report on the final layout
     - ``trunk-3``: 3.008 ns on global routes; ``trunk-4``: 3.018 ns
       routed, over the limit, so not released; ``release-1.0``: 2.510 ns,
       met
   * - T5
     - The nodes of level 6 stand 10.9 um and 10.6 um inside the channels,
       and the plan gave no macro halo, so their placement could not be
       judged.
     - Low
     - None needed. The macro halo is 4 um (floorplan stage), which leaves
       the nodes about 6.6 um of room.
     - Tree stage of ``trunk-3``
     - placed, the trunk picture of ``trunk-3``
   * - T6
     - ``clk_cfg`` shares no tree with ``clk_core``, so the 5% derate acts on
       both insertions of about 2 ns on every path between the domains,
       besides the 0.1 ns match.
     - Low
     - None in the plan. Sign-off times those paths with the derates, and the
       clock report checks the match at both corners.
     - Slack check of sign-off; clock report
     - met on ``release-1.0`` (match -0.023 / -0.080 ns, setup +0.069 ns)
   * - T7
     - The plan did not say where wires of twice the width and spacing sit
       between the reserved tracks and the Metal5 straps.
     - Low
     - Left to the router, which keeps the reserved tracks as blockages. On
       ``trunk-3`` the global router dropped the rule on 73 nets, 13 of them
       designed trunk nets, to relieve congestion, and on ``trunk-4`` on 2.
     - Rule report on a routed designed trunk
     - ``trunk-4``: 0 shapes on reserved tracks, 0 router violations
   * - S1
     - A list SRAM needs its entry registers at least 0.3 ns after it, and
       they may not be delayed (the S3 paths keep +0.14 ns). With the floor
       at the latest register less 0.5 ns, an entry register 0.32 ns before
       the latest register puts its SRAM 0.62 ns before it.
     - High
     - Release 1.2: none; the SRAM went below the floor, because the read
       paths come before the skew. Release 1.4: the list entry register
       takes ``DOUT`` behind a clock gate instead of the load multiplexer,
       so a list SRAM needs the lead of a bank SRAM, 0.15 ns.
     - Clock report, SRAM lead and skew over all sinks
     - met: list SRAMs 0.359 to 0.418 ns ahead of their entry registers, all 13 SRAMs with their lead, skew over all sinks 0.535 ns (``release-1.4``); list SRAM 1 at 0.262 ns on ``release-1.2``
   * - S2
     - The gather stage allowed a read register about 0.6 ns of delay, the
       SRAM schedule its launch slack less 0.1 ns, and the entry registers
       had no figure.
     - Medium
     - One rule, launch slack less 0.1 ns, in both sections, with the
       figures of ``release-1.1`` (0.67 ns for bank read registers, none for
       entry registers).
     - Routed repair's SRAM clock lead lines; path report
     - read registers delayed within their launch slack less 0.1 ns; gather stage +0.633 ns, list entries to S3 +0.276 ns (``release-1.2``)
   * - S3
     - The plan gave no routed insertion delay for the 300 um span after the
       balance, and at 1,000 um the latest register rose 0.51 ns from the
       tree stage to 3.086 ns routed.
     - Medium
     - The balance fits whole buffers into the gap, at a delay measured on
       the global route, and the plan gives the routed insertion of the
       release run.
     - Clock report, insertion at slow
     - met: latest register 2.708 ns (``release-1.2``); 3.194 ns on ``release-1.2-candidate``, from unbounded delay buffers on failing captures
   * - S4
     - The balance lifts the west lane band by up to about 0.5 ns, and paths
       from there to later subtrees lose that much setup.
     - Medium
     - The routing stage balances ahead of its repair, and the routed repair
       does not balance again (``sched-5`` lost 0.5 ns there).
     - Setup at the slow corner at sign-off
     - met: setup +0.041 ns at sign-off with one delay buffer on a failing capture (``release-1.2``); the misses of ``sched-8`` came from the north strips (``strip-1``)
   * - S5
     - An SRAM's delay buffers come in whole steps of about 0.12 ns, so a
       count rounded down leaves it up to one step below the floor.
     - Low
     - The count is rounded up, an SRAM more than 0.05 ns below the floor
       is moved, and the sink window leaves 0.05 ns for that tolerance.
     - Clock report, skew over all sinks
     - SRAMs at 2.132 to 2.337 ns, registers up to 2.708 ns, skew over all sinks 0.575 ns (``release-1.2``)
   * - S6
     - Figures disagreed: subtrees "up to 0.4 ns apart" against registers
       from 1.93 to 2.51 ns, and 1,194 against 1,195 ungated tree buffers.
     - Low
     - The plan gives the subtree means and the register range, and says
       which count comes from the power report.
     - Plan text
     - corrected
