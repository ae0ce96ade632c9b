.. ============================================================================
.. power.rst
.. Power grid, loads and static IR drop
.. ============================================================================

=================================
Barranca-LBS Power and IR Drop
=================================

1 Design
========

Barranca-LBS has one supply domain with the nets ``VDD`` and ``VSS`` at a
nominal 0.70 V. The supply enters the top level (``lbs_top``) from a bump
array above the die and reaches each hardened tile (``lbs_tile``) through
the tile's M6 supply pins. The grid of each level is built by its
``pdn.tcl`` in ``flow/lbs_tile`` and ``flow/lbs_top``, and its straps are
listed in the following table as the scripts stand.

=====  ==========  ================================  ================================
Layer  Direction   Tile                              Top
=====  ==========  ================================  ================================
M1     vertical    Rails at 0.54 um pitch            Rails at 0.54 um pitch
M2     horizontal  Rails at 0.54 um pitch            Rails at 0.54 um pitch
M5     vertical    0.12 um straps at 5.4 um pitch    0.12 um straps at 5.4 um pitch
M6     horizontal  0.288 um straps at 5.4 um pitch,  0.288 um straps at 5.4 um pitch
                   the supply pins
M7     vertical    None                              0.544 um straps, 2.7 um pitch
                                                     over the tiles and 10.8 um
                                                     elsewhere
M8     horizontal  None                              1.6 um straps at 5 um pitch
M9     vertical    None                              1.6 um straps at 5 um pitch,
                                                     the supply pins
=====  ==========  ================================  ================================

The M5 and M6 straps of the top serve the bands, the channels and the west
region and stop at the tiles. Every SRAM takes its supply on M4 rails under
the M5 straps.

1.1 Bump array
--------------

``VDD`` and ``VSS`` bumps alternate in both directions at 50 um pitch, in
25 columns by 4 rows centred on the die, so each rail has 50 bumps and its
nearest bumps are 70.7 um apart. The M8 and M9 straps of each pair stand
astride a bump row or column, and every bump lands 1.0 um from a crossing
of its own M8 and M9 straps. The feed points are written to
``signoff/lbs_top_power.toml`` from the top's floorplan by ``make
bump-sources`` (``flow/scripts/bump_sources.tcl``), and must be written
again whenever the M8 or M9 straps move. The chip's bump array must match
them.

2 Limits
========

The Barranca-LBS Requirements (section 5, and exit criterion 4) limit the
static IR drop to 3% per rail at 1.25 times the higher of two loads, the
full-rate all-broadcast traffic and the all-macro BIST run. The drops of
the tile and the top add, so the limit is shared out between the levels at
the workload's power. Because 3% at 1.25 times the load is 2.4% at the load,
the shares are set as given in the following table.

=====================================  ===========  ============
Limit                                  Share        At 0.70 V
=====================================  ===========  ============
Tile, at the workload's power          0.6%         4.2 mV
Top, at the workload's power           1.8%         12.6 mV
Tile and top added, 1.25 times a load  3.0%         21.0 mV
=====================================  ===========  ============

The shares are the ``ir_drop_pct`` limits of ``signoff/lbs_tile.limits.toml``
and ``signoff/lbs_top.limits.toml``, and ``signoff run`` judges each level
against its share. The requirement itself is judged by the project's check
in section 3.2.

3 Analysis
==========

Every drop in this document is a static solve of the placed and routed
database by the OpenROAD power-grid analyser (``analyze_power_grid``) at the
typical corner, TT, 0.70 V and 25 C. Each rail is solved on its own with
ideal supplies at its feed points.

3.1 Sign-off check
------------------

The ``ir`` check of ``signoff run`` solves each level at the power of the
bench's workload run (``+test=workload``, functional mode). The tile is
fed at its 21 M6 pin shapes of each net. The top is fed at the 50 points of
each net in ``signoff/lbs_top_power.toml`` and counts each tile with the
power of the tile's own run, which the analyser draws at the middle of each
of the tile's supply pins. The SRAMs are counted with the power of their
Liberty views.

3.2 Project check at 1.25 times each load
-----------------------------------------

``make own-ir`` runs ``flow/signoff/ir_drop.tcl`` on each level under each
load, the tile first. The activity of each load comes from a simulation of
the routed netlists in Verilator (``make activity``, ``tests/activity``),
which runs the bench's ``broadcast`` and ``bist`` tests and dumps the cell
pins of the top and of ``u_tile0`` over a steady-state window. The windows
are listed in the following table.

=============  ==============================================  ======  ========================================
Load           Window opens                                    Cycles  Held during the window
=============  ==============================================  ======  ========================================
All-broadcast  After 32 cycles in which every egress port      256     Every egress port moves a beat in at
               moved a beat                                            least 95% of the cycles
All-BIST       256 cycles after the ingress ports drop         512     Every one of the 30 macros is accessed
               ``tready`` for the run                                  in at least 95% of the cycles
=============  ==============================================  ======  ========================================

The check reads the dump, stops if less than 95% of the pins are annotated,
and scales every instance's power by 1.25. Every macro is counted as active
in both loads, at the figure of the Requirements given in the following
table before the scaling.

========================  ========  ========  ==========  ========
Macro                     Power     Per tile  In the top  Block
========================  ========  ========  ==========  ========
``fakeram7_64x256``       6 mW      6         None        24
``fakeregfile_128x64``    3 mW      1         None        4
``fakeram7_256x32``       2 mW      None      2           2
Macro power, unscaled               39 mW     4 mW        160 mW
========================  ========  ========  ==========  ========

The top draws each tile's power, taken from the tile's result under the
same load, through small loads spread along the tile's M6 supply pins at
the 5.4 um pitch of its M5 straps. The top's bumps are placed from the die
outline in the same checkerboard as section 1.1, and each is moved to the
nearest top strap of its net and taken as a 16 um square pad. The worst
drop of the top anywhere is added to the worst drop inside the tile, which
errs high. The sum is judged against 3% for each rail under both loads,
so the higher load is covered whichever it is.

4 Results
=========

All IR results are collected in the following table. Each row names the
run that produced it, whose record is in ``runs/``. The sign-off rows are judged against the level's
share and the added rows against 3% (section 2). The powers and drops of
the project's check include the factor of 1.25, and a top power includes
the four tiles. A percentage is of 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 8 10

   * - Figure
     - VDD
     - VSS
     - Verdict
     - Run
   * - Top grid, pitch of each rail's straps on M8 and M9, and on M7
       over the tiles
     - 25 um, 10.8 um
     - 25 um, 10.8 um
     -
     - 13
   * - Top grid, pitch of each rail's straps on M8 and M9, and on M7
       over the tiles
     - 5 um, 2.7 um
     - 5 um, 2.7 um
     -
     - 19
   * - Tile at the workload, 46.84 mW (sign-off)
     - 4.90 mV, 0.70%, at ``wire10363`` (143.32, 56.43)
     - 6.18 mV, 0.88%, at ``clkbuf_5_2__f_core_clk_regs`` (57.67, 70.74)
     - missed
     - 12
   * - Top at the workload, 249.4 mW (sign-off)
     - 40.4 mV, 5.78%, at ``u_tile1`` (502.20, 107.82)
     - 90.3 mV, 12.91%, at ``u_tile1`` (502.20, 107.43)
     - missed
     - 13
   * - Top at the workload (sign-off)
     - 13.6 mV, 1.94%, at ``u_tile2`` (813.24, 107.82)
     - 12.6 mV, 1.80%, at ``u_tile2`` (813.24, 107.43)
     - missed
     - 19
   * - Top at the workload (sign-off), run 46's database
     - 13.6 mV, 1.94%, at ``u_tile2`` (813.24, 107.82)
     - 12.6 mV, 1.81%, at ``u_tile2`` (813.24, 107.43)
     - missed
     - 49
   * - Tile, all-broadcast, 78.89 mW
     - 5.89 mV at ``clkbuf_5_0__f_core_clk_regs`` (57.67, 52.11)
     - 7.82 mV at ``clkbuf_5_2__f_core_clk_regs`` (57.67, 70.74)
     -
     - 12
   * - Tile, all-BIST, 79.19 mW
     - 10.76 mV at ``place7144`` (142.99, 58.05)
     - 9.82 mV at ``place7150`` (142.99, 58.32)
     -
     - 12
   * - Top, all-broadcast, 398.43 mW
     - 22.42 mV at (777.28, 48.87), south band below ``u_tile2``
     - 24.38 mV at (732.48, 47.52), south band below ``u_tile2``
     -
     - 13
   * - Top, all-BIST, 349.13 mW
     - 20.66 mV at (1269.97, 97.02), east edge of ``u_tile3``
     - 19.10 mV at (1269.97, 118.23), east edge of ``u_tile3``
     -
     - 13
   * - Top, all-broadcast (project's check)
     - 10.78 mV at (777.22, 48.33), south band below ``u_tile2``
     - 10.73 mV at (733.05, 44.82), south band below ``u_tile2``
     -
     - 19
   * - Top, all-BIST (project's check)
     - 9.12 mV at (26.78, 164.43), west region
     - 7.83 mV at (26.49, 124.74), west region
     -
     - 19
   * - Tile and top added, all-broadcast
     - 28.31 mV, 4.04%
     - 32.19 mV, 4.60%
     - missed
     - 12, 13
   * - Tile and top added, all-broadcast
     - 16.67 mV, 2.38%
     - 18.54 mV, 2.65%
     - met
     - 12, 19
   * - Tile and top added, all-BIST
     - 19.88 mV, 2.84%
     - 17.66 mV, 2.52%
     - met
     - 12, 19
   * - Tile and top added, all-broadcast, run 46's database
     - 16.23 mV, 2.32%
     - 17.79 mV, 2.54%
     - met
     - 45, 46
   * - Tile and top added, all-BIST, run 46's database
     - 19.86 mV, 2.84%
     - 18.33 mV, 2.62%
     - met
     - 45, 46
   * - Tile and top added, all-BIST
     - 31.42 mV, 4.49%
     - 28.92 mV, 4.13%
     - missed
     - 12, 13

The repairs on the routed top of runs 21 and 22 left the grid as it was.
On run 21's database the project's check read 2.45% on VDD and 2.64% on VSS
for the all-broadcast load and 2.84% and 2.53% for the all-BIST load, tile
and top added, and the sign-off command 1.94% and 1.80% at the workload, as
for run 19. On run 22's it read 2.45% and 2.58% (all-broadcast) and 2.84%
and 2.53% (all-BIST), and the sign-off command 1.95% and 1.81%.
The top rebuilt on the mended group table (run 46, same grid) read 2.32%
and 2.54% (all-broadcast) and 2.84% and 2.62% (all-BIST) in the project's
check, and 1.94% and 1.81% in the sign-off command at 251.4 mW (run 49).

Locations are in um in the level's own coordinates. The sign-off check
draws each tile's current at the middle of the tile's pins, so a tile's
centre can carry the top's worst drop there. The project's check spreads
that current along the pins.

5 Drop maps
===========

The drop of each rail in the last sign-off run of each level is drawn as a
map in the pictures listed in the following table. They are written by
``make ir-maps`` with ``flow/scripts/ir_map.py`` from the voltage files of
that run (``build/signoff/<level>/ir/<net>.voltage.csv``): the tile's
from run 12 (run 48 drew the same maps) and the top's from run 49. The voltage files
of the project's check are not drawn.

=================================  =====  =====  ======================
Picture in ``runs/pictures/``      Level  Rail   Width
=================================  =====  =====  ======================
``ir_lbs_tile_VDD.png``            Tile   VDD    600 pixels
``ir_lbs_tile_VSS.png``            Tile   VSS    600 pixels
``ir_lbs_top_VDD.png``             Top    VDD    800 pixels
``ir_lbs_top_VSS.png``             Top    VSS    800 pixels
=================================  =====  =====  ======================

A pixel shows the worst drop of the cell supply pins inside it, with north
up. The colour runs from dark blue at the map's lowest drop through cyan,
green and yellow to red at its highest, and the bar under the map shows the
same scale from left to right. The scale differs from map to map, so its
end values in mV are written to a text file of the same name beside each
picture (``ir_lbs_top_VDD.txt``), with the worst pin and the pixel size. A
black cross on white marks the worst pin. Grey pixels have no supply pin
within 1.5 um. The SRAMs of a tile and the tiles of the top are grey for
this reason, except for the single point at which the voltage file places
each macro's pin.

6 Not analysed
==============

The following items were not analysed, and none of them is covered by the
figures above:

- Dynamic drop. Only static solves were run, with the average power of a
  window, so the drop at clock edges and at the start of a BIST run is
  unknown.
- Electromigration. The analyser prints the largest current in the grid,
  but no current was checked against a current-density limit.
- The package and the bumps. Every feed point is an ideal source at
  0.70 V or 0 V.
- Other corners and temperatures. Power and drop are taken at TT only.
- Glitch power. The activity comes from zero-delay simulation.
- The activity of ``u_tile1`` to ``u_tile3``. Only ``u_tile0`` is dumped,
  and every tile is given its power.
- The supply network inside the SRAMs. Each macro draws its current at its
  pins.
- The tile inside the top. The tile is solved with ideal supplies at its
  pins, and the drops of the two levels are added rather than solved
  together.
