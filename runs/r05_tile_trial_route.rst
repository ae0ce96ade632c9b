.. ============================================================================
.. r05_tile_trial_route.rst
.. Trial clock tree and routing of the tile
.. ============================================================================

==================================================
Run 7: Trial Clock Tree and Routing of the Tile
==================================================

This run took the placed tile of run 3 through ORFS's clock tree, global
route and detailed route stages, outside the make flow, to learn what the
later stages need. It used ``SKIP_CTS_REPAIR_TIMING = 1`` and a post-tree
hook that sets ``::clock_tree_built``, reads the tile's SDC again, estimates
clock wires on M5 and then repairs timing, as the sign-off notes advise, with
a hold margin of 15 ps and 6 threads.

A first attempt without the SDC read after the tree stopped in hold repair::

    [INFO RSZ-0032] Inserted 8747 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its worst hold endpoint was ``ing_tdata_q[121]/SI`` at -444 ps: the input
budget still counted from an ideal clock, so the tree's insertion delay
appeared as hold on every input register. With the SDC read again, the
budgets count from the mean clock arrival and the run gave the following
figures.

==============================  ==========================
Step                            Result
==============================  ==========================
After the tree, before repair   setup -58.1 ps, hold -80.9 ps
After repair                    setup -58.8 ps, hold +4.4 ps, 607 hold buffers
Global route                    0 overflow, 25.8% of tracks used
After global-route repair       core_clk slack -13.0 ps, 961 more hold buffers
Detailed route, iteration 1     24,192 violations
Detailed route, iteration 2     17,131 violations at 40%
==============================  ==========================

The detailed route was stopped in its second iteration after 20 minutes,
because its violations fell slowly and the machine was needed for other runs.
It is not a result. The area of the 1,568 hold buffers was not measured; the
hold-buffer limit of 10% must be checked on the final layout (design review
R7). The macro clock pins were not planned early
in this run.

Not done: scan stitching, the committed flow stages for the tree and
routing, antenna repair, GDS, extraction and sign-off.
