Global route overflow beside bank 2
===================================

Trials ``overflow-1`` to ``overflow-5`` take release 1.4's databases and
repeat the routing stage's first global route, or placement, the tree stage
and that global route, at 4 threads, with a scratch copy of the routing
stage's script up to global routing. Placement and the tree stage at 4
threads gave DEFs identical to ``release-1.4``'s, and the first global route
its 176 tracks of overflow on 152 edges, so the figures of the release stand
as the baseline. No trial was routed in detail or signed off.

Where the overflow lies
-----------------------

By layer, the 176 tracks are 144 on Metal2, 15 on Metal3, 17 on Metal4 and
none on Metal5. ``scripts/congestion_map.py`` on the trial's congestion report
puts 136 of them on vertical edges of the 82 um strip between bank 2's east
end (x = 3104.27 um) and the core's east edge, from y = 1310 to 1432 um,
beside bank 2's low SRAM and at the strip's south end. The strip has 12 to 17
tracks an edge, 12 where a Metal4 strap runs. On its 109 overfull edges the
nets ask 1,851 tracks against 1,708. The other 40 tracks are single spots at
the west ends of the sandwiches and in the east channel. The congestion
report that the routing stage leaves in its folder is that of the global
route after its repair (134 tracks), not of the first one.

Cause
-----

The output sequencer's FIFO 1 fills the place that a sixth bank would take
below column 2 and spills into bank 2's sandwich channel and the strip beside
it: 4,226 of its registers lie below the bank and about 465 above its lower
edge. FIFO cells are 37% of the cell area in that sandwich channel and 81% in
the strip, against 0 to 9% in the other sandwich channels. The SRAMs block
Metal1 to Metal4 and Metal5 runs east-west only, so every net between the two
parts of the FIFO passes through the strip. Of the demand on the overfull
edges, the FIFO read multiplexer takes 54%, the clock gate enables (one net to
five or six gate copies over about 1,400 um) 18%, FIFO entry outputs 14%,
clock nets 6%, FIFO entry data 4%, the ``scan_en`` tree 3% and tie nets 1%.

Trials
------

==============================================  =====================  =========================  =====================  =========================
Trial                                           Overflow, first route  Setup / hold, first route  Overflow after repair  Setup / hold after repair
==============================================  =====================  =========================  =====================  =========================
``release-1.4`` (placement seed 1)              176                    -0.272 / +0.002            134                    -0.056 / +0.081
``overflow-1``: east strip closed to cells      116                    -0.249 / -0.001            108                    -0.026 / +0.084
``overflow-2``: east and west strips closed     236                    -0.661 / -0.027            213                    -0.215 / +0.080
``overflow-3``: 35% partial blockage on bank 2  559                    -2.042 / -0.267            not run                not run
``overflow-4``: placement seed 2                303                    -0.237 / -0.043            not run                not run
``overflow-5``: seed 2, east strip closed       725                    -0.301 / -0.040            not run                not run
==============================================  =====================  =========================  =====================  =========================

Setup and hold in ns, at global route, on the routing stage's constraints.
Closing the east strip cleared it on seed 1, but the overflow moved to the
same strip west of column 0 (65 tracks), and after the subtree balance setup
read -0.465 ns against -0.331 ns and the latest register 2.802 ns against
2.717 ns. With seed 2, where FIFO 0 spills instead, the same change raised
the overflow from 303 to 725 tracks, since every net of the spilled FIFO then
leaves by bank 2's west end. The partial blockage emptied bank 2's channel
and broke its read paths. No change was kept: closing strips moves the
overflow rather than removing its cause. Keeping the FIFO cells out of bank
2's channel and strip, with a placement region for the FIFOs or one for bank
2's own logic, is the fix that follows from the cause, and is not tried.

Release 1.5's spare groups took the first global route to 127 tracks on the
same placement seed (``spare-4``, ``release-1.5``); where those lie was not
mapped.
