.. ============================================================================
.. r07_tile_scan_tree.rst
.. Tile scan chains and clock tree
.. ============================================================================

==========================================
Run 9: Tile Scan Chains and Clock Tree
==========================================

Run 9 took the placed tile of run 3 through ``make cts-tile`` at commit
8342d33: the scan chains were stitched in placement order, the clock tree
was built, and the post-tree script hung the SRAM clock pins, read the SDC
again and repaired timing.

The stitch gave 12 chains of 731 or 732 flops (8,782 scan flops) and no
lockup latch, since every tile flop is on one tree::

    [INFO FLW-0998] Scan stitch: 12 chains of 731 to 732 flops, 0 lockup latches, 24 cells added.

The SRAM clock pins were taken off the tree and hung on branches within
13 ps of the target, 50 ps ahead of the mean register arrival of 401 ps
(design review R7)::

    u_intermediate.u_cell_buffer_0.u_macro   clk   clknet_5_9__leaf_core_clk_regs   351.0   352.5
    u_egress.u_rob_bank0.u_macro             clk   clknet_5_20__leaf_core_clk_regs  351.0   363.9

A first attempt stopped in hold repair after 8,795 buffers, at the default
limit of 20% of the instances (RSZ-0060). The stitched chains made every
scan input a hold endpoint: 7,894 endpoints failed, mostly scan inputs fed
straight from a neighbour on another leaf of the tree. OpenSTA times the
scan input's hold check whatever ``scan_en`` holds, so these paths also
count in functional mode. The limit was raised to 40% and the hold margin
lowered from 15 to 10 ps. The run then gave the figures in the following
table (slow corner, propagated clocks, placement parasitics).

==============================  ================  ================
Figure                          Before repair     After repair
==============================  ================  ================
Setup WNS (ps)                  -159.1            -37.0
Hold WNS (ps)                   -92.1             +8.1
Hold buffers                    --                11,328
==============================  ================  ================

The tile's tree has an insertion delay of 384.1 ps at the slow corner and
262.3 ps at the fast corner, measured at the registers in the tile's views
written after the tree. The top's tree is balanced to the slow figure.

The project's hold-buffer script read the tree's database::

    hold_buffers lbs_tile: 11652 buffers, 858.9 um2 of 7443.3 um2 cell area
    FAIL hold_buffers lbs_tile: 11.54% of cell area (limit 10.0%)

That misses the specification's limit of 10%, before the repair after
global routing adds more. A chain order that follows the tree's leaves,
chosen after the tree is built, would remove most of them; it is not part
of this run.
