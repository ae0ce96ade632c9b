.. ============================================================================
.. r24_tile_grid_capture.rst
.. Tile grid, capture-mode hold and slew margin; leaf balancing tried
.. ============================================================================

====================================================================
Runs 27 and 28: Tile Grid, Capture-Mode Hold and Slew Margin
====================================================================

The tile's sign-off of run 12 left four open classes (``signoff/pending``):
static drop 0.70% on VDD and 0.88% on VSS against its 0.6% share, hold
-41.5 ps at FF in the capture mode on 67 scan enables, 22 pins at 0.350 ns
against the 0.32 ns slew limit, and port-register skew of 85.4 ps against
50 ps. Run 27 tried the grid on run 12's routed tile; run 28 built the tile
again from synthesis with three changes and tried a fourth at the tree.

1. Run 27: M5 strap pitch on the routed tile
---------------------------------------------

``runs/r24_tile_grid_trial.tcl`` read run 12's routed tile with its SPEF,
ripped up its grid and built it again from ``flow/lbs_tile/pdn.tcl`` with
the M5 strap pitch given, and solved both rails with OpenROAD's solver, every
M6 strap a source and the timer's default activity at TT (2 threads, ORFS
``run`` target of the tile). Only the pitch differs between the two rebuilt
grids:

===============================  ===============  ===============
Grid                             VDD              VSS
===============================  ===============  ===============
M5 at 5.4 um, built again        1.67% (11.7 mV)  1.51% (10.6 mV)
M5 at 2.7 um                     0.70% (4.9 mV)   0.68% (4.7 mV)
===============================  ===============  ===============

The worst point moved from the row ends east of SRAM 2 (143.0, 58.1) to
(73.8, 54.3) on VDD and (73.7, 63.2) on VSS. At 5.4 um, the grid as read
from the database (no grid definition in the session) solved at 3.46% and
3.16%, although its 72,285 power shapes equal those of the grid built again
shape for shape; the cause of that difference was not found, and only the
two rebuilt grids are compared. These solver figures read about twice the
sign-off's on run 12 (0.70% and 0.88%), so only their ratio, 0.42 on VDD
and 0.45 on VSS, is carried over: on run 12's sign-off that would be about
0.29% and 0.40%. Run 28 took the 2.7 um pitch.

2. Run 28: the tile built again
-------------------------------

Run 28 ran ``make`` for the tile from synthesis, in a checkout of its own
with its own build folder, at the pinned 8 threads, with three changes:

- ``flow/lbs_tile/pdn.tcl``: M5 straps at 2.7 um (run 27).
- ``flow/cts/cts_post.tcl``: after the shift mode, the capture mode gets a
  hold repair of its own (``lbs_read_mode`` from
  ``flow/common/mode_repair.tcl``, so that shift's case analysis on
  ``scan_en`` is undone before capture is read). Only the capture
  constraints time ``scan_en`` into the scan enables.
- ``flow/lbs_tile/config.mk``: ``SLEW_MARGIN = 20`` for design repair.

Synthesis gave the same netlist as run 12. The tree stage read:

=====================================  ==============  ==============
Figure (tree stage, placement RC)      Run 12          Run 28
=====================================  ==============  ==============
Setup after repair                     -15.56 ps       -11.31 ps
Hold after repair                      --              +8.27 ps
Hold buffers, functional repair        5,575           4,889
Capture hold before its repair         --              -35.80 ps,
                                                       97 endpoints
Hold buffers, capture repair           --              3
Port-register skew, own measure        +50.7 ps, 22    +112.7 ps, 216
(``runs/r24_port_skew.tcl``, SS)       over 50 ps      over 50 ps
=====================================  ==============  ==============

Design repair with the margin found 12 slew violations after placement
(18 buffers) and 69 after the global route (102 buffers in 64 nets).

3. Leaf balancing, tried at the tree and dropped
------------------------------------------------

The tree of run 28 put the leaves east of the SRAM row at the end of long
wires from their branch: ``clknet_leaf_170_core_clk_regs`` at (292.4, 75.3)
hangs on ``clknet_5_28__leaf_core_clk_regs``, whose driver stands at
(224.3, 30.5), and its registers, port registers of the egress among them,
arrived 536 ps against a register mean of 405 ps. A step in
``cts_post.tcl`` (``runs/r24_tile_late_leaves.patch``) tried each leaf that
arrives more than 30 ps after the mean on the two nearest other branches
within 60 um and on a new BUFx24 halfway to each of its three nearest
ancestors, each option timed on placement parasitics, and kept the best.

=====================================  ==========  ==========  ==========
Tree stage                             No step     One pass    Latest first,
                                                               two passes
=====================================  ==========  ==========  ==========
Leaves moved / fed by a new buffer     --          5 / 28      2+0 /
                                                               31+11
Setup after repair                     -11.31 ps   -3.11 ps    -45.27 ps
Hold buffers (functional repair)       4,889       4,974       7,603
Port-register skew, own measure        +112.7 ps   +90.9 ps    +96.5 ps
Port registers over 50 ps              216         101         259
Step's run time                        --          about 35    about 45
                                                   min         min
=====================================  ==========  ==========  ==========

Each leaf came to within about 20 ps of the mean when moved, but every
new buffer loads the ancestor that drives it, so the leaves moved later
lost part of the gain, and the group of seven leaves on
``net10325`` (a wire repeater at (244.6, 57.8)) stayed 50 to 65 ps late.
Balancing the leaves also took away skew that the placement had used:
with two passes, setup fell to -45.27 ps and hold repair needed 2,700
more buffers. The step was dropped before routing and the tile was
routed without it. Port-register skew needs a tree built with the port
registers in mind, not a repair after it.

4. Routed result
----------------

The tile's global route with its repairs took 49 minutes (run 12: 19), with no
overflow. Its
setup repair ended at -21.4 ps (run 12: -7.8 ps) and its hold repair at
-14.8 ps on ``egr_tdata[169]`` from ``egr_tready`` (run 12: met), after
1,627 hold endpoints, most of them data inputs of ``u_egress.u_rob_bank1``
at up to -70.7 ps. The detailed route ended clean after five iterations
(20,557, 3,496, 2,942, 106, 0; run 12: 16,751, 2,326, 1,504, 3, 0) in 80
minutes, beside the top's sign-off run and project checks of run 29 and a
CI run. The own measure of port-register skew read +102.4 ps on the routed
tile (304 registers over 50 ps). ``make final-tile`` followed (the flow's own solver: 0.90% on VDD
and 0.92% on VSS, where it read 3.46% and 3.17% on run 12).

The sign-off command then ran the four open classes alone on the routed
tile (``signoff run signoff/lbs_tile.toml --only ir,slack,clocks,electrical
-j 8``, its own output folder; no sign-off):

=====================================  ============================  ============================
Item                                   Run 12                        Run 28
=====================================  ============================  ============================
Setup, func and bist, SS               -15.3 ps, 36 endpoints        -20.2 ps, 29 endpoints
                                                                     (``u_rob_bank0.code_q`` into
                                                                     ``bist_fail``)
Hold, capture, FF                      -41.5 ps, 67 scan enables     -25.6 ps, 20 scan enables
Hold, func, shift and bist, FF         -0.6 ps, 1 endpoint           -6.8 ps, 8 endpoints
                                                                     (``egr_tready`` into
                                                                     ``egr_tdata``)
Slew over 0.32 ns                      22 pins at FF, 0.350 ns       7 pins, 0.351 ns at FF, on
                                                                     the inputs of the east clock
                                                                     leaves (``clkbuf_leaf_171``)
Static drop                            0.70% VDD, 0.88% VSS          0.55% VDD, 0.57% VSS: met
Port-register skew                     85.4 ps                       114.1 ps, 311 of 1,997 over
=====================================  ============================  ============================

The IR check passed on both rails (its only failure was the pending row
left with no miss under it), and slew and capture-mode hold improved; setup
and the functional hold on the ``egr_tready`` paths came out worse, and so
did port-register skew, whose worst registers are the egress entries on the
east leaves (section 3); clock-pin slew passed. The
three changes are kept as ``runs/r24_tile_run28.patch``
(against commit 680a335), and the leaf step as
``runs/r24_tile_late_leaves.patch`` (against the first patch applied).

5. Not checked
--------------

- Only four of the sign-off command's checks ran on run 28's tile; its
  DRC, LVS, equivalence and the rest did not, and no figure was recorded.
  Why its boundary paths and router iterations came out worse than run
  12's was not read; the denser M5 grid is one candidate.
- The leaf step was judged at the tree stage only, on placement parasitics.
- The solver figures of run 27 were not compared with the sign-off's on a
  grid of 2.7 um.
