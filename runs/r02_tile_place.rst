.. ============================================================================
.. r02_tile_place.rst
.. Tile placement at 1.0 GHz
.. ============================================================================

================================
Run 3: Tile Placement at 1.0 GHz
================================

``make place-tile`` placed the tile at depth 16 with scan flops swapped in,
22 clock gates, 5% OCV and the 30 ps setup uncertainty, at corners slow and
fast. The report (``build/lbs_tile/reports/place.txt``) gave the following
lines::

    slow  setup WNS      0.0  TNS        0.0  worst      5.8    hold WNS      0.0
    fast  setup WNS      0.0  TNS        0.0  worst    147.7    hold WNS     -0.0
    placed          38826     6183.3 um2  (no taps, no macros)
    slvt_share        7.4 %
    Utilization 48.2 % of 32982 um2 core (cells, taps, macros)
    Global route overflow: 0 in total

The worst path is a registered tile output against its 600 ps outside
budget. The core of 297.2 x 111.0 um was sized for 52% after the clock tree
and hold repair, so placement lands below it at 48.2%. The keep-out channels
between the mirrored macro pairs hold 11 to 18% of their area in cells,
against a limit of 50%. The picture is ``runs/pictures/lbs_tile_place.png``.

Not checked in this run: propagated clocks, hold after the tree, routing and
IR drop.
