.. ============================================================================
.. r03_top_reset_tree.rst
.. Top placement: reset fan-out and merged registers
.. ============================================================================

====================================================
Runs 4 and 5: Top Placement, Reset Tree and Replicas
====================================================

The first placement of the top (run 4) with the tile's placed abstract missed
the period badly. The report gave::

    slow  setup WNS    -462.0  TNS     -57663.0  hold WNS       0.0
    egr_cells_stage_1[3]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)  937.00 1398.99 -461.98 (VIOLATED)

A listing of all 232 endpoints below -50 ps showed that nearly every failing
path started at one register, ``u_clock_reset.link_reset_pipe``, whose
output reset the crossbar stages, the flag broadcast, the credit return, the
lookup pipelines and the counter events along the whole 1,100 um strip in
one cycle. Synthesis had also merged registers that the RTL kept once per
region: the per-tile ``tile_rst`` and ``slot_sync`` stages and the
per-destination select registers of both crossbars, so that one select flop
of crossbar B drove the muxes of crossbar A (-89 ps).

The fix was made in the RTL. A register wrapper, ``lbs_keep_reg``, is kept as
its own module by synthesis (``LBS_HIERARCHY_MODULES``), so its copies are
never merged. The synchronized core reset is distributed through a pipelined
tree to a local register in each tile column and band, and only control bits
of link stages take a reset. Each crossbar destination has its own select
register. Run 5 then gave::

    slow  setup WNS   -171.6  TNS   -19075.5  worst   -171.6    hold WNS      0.0
    Global route overflow: 0 in total

114 of the 121 failing endpoints in run 5 are BIST paths: ``bist_start`` and
``bist_mode`` from the controller in the west region to ``u_tile3`` in one
cycle (-177 ps), and the result registers fed from tiles 2 and 3 (-165 ps).
The other seven are reset-tree stages at -21 ps. Run 6 takes up the BIST
paths.

The global-route congestion of the top (design review R6) is zero in both
bands, the west region and the three channels, with bands of 50.76 um. The
placer's routability mode is off at the top, since it counted the tiles,
where the top has only M7, as 40% overflowed.
