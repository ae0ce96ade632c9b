.. ============================================================================
.. r23_rebuild.rst
.. Both levels built again from an empty build folder on a new machine
.. ============================================================================

==========================================================
Run 26: Both Levels Built Again from an Empty Build Folder
==========================================================

The machine that held run 25 was replaced during that run's sign-off, and
its build folder went with it. Run 26 built both levels again with
``make`` from an empty build folder, at commit 694634d, which pins the
thread count of every stage in the Makefile: the tile at 8, the top at 6 up
to its tree and 12 for routing, the top's repair on the routed database at
8, the counts of runs 12, 19 and 25. The targets ran in steps, the tile and
the top side by side where the two detailed routes did not meet:
``synth-top`` and ``abstract-tile``; then ``route-tile``, ``final-tile``,
``views-tile``, the tile's chain file and ``make signoff-tile`` beside
``cts-top``; then ``route-top``, and after it ``eco-top``. A clean-clone CI
run of 694634d ran beside the first half hour.

1. The rebuild repeats the recorded runs
----------------------------------------

Each figure below was read from the stage logs of run 26 and compared with
the record of the run that made the database before:

========================================  ======================  ======================
Figure                                    Recorded                Run 26
========================================  ======================  ======================
Tile chain reorder (FLW-0977)             leaf changes 4,976 to   the same
                                          1,056, scan wire 14,485
                                          to 29,123 um (run 12)
Tile tree: hold buffers, setup after      5,575, -15.56 ps        the same
                                          (run 12)
Tile detailed route, violations per       16,751, 2,326, 1,504,   16,751, 2,326, 1,504,
iteration                                 0 (run 12, as listed)   3, 0
Tile sign-off figures (setup, hold,       run 12, in              all within the record
area, wire, power, IR, skew, slew)        ``runs/signoff.csv``    check's 2%; setup
                                                                  -15.303 ps, hold
                                                                  -41.519 ps, IR 0.700%
                                                                  and 0.883%
Top channel leads before placement        74 tile pins, 9 nets    the same
repair (FLW-0968, FLW-0965)               (run 19)
Top tree: setup, hold buffers             -658 ps, 1,801 (run 19) -658.10 ps, 1,801
Top repair ahead of the global route,     -436.8 ps and +67.6 ps  the same
func at SS (setup, hold)                  (run 19)
Top global route                          no overflow, 19.91%     the same
                                          (run 19)
Top detailed route, violations per       28,213, 6,891, 6,130,   28,213, 6,891, 6,130,
iteration                                 687, 59, ..., 0 after   687, 59, 12, 11, 11,
                                          nine (run 19, as        0 after nine
                                          listed)
Top repair, balance session at SS:        -64.6 ps, -79.4 ps; 4   the same
func setup and hold after it; input       (run 24)
ports buffered again
Top repair, hold session at FF: hold in   +20.0 ps, +69.1 ps      the same
every mode, func setup after it           (runs 22 and 24)
Top repair, route session before its      -94.9, -47.7, -23.0 ps; the same
global route: setup func, bist, scan      +11.4 ps; 11 added, 119
modes; hold; cells added, resized         (run 25)
Top repair, incremental global route:     5,804 of 59,274; none;  the same
changed nets; changed nets beyond one     52 (run 25)
gcell of their guides; slew pins on its
estimate
========================================  ======================  ======================

So, at the pinned thread counts, ``make`` on the committed files gives the
tile of run 12, the routed top of run 19 and the repair of runs 24 and 25
as far as it was followed.

2. The tile's sign-off
----------------------

``make signoff-tile`` (4 jobs) ended SIGNOFF FAIL: every open item of run
12 as before (slack, clocks, electrical and IR, each on its pending row)
and the record check, on which three figures had no recorded value, the
bench figures of the run ``bist_early_start`` added since run 23. They were
recorded with ``signoff run signoff/lbs_tile.toml --only bench --record``
(commit 84e4ff1), and a following run of the bench and record checks
alone passed both. The top's three were recorded the same way (commit
837dc71). The whole tile run was not repeated after that, so its
verdict with the record filled in (SIGNOFF OPEN, by the items above) is
inferred, not seen.

3. Stage times on this machine
------------------------------

Elapsed times from the stage logs (ORFS's ``Elapsed time`` lines):

===================================  =============  =============
Stage                                Tile           Top
===================================  =============  =============
Synthesis                            1.7 min        1.2 min
Floorplan (four steps)               1.2 min        1.3 min
Global placement                     6.4 min        22.0 min
Placement repair and detail          1.9 min        12.3 min
Tree                                 3.0 min        13.8 min
Global route with its repairs        18.9 min       31.2 min
Detailed route                       66.0 min       89.9 min
Finishing and reports                5.3 min        --
Repair: balance and hold sessions    --             8 and 7 min
Repair: route session up to the      --             10 min
detailed route
===================================  =============  =============

The tile's detailed route shared the machine with the top's placement and
tree and with the CI run (run 12: 52 minutes alone). The top's detailed
route on 12 threads took 89.9 minutes against 59 in run 19 (27.8 for its
first iteration, part of which shared the machine with the tile's
sign-off, and 40.1 for its second).

4. Not reached
--------------

The route session's detailed route (8 threads) ended its first two
iterations with 30,412 and 7,155 violations, as in run 25, after 39 and 52
minutes (run 25: the whole route in 82.7 minutes on the former machine),
and was stopped in its third iteration at the end of the working session. So no new routed top,
no top sign-off and no own check came out of run 26, and the figures of
run 22 (sign-off) and run 25 (the repair stage's extraction) stand. From
the stage times above, a build of both levels from an empty folder with
sign-off takes more than one working session on this machine (about 4 hours
to the routed top, then about 2 hours for the repair and, at run 23's 76
minutes on the former machine, over an hour for the top's sign-off). The
stages are stamped by content, so a kept build folder resumes at the repair
stage, whose inputs are in place.
