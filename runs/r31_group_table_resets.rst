.. ============================================================================
.. r31_group_table_resets.rst
.. Group-table write across both resets, hold cells counted
.. ============================================================================

========================================================================
Runs 45 and 46: Group-Table Write Across Both Resets, Hold Cells Counted
========================================================================

1. The group-table copies left different
----------------------------------------

A ``GROUP`` write updates the two copies of the group table in separate
cycles, each when its own lookups leave a gap. The core side runs on for a
few cycles after ``core_rst_n`` falls (synchronizer, two plain flops, the
west-region stages). A write that started after the pin fell could write
copy 1 at once, with copy 0 serving a lookup, and ``rst_west`` then cleared
the owed copy 0. The AXI4-Lite side keeps its request through a core reset,
so after a core reset alone the write is done again and answered. With
``lite_rst_n`` asserted too, the AXI4-Lite side clears the request on the
first ``lite_clk`` edge after ``lite_clk`` restarts, before ``rst_west`` is
released, so the write was never done again. Copy 0, which reads return,
kept the old entry, and tiles 2 and 3 delivered by the new one.

The new bench cases (``test_group_resets``, run by ``+test=resets`` ahead
of its own cases, and alone as ``+test=group_resets``) keep both copies busy
with lookups from all four ports, take a ``GROUP`` write, and assert the
resets 0 to 7 ``core_clk`` cycles after the later of its AW and W
handshakes, in every fall and release order that the minimum lengths
allow: both together, ``lite_rst_n`` 1 to 10 cycles after or before
``core_rst_n``, and ``lite_rst_n`` released during the core reset. Each case
then reads the entry and checks the channel mask of every copy from every
ingress against it. On the former RTL the first case fails::

    BENCH FAIL cycle 726: GROUP[241] = 59ad7a55 over 1fefe1b7, write taken 2
    cycles before both resets, core released after 18 cycles, lite 21 cycles
    later, lookup train off the lite_clk edges: GROUP[241] reads bitmap e1b7,
    but a cell of ingress 2 left egress 3 with channel mask 7, not e

The mend keeps the owed copy's bit of ``access_need`` through the reset
while the lookups run, and lets the owed write reach its macro in the
reset's first cycles (``lbs_group_table.v``). The bit is kept as ``need &
lookup_now``, which equals ``need & ~access_now`` and clears from an unknown
state at power-up, since the lookups stop one cycle into the reset. The
lookup path and its latency are unchanged.

===========================================  ==============  ==============
Check on the RTL                             Former RTL      Mended RTL
===========================================  ==============  ==============
``+test=resets``, seeds 1 and 2              FAIL            PASS
All 12 bench runs (``tests/run_bench.sh``)   --              PASS, 26.3 s
Coverage, top (lines, branches)              --              100%, 100%
Mutants, top (sign-off's bars)               --              PASS
Four-state reset, top RTL and synthesis      --              PASS
===========================================  ==============  ==============

The mutant check drew one mutant in ``lbs_group_table.v`` (line 207), and
the bench caught it. Three mutants elsewhere survive within the check's
bars: ``u_clock_reset.link_rst_north[2]`` stuck at 0 as the condition of
the first ingress-count stage (``lbs_top.v``), ``u_bist_ctrl.u_start_sync``
stage 0 inverted (``lbs_sync.v``), and one constant bit of the table
engine's reset branch (``lbs_march_engine.v``). They have no test yet.

2. Hold cells counted by every name
-----------------------------------

``flow/signoff/hold_buffers.tcl`` counted only the ``hold<N>`` buffers of
``repair_timing -hold``. The per-mode hold repair adds a delay cell
(``hold_delay<N>``) at every endpoint that ``repair_timing`` leaves below
zero, and the top's repair adds delay cells ahead of asynchronous pins for
removal (``lbs_eco_removal_delay<N>``). The check now counts all three
kinds and reports each. ``tests/hold_buffers/run.sh`` (a CI step) builds
small databases of known hold area. The former check passed databases with
10% in either delay-cell kind; the new one fails each kind at 10%.

3. Runs 45 and 46: both levels built again
------------------------------------------

The machine's build folder was empty, so ``make`` built both levels again
at the pinned thread counts, the tile (run 45) from unchanged RTL and
scripts and the top (run 46) from the mended RTL. The tile repeated run
12: detailed-route violations 16,751, 2,326, 1,504, 3 and 0, and
7,124.9 um2 of cell area (run 12: 7,125). Its views were written again.

The top's stages read as follows, against run 19 where that run recorded
the figure. The new RTL changes a few cells ahead of the group-table
macros, and placement and routing then differ throughout.

======================================  ====================  ====================
Figure                                  Run 19                Run 46
======================================  ====================  ====================
Tree: hold buffers                      1,801                 1,814
Global route: overflow, usage           0, 19.91%             0, 19.91%
Detailed route, violations by           28,213, 6,891,        26,259, 6,706,
iteration                               6,130, 687, 59, ...,  5,827, 505, 43, 3,
                                        0 after nine          3, 0 after eight
Detailed route time, peak memory        59 min, 31.2 GB       66 min, 30.0 GB
Repair, balance session end, func SS    --                    -203.8 ps
Repair, hold session end, every mode    +20.0 ps (run 24)     +20.0 ps
FF
Repair, route session end, func SS      -94.9 ps (run 25)     -216.4 ps
(estimate), slew pins                                         1,112
======================================  ====================  ====================

The hold session first stopped in ``repair_timing -hold`` (RSZ-3009, "no
loads specified") on the net of ``hold41985``, a hold buffer of the route
stage whose only load is the dont_touch lockup latch ``scan_lockup_23_0``
(-128.3 ps at FF). The repair now frees the lockup latches for its hold
repair (``eco_repair_hold`` in ``flow/eco/top_eco.tcl``), and the stage was
started again from its balance session.

The route session changed 5,263 of 59,344 signal nets, and the route of
every net again (``LBS_HELD_ALL=1``, 8 threads) followed: 29,388, 7,223,
6,150, 564, 98, 7, 5, 1, 1 and 0 violations. The stage's report on its own
extraction, against run 41's on the same report:

======================================  ==============  ==============
Figure (SS)                             Run 41          Run 46
======================================  ==============  ==============
Setup, func and bist                    -192.5 ps       -182.5 ps
Setup, shift and capture                --              -150.2 ps
Hold                                    +5.5 ps         +9.6 ps
Pins over the slew limit                706             634
======================================  ==============  ==============

The final stage wrote the GDS and SPEF. These figures are the stage's
own, not the sign-off's.

4. Hold cells
-------------

The corrected check on the rebuilt databases:

================================  =============  ================  ================
Database                          ``hold<N>``    ``hold_delay``,   Share of cell
                                                 removal cells     area
================================  =============  ================  ================
Tile, run 45 (final)              7,190          0, 0              7.49%
Top, run 46 after routing         14,538         0, 0              19.30%
Top, run 46 (final)               14,984         0, 0              18.87%
================================  =============  ================  ================

Run 41's 18.68% counted ``hold<N>`` alone; its database is no longer
built, so its corrected figure was not measured.

5. Not run in this round
------------------------

The top's views, the sign-off command and the project's other own checks
were not run on run 46 in this round, and the tile's sign-off was not run
again on run 45. They ran in the next round, on the same databases (runs
47 to 49, ``runs/r32_rebuilt_signoff.rst``), which also reads the three
surviving mutants of section 1.
