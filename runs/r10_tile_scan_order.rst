.. ============================================================================
.. r10_tile_scan_order.rst
.. Tile with chains ordered by clock leaf, routed and signed off
.. ============================================================================

=====================================================
Run 12: Tile with Chains Ordered by Clock Leaf
=====================================================

Run 12 took the tile from its clock tree to GDS and hand-off views at
commit 7d71a37, with the chain order by clock leaf of
``flow/scan/scan_reorder.tcl`` in the tree stage, and then through a whole
``signoff run`` of ``signoff/lbs_tile.toml``. Synthesis, floorplan,
placement and the stitch were those of run 9.

The reorder cut the clock-leaf changes along the chains from 4,976 to 1,056
and doubled the scan wire, so far fewer scan inputs need hold delay::

    [INFO FLW-0977] Scan reorder: 12 chains of 8782 elements, leaf changes 4976 to 1056, scan wire 14485 to 29123 um
    [INFO RSZ-0032] Inserted 5575 hold buffers.
    worst slack max -15.56

Global routing ended without overflow. Detailed routing took 52 minutes on
8 threads (23.9 GB) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 16751.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2326.
    [INFO DRT-0199]   Number of violations = 1504.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run ended ``SIGNOFF FAIL`` with 23 checks passed. The failure
is the record check, whose figures had moved from run 10; the figures were
then recorded with ``--only size,placement,slack,routing --record``. The
open checks are listed in the following table against run 10.

===========  =============================  =============================
Check        Run 10                         Run 12
===========  =============================  =============================
setup        -55.7 ps, 24 endpoints         -15.3 ps, 36 endpoints
hold, func   -24.2 ps, 10 endpoints         -0.6 ps, 1 endpoint
hold, capt.  -32.4 ps, 46 endpoints         -41.5 ps, 67 endpoints
port skew    76.5 ps, 239 registers         85.4 ps, 519 of 1,999
slew         0.337 ns, 11 pins              0.350 ns, 22 pins at FF
static IR    0.68% VDD, 0.88% VSS           0.70% VDD, 0.88% VSS
cell area    7,651 um2                      7,125 um2
hold bufs    13.85% of cell area            7.49% of cell area
===========  =============================  =============================

The capture-mode hold misses are all from ``scan_en`` to scan enables: the
tester's ``scan_en`` arrives at the flops before the clock does, because
the tree delays the clock by about 260 ps at FF. The slew misses are
mostly loads of one 57-load net driven by a BUFx10 (``net8782``). The
project's own scripts on the routed tile::

    PASS utilization lbs_tile: 51.1% (window 49.0% to 55.0%)
    PASS vt_share lbs_tile: SLVT 6.4% of cells (limit 25.0%)
    PASS hold_buffers lbs_tile: 7.49% of cell area (limit 10.0%)

Repair on the routed database
-----------------------------

``flow/eco/eco.tcl`` (``make eco-tile``) extracts the routed tile, repairs
slew, setup in the functional mode and hold in the functional, capture and
shift modes, and routes the touched nets again. On this run's routed tile
its timer read the same misses as sign-off and repaired them with 18 cells
and 79 touched nets::

    ECO before   func     setup    -14.8 ps  hold     -0.7 ps
    ECO before   capture  setup   3315.8 ps  hold    -41.7 ps
    [INFO FLW-0980] 18 cells added, 79 nets to route again

The repair tables ended at +7.7 ps of setup and -0.7 ps of hold, before
routing again. The first detailed route of the touched nets read every
net's guides from the database and routed the whole tile again (1.3
million violations at 70% of its first pass, 25.8 GB); it was stopped. The
script now clears the guides of every net that keeps its wires. Its second
try read 2,540 guides, but was stopped in its first pass to keep memory for
the top's detailed route. A third try, alone on 10 threads, read the same
2,540 guides, counted the untouched nets' wires as violations and stopped::

    Completing 100% with 2101099 violations.
    Error: checkConnectivity break, net xb_in_data[117]
    make: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The repair is therefore not in the flow, and the misses above stand. The
next try is to keep every net's guides and destroy every wire, so that the
router routes the whole tile again from the global route.
