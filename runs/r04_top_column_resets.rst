.. ============================================================================
.. r04_top_column_resets.rst
.. Top placement with per-column reset trees
.. ============================================================================

==============================================
Run 6: Top Placement with Per-Column Resets
==============================================

Run 6 placed the top at commit 2e438da, in a build folder of its own with a
copy of the tile's views. Each tile column now has its own tree of kept
registers for the core reset, ``tile_rst`` and ``slot_sync``, the middle and
the two bands. Valids, flags, credits, lookup pipelines and counter pulses
take the reset of their own region, and data bits take none. Each
crossbar destination has its own select chain, held in four copies that each
drive a quarter of the link word. Counter pulses take three stages to the
west region, and BIST results two. The report gave::

    slow  setup WNS    -71.1  TNS    -5119.8  worst    -71.1    hold WNS      0.0
    fast  setup WNS      0.0  TNS        0.0  worst    157.7    hold WNS      0.0

The before-and-after figures are listed in the following table.

====================  ===========  ===========
Figure                Run 5        Run 6
====================  ===========  ===========
Slow setup WNS (ps)   -171.6       -71.1
Slow setup TNS (ps)   -19,076      -5,120
Placed cells          35,537       36,112
Placed area (um2)     5,166        5,265
====================  ===========  ===========

The remaining paths start in the BIST controller. ``bist_start`` and
``bist_mode`` reach ``u_tile3`` in one cycle over about 940 um (-71 ps), and
the TAP reset synchronizer's output reaches the result registers, which the
placer puts beside tile 3 (-48 ps, 112 endpoints). The crossbar hops keep at
least +208 ps. The global route of this run showed 199 tracks of overflow on
one ``scan_en`` buffer net crossing tile 1 on M7, which is open.

The tile abstract shows its outputs about 740 ps earlier than its own
timing table, so paths from tile outputs read too good here; the abstract
must be checked before the top's timing is trusted. Runs 5 and 6 used tile
abstracts written at different times.
