.. ============================================================================
.. r12_top_power_grid.rst
.. Top power grid against the IR share
.. ============================================================================

=========================================================
Runs 14 and 15: Top Power Grid for the IR Share (Trials)
=========================================================

Sign-off run 13 read a static drop of 5.78% on VDD and 12.91% on VSS at
tile 1, against the top's share of 1.8%::

    Net              : VDD
    Worstcase IR drop: 4.04e-02 V
    Average IR drop  : 6.29e-03 V
    Net              : VSS
    Worstcase IR drop: 9.03e-02 V
    Average IR drop  : 4.57e-02 V

The new grid was tried on the floorplan (run 14) and on the routed database
of run 13 (run 15, drop solves only). The top was not routed in these runs.
The grid went into the top's implementation run at commit bd6e3d8 and
later (run 19).

1. Cause
--------

The vias between the top's M7 straps and the tiles' M6 supply pins were
counted on the floorplan and final databases of run 13, which agree. Every
V6 array holds 28 cuts, and every array lies wholly inside a pin of its own
net. The two rails are served alike, so these vias do not explain the VSS
excess.

The following table gives the V6 arrays over each tile in run 13.

=======  =====  =====
Tile     VDD    VSS
=======  =====  =====
u_tile0    588    588
u_tile1    567    567
u_tile2    567    567
u_tile3    588    567
=======  =====  =====

The drop maps of run 13 point elsewhere. Over the tiles, the drop rises by
about 30 mV on both rails between the band cells and the tile's node. Away
from the tiles, the VSS cells average 32 to 64 mV in each 100 um of the
die, and 38 mV in the west region, where the VDD cells average 2 to 12 mV.
An offset of the whole rail comes from its feed and not from the tiles.

The M8 and M9 pairs started with VSS at a 25 um pitch, with the VSS straps
centred at 6.08 + 25k um and VDD at 8.08 + 25k um. The bump rows lie at
y = 33.405 + 50k, so every VDD feed point fell on a VDD M8 strap (centre
33.08) and over a V8 array, and every VSS feed point fell 2.3 um from the
nearest VSS M8 strap, on M9 alone. Moving only the VSS feed points 2.325 um
south onto their M8 straps brought the VSS drop of the solve in section 3
from 81.6 to 38.1 mV, level with VDD (37.4 mV). The project's own
``ir_drop.tcl`` takes each bump as a 16 um pad, which reaches the VSS M8
straps, so it read the two rails alike (top 22.42 mV on VDD, 24.38 mV on
VSS).

The remaining drop at the tiles comes from the load model. The solver draws
a tile's current (46.8 mW) at the middle of each of its 21 supply pins, so
the whole tile hangs on the one or two M7 straps nearest its centre line,
between M8 straps 25 um apart.

2. Fix
------

The grid in ``flow/lbs_top/pdn.tcl`` changes as follows:

- The M8 and M9 pairs move to a 5 um pitch, which divides the bump pitch,
  with offsets of 6.325 and 5.444 um. Each pair stands astride a bump row or
  column, so a bump of either rail lands 1.0 um from a crossing of its own
  M8 and M9 straps.
- The tile grid places its own M7 straps (0.544 um wide) at a 2.7 um pitch
  over each tile, where M7 carries no signals, and connects them to M6 and
  M8. The band and channel M7 straps stay at 10.8 um.
- The cut pitches stay at 0.078 um for V6 and 0.114 um for V8.

The M9 straps are the top's supply pins, so the feed points move.
``signoff/lbs_top_power.toml`` must be written again by ``make
bump-sources`` from the new floorplan. The file that the trial wrote puts
the first VDD point at (38.524, 33.405) and the first VSS point at
(36.524, 83.405).

3. Trial
--------

The floorplan stage of the top ran in a separate work folder with the new
``pdn.tcl``, from the synthesized netlist and instance file of run 13. The
following table gives the via counts per rail before and after.

============================  =============  ===============
Count (each rail)             Run 13         Trial
============================  =============  ===============
V6 arrays over each tile      567 to 588     2,310 VDD, 2,331 VSS
V6 cuts over each tile        15,876 to      64,680 VDD,
                              16,464         64,848 VSS
V7 arrays, whole top          1,062          12,837
V8 arrays, whole top          459            10,668
M8 straps                     9              42
M9 straps (supply pins)       51             254
============================  =============  ===============

All V6 arrays in the trial lie inside a tile pin of their own net. The
narrowest gap between M7 straps of the two rails is 0.096 um, at the tile
edges as elsewhere.

The drop was solved with ``analyze_power_grid`` on the routed database of
run 13, once with its own grid and once for each candidate with the grid
ripped up and built again by ``pdngen``. Every solve had the same loads:
46.8 mW on each tile, 2.5 mW on each group-table SRAM and 62.1 mW spread
over the top's cells by area, 254 mW in all against 249 mW in the sign-off
run. Sheet and cut resistances came from the platform's extraction figures
(M8 and M9 as in ``flow/signoff/ir_drop.tcl``). Each feed point was a
1.6 um square on M9, at the points that ``flow/scripts/bump_sources.tcl``
wrote for that grid.

The following table gives the worst drop of each solve.

=============================================  ===========  ===========
Grid and feed points                           VDD          VSS
=============================================  ===========  ===========
Run 13, run 13 feed points                     37.4 mV      81.6 mV
Run 13, VSS points moved onto VSS M8           not solved   38.1 mV
M8/M9 at 12.5 um, tile M7 at 2.7 um            23.2 mV      not solved
M8/M9 at 6.25 um, tile M7 at 2.7 um            14.5 mV      not solved
New grid (M8/M9 at 5 um, tile M7 at 2.7 um)    12.4 mV      11.4 mV
=============================================  ===========  ===========

The share is 1.8% of 0.70 V, 12.6 mV, and the new grid reads 1.77% on VDD
and 1.63% on VSS::

    Net              : VDD
    Worstcase IR drop: 1.24e-02 V
    Percentage drop  : 1.77 %
    Net              : VSS
    Worstcase IR drop: 1.14e-02 V
    Percentage drop  : 1.63 %

The worst point is still the centre of a tile (tile 2 on both rails), and
the worst top cell is in the west region (10.9 mV on VDD, 10.5 mV on VSS).
The run-13 grid solved at 5.35% and 11.66%, against 5.78% and 12.91% in
sign-off, so this trial reads about 8% low on the old grid. The run-13 grid
ripped up and built again from the committed ``pdn.tcl`` read the same
37.4 mV on VDD, so the rebuild alone changes nothing.

4. Not checked
--------------

- The sign-off IR check was not run. It uses the cell powers of the
  activity run and its own sheet resistances, which for M8 and M9 are
  13 to 19% above the figures used here. With 0.2 mV of margin on VDD,
  its drop can come out over 12.6 mV.
- DRC was not run on the new grid. M8 and M9 straps of 1.6 um at 0.4 um
  spacing break the technology LEF's wide-metal spacing (1.0 um for widths
  over 1.0 um), as the grid of run 13 did and passed the deck.
- Placement, routing and timing with the denser M7 over the tiles and the
  new V7 arrays on the band straps were not tried.
- The tile's grid was not changed.

5. Tile grid proposal
---------------------

The tile reads 0.70% on VDD and 0.88% on VSS against its 0.6%. The worst
VSS point is ``clkbuf_4_0_0_core_clk_regs`` at (57.67, 70.74), in the
19.4 um channel between cell-buffer SRAMs 0 and 1 and 2 um east of SRAM 0.
The worst VDD point is at (143.21, 56.43), 1.6 um east of SRAM 2. The
tile's M5 straps (0.12 um at a 5.4 um pitch) that lie nearest these row
ends stand over the SRAM's edge or its halo, and the next pair is 3 to 4 um
away along the 0.018 um M1 and M2 rails. Whether the straps over the edge
reach the rails was not checked.

The proposal is an M5 pitch of 2.7 um in ``flow/lbs_tile/pdn.tcl``, with
width, spacing and offset unchanged. The present straps then stay, one pair
is added between every two, and every row end lies within 1.35 um of a
pair. M5 use by the grid rises from 4.4% to 8.9% of the layer. The M6
straps and the tile's pins stay as they are, so the top is not affected.
Neither the drop nor the routing of this change was tried.

The tile was not implemented again in this round, so the proposal stands
open with the tile's IR entry in ``signoff/pending``.
