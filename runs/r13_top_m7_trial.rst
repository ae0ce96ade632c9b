.. ============================================================================
.. r13_top_m7_trial.rst
.. Top global route over the tiles, capacity trial
.. ============================================================================

================================================
Run 16: Top Global Route over the Tiles (Trial)
================================================

The trial read the global router's capacity over tile 2 on the placed
database of run 13 (``3_place.odb``), with the platform's router settings
stored in it (layer adjustment 0.25 on M2 to M7, signals on M2 to M7).
Every net but the supplies was removed, and five test nets were added from
a buffer under tile 2 to one over it, 40 to 260 um from its west edge. One
setting was changed per case. Capacity was read from the router's
congestion heat map per layer, which gives each gcell's used or blocked
share of its tracks, in a GUI session on an offscreen display. Each case
took 8 to 17 s and at most 1.9 GB on 2 threads. One earlier session ran the
first pass of the global route, without extra rounds, on every net of the
placed top before the nets were removed. Its figures are not used.

Cause
-----

The global router closes every layer below a macro's obstruction, and it
also closes the top routing layer over a macro whose obstructions reach
the layer just below it. The tile's abstract blocks M1 to M6 and the top
routes up to M7, so M7 over a tile reads full. Neither the top's M7
straps nor the layer adjustments play a part. In the base case the five
test nets crossed the tile on M3 with 199 gcells of overflow each::

    M3             4820391          1080            0.02%             0 /  1 / 995
    comment: capacity:0 usage:1 overflow:1

The cases are compared in the following table. Each cell gives the mean
heat-map reading over tile 2 and the share of its gcells that read full,
and the last columns give the test nets' overflow in gcells and their
layer. The channel beside the tile reads 38% on M6 and 39% on M7 in every
case but the one without adjustments.

===============================================  ==========  ==========  ==========  =========  ========
Case                                             M5          M6          M7          Overflow   Nets on
===============================================  ==========  ==========  ==========  =========  ========
Base, OBS on M1 to M6                            100%, 100%  100%, 100%  100%, 100%  995        M3
M7 straps and their vias over the tiles removed  100%, 100%  100%, 100%  100%, 100%  995        M3
Layer adjustments at 0                           100%, 100%  100%, 100%  100%, 100%  995        M3
Same OBS, from a fresh copy of the LEF           100%, 100%  100%, 100%  100%, 100%  995        M3
No OBS                                           25%, 0%     41%, 2%     40%, 3%     0          M3
OBS on M3 alone (M2 and M3 read full)            25%, 0%     41%, 2%     40%, 3%     0          M5
OBS on M1 to M4                                  68%, 0%     41%, 2%     40%, 3%     0          M5
OBS on M1 to M5                                  100%, 100%  73%, 16%    40%, 3%     0          M7
OBS on M1 to M5, signals on M2 to M6             100%, 100%  100%, 100%  --          995        M3
OBS on M1 to M6, signals to M8, M8 adjusted 1.0  100%, 100%  100%, 100%  71%, 13%    0          M7
OBS on M1 to M5, M6 closed by region over tiles  100%, 100%  100%, 100%  40%, 3%     0          M7
===============================================  ==========  ==========  ==========  =========  ========

The obstructions were changed by swapping the tile instances to a master
read from an edited copy of the abstract. The database keeps the tile
master it was floorplanned with, so an edited LEF file does not reach a
session that reads ``place.odb``. Without obstructions every layer over
the tile read like the channel, which differs from the reading of run 13
with the obstructions removed. How that reading was taken was not
checked.

Fix
---

The global route can take its layer range up to M8 with no capacity on
M8, so that the tile's M6 is no longer the layer below the top one. M7
then reads 71% used over the tile. The full gcells are the columns under
the M7 straps, and the rest read 67%. Because M7 runs north to south, this
opens the crossings between the bands over a tile and nothing along the
tiles. The detailed router still sees the tile's obstructions on M1 to M6
and nothing on M7.

Two hooks do this, ``grt_layers_pre.tcl`` sourced from
``PRE_GLOBAL_ROUTE_TCL`` and ``grt_layers_post.tcl`` as
``POST_GLOBAL_ROUTE_TCL``. The second fails if
any guide lies on M8 and then sets the range back to M7 before the
database is written. With a guide planted on M8 it stopped the session::

    [ERROR FLW-0963] 1 global-route guides on M8, which carries power only (1 nets, first _01262_)

With both hooks, the nets of the placed database that have pins in both
bands within one tile's span (38 nets, clock excluded) were routed alone.
The route before and after is compared in the following table.

=====================================  ===============  ==================
Router range                           Overflow         Top layer per net
=====================================  ===============  ==================
M2 to M7 (current)                     4,975 (25 nets)  M3 36, M4 2
M2 to M8, M8 adjusted by 1.0           0                M7 38
=====================================  ===============  ==================

The same selection on the tree stage would include the four clock branches
that ``flow/cts/top_cts_post.tcl`` leads through the channels. With the
hooks, both that step and the first loop of
``flow/route/band_crossing.tcl`` can be dropped, which saves 53 buffers
and up to about 300 um of wire per crossing.

M7 over the tiles
-----------------

A tile is 299.376 um wide, about 4,680 M7 tracks at 0.064 um. The straps
of 0.544 um at 10.8 um pitch take about 7% of them. The crossings need
about 50 tracks per tile (45 signal nets and four clock branches in
all), so M7 over the tiles can carry both the crossings and a denser
power grid. Run 13 missed the static IR drop at the centre of tile 1,
where the tile's current enters through the M6 to M7 vias. Halving the
strap pitch over the tiles to 5.4 um would double those vias and take
about 14% of the M7 tracks. That grid was not built or analysed here.

An east-west trunk cannot cross a tile on M7, since M7 is vertical, M6
belongs to the tile and M8 carries power only. The clock trunk and the
crossbars therefore stay in the bands whichever way M7 is used.

Channel-facing tile pins
------------------------

The rule of the second loop of ``band_crossing.tcl`` was applied
read-only to a tree-stage database on run 13's placement, which a later
tree run had written over run 13's own. It selects 40 tile pins against
the 33 that run 13 logged, and the difference was not traced. Only four of
them lie on a west edge (``test_mode`` of tiles 1 to 3 and one
``scan_in`` of tile 1). The other 36 lie on the north and south edges
within a few um of a tile corner (``lookup_req_*``, ``lookup_rsp_fanout``,
``xa_out_*``, ``xb_out_data``, ``credit_in``, ``peer_full_in``), and are
caught because their nets reach cells placed in a channel.

The router range does not help ``test_mode``, which runs from tile to
tile along the row. Routed alone it overflows 1,575 gcells with either
range. The architecture gives the tile's north edge to ingress, lookup and
crossbar A and its south edge to crossbar B, egress and credits, and it
gives no side for the tile's clock, reset and test pins. ``test_mode`` can
therefore move to the south edge, which holds 812 pins at a pitch of at
least 0.192 um and has slots left. The net would then run along the south
band with the band inside its box, and needs no channel buffer. The move
changes ``flow/lbs_tile/pins.tcl`` and needs the tile to be implemented
again up to its abstract. The ``scan_in`` pin of tile 1 is driven by a
lockup latch of the top's chains and was not looked at further. The corner
pins above are already on the bands' edges and stay as they are.

Unchecked
---------

- No global route of the whole top and no detailed route was run with
  the hooks. Antenna repair and the incremental routes were not run with
  M8 in the range.
- The clock branches were not routed in the trial, because the tree-stage
  database already holds their channel buffers.
- The capacity rule is taken from the router's behaviour in these cases.
  No global-router documentation is installed beyond the commands' usage
  lines, and the router's source was not read.
- The denser M7 grid over the tiles was not built, and its IR drop was not
  analysed.

Decision
--------

M7 over the tiles goes to the power grid: the grid of run 14 places the
tile grid's own M7 straps at a 2.7 um pitch there, which the IR share
needs (``r12_top_power_grid``), and the crossings stay in the channels as
in run 13, led by ``flow/route/band_crossing.tcl`` and the clock trunk of
``flow/cts/top_cts_pre.tcl``. The router-range hooks were not taken into
the flow, because they were tried only on isolated nets and the channel
leads had already routed clean in run 13. ``test_mode`` stays on the
tile's west edge: moving it to the south edge needs the tile to be
implemented again, which this round did not do.
