.. ============================================================================
.. r08_tile_route.rst
.. Tile routing, GDS and the first whole sign-off run
.. ============================================================================

=======================================================
Run 10: Tile Routing, GDS and First Whole Sign-off Run
=======================================================

Run 10 took the tile of run 9 through ``make final-tile views-tile`` at
commit 8342d33 (global route, detailed route, fill, final report, GDS, and
the routed views), and then through a whole ``signoff run`` of
``signoff/lbs_tile.toml``.

Global routing ended without overflow after its extra rounds. Its repair
met setup (+0.046 ps at placement-free global-route parasitics) and added
125 hold buffers. Detailed routing, on 8 threads, took 52 minutes and ended
clean::

    [INFO DRT-0199]   Number of violations = 24361.   (iteration 0, run 7)
    [INFO DRT-0199]   Number of violations = 18647.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2849.
    [INFO DRT-0199]   Number of violations = 2216.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Its wire length is 542,855 um. A second run of the clock-tree stage gave a
byte-identical database, so the stage repeats at a fixed thread count.

The sign-off run ended ``SIGNOFF FAIL`` with 23 checks passed. Function,
equivalence, RTL match, netlist simulation, placement, grid, routing, LVS,
DRC, crossings, constraints and the SDC checks passed. The misses are
listed in the following table.

===========  ===================================================================
Check        Miss
===========  ===================================================================
slack        Setup -55.7 ps at SS in func and bist (24 endpoints, the input
             ports ``ing_tdata`` to their boundary registers). Hold -24.2 ps
             at FF in func and shift at reorder-buffer inputs (10 endpoints),
             -32.4 ps at FF in capture from ``scan_en`` to scan enables (46
             endpoints), -7.3 ps at FF in bist (3 endpoints)
clocks       Port-register skew 76.5 ps against 50 ps (239 of 1,996 port
             registers)
electrical   Slew 0.337 ns against 0.32 ns on 11 pins
ir           Static drop 0.68% on VDD and 0.88% on VSS against 0.6%, at clock
             buffers between the SRAMs
record       No row in the run records' figure file yet
===========  ===================================================================

The project's own scripts read the routed database as follows::

    PASS utilization lbs_tile: 52.7% (window 49.0% to 55.0%)
    PASS vt_share lbs_tile: SLVT 5.6% of cells (limit 25.0%)
    FAIL hold_buffers lbs_tile: 13.85% of cell area (limit 10.0%)

The scan checks read the routed tile. The shift simulation of the routed
netlist passed, and the chain trace passed every structural item, but the
chain definition file, written at the stitch, names the old cell of two
flops that repair resized::

    tile   PASS (12 chains, 731 to 732 flops, 56 bits each, 788 cycles, 0 mismatches, 17 s)
    FAIL: chain4 element 529 (u_bist.u_ram_engine.code\[1\]$_SDFF_PP0_) differs in cell
    SCAN CHAINS FAIL (1 checks: lbs_tile chain definition)

The hand-off chain file must be written again from the routed database.

The netlist BIST simulation through the TAP, on the routed tile's netlist
within the synthesized top, passed all 81 fault cases and confirmed the four
group-table escapes of the Design Plan::

    bist-netlist: 81 cases, 81 passed, 0 failed

The sign-off figures are: cell area 7,651 um2, power 47.4 mW at the
workload, setup slack -55.7 ps, hold slack -32.4 ps.

Causes and fixes for the next run:

- The hold buffers sit mostly on scan inputs (run 9). Reordering each chain
  by the tree's leaves after the tree, with the chains' flops, ports and
  lockup latches unchanged, took the tree stage from 11.54% to 6.26% in a
  separate run of that stage (5,575 against 11,328 hold buffers, setup
  -15.6 ps against -37.0 ps). The script is ``flow/scan/scan_reorder.tcl``.
- Capture-mode hold on the ``scan_en`` network was never repaired, since
  the flow repairs func and shift only.
- Port-register skew needs the port registers' leaves balanced or their
  clock pins hung on a common branch.
- The slew and the last setup and hold endpoints need a scripted repair on
  the routed database.
- The grid between the SRAMs needs more straps on M5 and M6.
