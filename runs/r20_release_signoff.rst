.. ============================================================================
.. r20_release_signoff.rst
.. make signoff of the release commit, end to end
.. ============================================================================

=================================================
Run 23: ``make signoff`` of Release 1.0
=================================================

Run 23 ran ``make signoff`` once, end to end, on commit 076cb52, with the
sign-off command's eight jobs (``SIGNOFF_JOBS`` 8, the default). The
checkout was the project's working checkout with no change and no untracked
file (``git status --ignored`` listed only the ``build`` link and Python
caches), on the build folder
of runs 12 (tile) and 22 (top). The target checked every stage's stamp
against the content of its inputs and built none again, so the sign-off
command and the project's own checks ran on the routed databases of runs
12 and 22. It started at 10:30 and ended at 13:09 (2 hours 40 minutes; a
detailed route of run 24 shared the machine from 12:05). The target ended
with status 2, as it does while any part fails.

``make views`` and ``make integration`` ran on the same checkout right
after the top's sign-off: the views were up to date and not written again,
and the integration trial ran in full.

This run makes commit 076cb52 the release commit of release 1.0 (README,
section Release 1.0). The first cut, b63a21e, had no ``make signoff`` run
at its own commit, and its flow (that of run 19) is not the one in the
main flow today.

1. Sign-off command
-------------------

==========  =============  ========================================  ================================================
Level       Result         Passed                                    Open
==========  =============  ========================================  ================================================
lbs_tile    SIGNOFF OPEN   25 checks                                 ir, slack, clocks, electrical
lbs_top     SIGNOFF OPEN   25 checks                                 ir, slack, clocks, electrical, levels
==========  =============  ========================================  ================================================

Both levels passed their routing, DRC (the top on 564 drawn windows of
2,816, 4,555 s into the run), LVS, equivalence, RTL match, netlist
simulation, crossings, constraints, grid, power and goals checks. Every
open item is a row of ``signoff/pending`` and every figure equals the one
of the recorded sign-off at e987ec6:

- Tile: setup -15.3 ps, hold -41.5 ps in capture, port-register skew
  85.4 ps, slew 0.350 ns on 22 pins, static drop 0.70% and 0.88%.
- Top: setup -198.3 ps at SS (149 of 17,347 endpoints), -53.2 ps at TT;
  hold -23.3 ps at SS and -31.2 ps at FF; in the scan modes setup
  -104.2 ps and hold -10.7 ps at SS; slew over 0.32 ns on 1,320 pins at SS
  (284 at TT, 216 at FF), 29.7 fF on ``hold51538``; clock slew 98.9 ps on
  one pin at TT; static drop 1.95% on VDD and 1.81% on VSS; the tile's
  run OPEN under levels.

2. Project checks
-----------------

Every own check ran. The figures equal those of run 22 (``runs/r19_top_eco_estimates.rst``,
section 5).

=================================  ==============================================================  ========
Check                              Result                                                          Verdict
=================================  ==============================================================  ========
Four-state reset simulation        tile and top, RTL and netlist                                   pass
Scan chains                        tile 12 chains of 731 to 732 flops; top 48 of 878 to 879        pass
                                   (0.11%), 49 lockup latches at most 3.0 um from their flops;
                                   hand-off files written and matched
Scan shift simulation              tile 9,456 and top 89,760 compares, no mismatch                 pass
BIST netlist simulation            81 cases, faulty memories included                              pass
Activity of the IR loads           all-broadcast and all-BIST runs                                 pass
Tile utilization                   51.1% (window 49% to 55%)                                       pass
SLVT share                         tile 6.4%, top 9.2% (at most 25%)                               pass
Hold buffers                       tile 7.49%; top 18.72% (under 10%)                              top missed
IR at 1.25 times the higher load   all-broadcast 2.45% VDD, 2.58% VSS; all-BIST 2.84% VDD,         pass
                                   2.53% VSS, top and tile added (at most 3%)
Flat timing, SS                    setup -198.3 ps in func and bist, -104.2 ps in shift and        missed
                                   capture; hold -17.0 ps (func, capture, bist), -10.7 ps (shift)
Flat timing, FF                    setup met in every mode; hold -49.5 ps (func, capture, bist),   missed
                                   -38.3 ps (shift)
=================================  ==============================================================  ========

3. Views and integration trial
------------------------------

The integration trial passed 6 of its 8 parts, as on the views of run 22
before: the pin comparison of both levels, its two failure cases, the GDS
outlines and the netlist BIST through the TAP (81 cases) passed. Timing
through the Liberty views failed at both corners, setup -5.9 ps and hold
+117.6 ps at SS, setup +192.3 ps and hold +41.0 ps at FF, with 204 ports
that have no arc (the ``lite_clk`` domain and the scan ports).

4. Not shown
------------

The run rebuilt no stage, so it shows that the routed databases match the
committed files by content, not that a build from an empty build folder
gives the same databases. The last such builds were the runs that made
them (runs 12, 19 and 22). Run 22's repair ran at 12 threads, and ``make``
runs it at ``NUM_CORES`` (8 by default), so a new build would route the top
again at another thread count and differ in detail.
