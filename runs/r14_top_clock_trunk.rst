.. ============================================================================
.. r14_top_clock_trunk.rst
.. Top clock trunk and H-tree, scan-port gates, tree-stage trials
.. ============================================================================

=====================================================
Runs 17 and 19: Top Clock Trunk and H-tree
=====================================================

Run 13 balanced the top's tree with both corners loaded. At SS alone its
registers arrived 1,250 to 1,690 ps after the port and the tile pins 847 to
1,156 ps, and that spread made most of the top's setup and hold misses and
its port-register skew of 252 ps. ``flow/scripts/clock_arrivals.tcl``
(one corner a session) read run 13's routed database as follows::

    Mean of group means 1206.4 ps, largest offset 500.3 ps     (slow)
    Mean of group means 853.2 ps, largest offset 442.3 ps      (fast)

Run 17 tried a planned distribution on the placement of the present flow
in a scratch folder, from the tree stage to the global route. Run 19 is
the top's implementation with it (commits bd6e3d8 to 526d23c), whose
placement came out the same as run 17's at the same thread count.

1. Structure
------------

``flow/cts/top_cts_pre.tcl`` builds the distribution before the tree
builder runs:

- A trunk of BUFx16f buffers every 100 um leads ``core_clk`` from its west
  pin across the west region, along the south band and up the centre
  channel to the centre point between tiles 1 and 2.
- From a root buffer there, arms of equal length reach the middle of each
  band, and each band is halved three times, which gives eight leaves a
  band, 154 um apart (16 leaves, 14 with registers).
- Every register clock pin moves to the leaf of its band half and eighth.
  The tree builder then builds only below the leaves
  (``clock_tree_synthesis -clk_nets``), with the ``lite_clk`` tree and
  ``tck``. It skips a listed net that a buffer drives (CTS-0105), so each
  leaf is driven by an AND2 gate with both inputs on its branch.
- Each tile branch leaves the trunk or the south arm at the latest point
  from which the wire along the south band and up the channel still reaches
  the tile pin by the registers' estimated arrival less the tile's
  insertion delay.
- The clock mux's scan-mode input hangs four buffers ahead of a leaf gate,
  so that the post-tree step only adds delay to it.

``flow/cts/top_cts_post.tcl`` then balances at the slow corner: each leaf
is padded after its gate to the latest leaf (or the latest tile branch
plus the tile's insertion delay), each tile branch to the registers' mean
less the insertion delay (384.1 ps, the tile's view after its tree), and
each group-table SRAM, which now has a buffer of its own, to 50 ps ahead of
the registers. Hung on a leaf branch as in run 13, the SRAMs' clock load
had made the 1,049 registers of that leaf 170 ps late. Last, the buffer of
``lite_clk_out`` moves to the branch of the ``lite_clk`` tree that brings
the port to the ``lite_clk`` registers' arrival::

    [INFO FLW-0993] leaves round 1: 41 pad buffers
    [INFO FLW-0993] tiles round 1: 13 pad buffers
    [INFO FLW-0993] srams round 1: 2 pad buffers
    [INFO FLW-0957] lite_clk registers 9.3 ps after core_clk, was 362.4
    [INFO FLW-0958] Scan-mode lite_clk lead -1.9 ps, 0 delay buffers, now -1.9 ps
    [INFO FLW-0998] lite_clk_out 1124.3 ps, lite_clk registers 1127.4 ps

The picture ``runs/pictures/lbs_top_clock_tree.png`` shows the trunk, tile
branches and H-tree (green) and the trees below the leaves (yellow) as
connections on the tree-stage database of run 19, drawn by
``flow/scripts/clock_picture.tcl``.

2. Balance
----------

After the tree stage of run 19, with placement parasitics, the leaves and
the tile pins plus their insertion lie within the following offsets of
their mean. The figures come from ``clock_arrivals.tcl`` on
``build/lbs_top/cts.odb``, one corner a session; the lines are in
``runs/r14_arrivals_cts.txt``.

=============  ==========  ======================  ======================
Corner         Mean        Leaves                  Tile pins + insertion
=============  ==========  ======================  ======================
SS             1,192.5 ps  -14.1 to +9.0 ps        -10.1 to +12.8 ps
FF             819.3 ps    -9.6 to +20.8 ps        -16.6 to +17.3 ps
=============  ==========  ======================  ======================

The aim of about 25 ps holds at both corners at the tree stage. The leaf of
the west region reads +20.8 ps at FF, because its tree is the largest
(1,049 registers). The SRAMs stand 67 ps ahead at SS, 17 ps more than
planned, and the ``lite_clk`` registers and the divider count from their
own generated clock and are listed apart. The insertion from the port grew
to about 1,190 ps at SS, since the registers at the ends of the strip see
the 850 um trunk and the 620 um of H-tree beyond the centre.

3. Scan ports
-------------

The scan flops' SI inputs are timed whatever ``scan_en`` holds, so the
functional and BIST modes timed every chain's first and last cells against
the scan ports' 400 ps budgets: run 17's tree stage read -533 ps from
``scan_in[45]`` to a crossbar stage and -801 ps to ``scan_out[47]``. Each
``scan_out`` is now gated by ``test_mode`` at the tree stage and each
``scan_in`` before the global route (``flow/scan/scan_gates.tcl``), so in
those modes ``scan_out`` holds 0, as the RTL ties it, and no path starts at
``scan_in``. The chain check and the hand-off file pass through the gates.
The inputs are gated after the tree, because the chain reorder reads the
arrival of the data at each chain's first flop, which the gate makes
constant (a Tcl domain error in the first attempt).

4. Repair after global route
----------------------------

Run 17's design repair on global-route parasitics went through 14,000 of
45,066 nets in 12 minutes, evenly and not on a few long nets, so run 19's
design repair reads placement parasitics at that stage
(``flow/route/top_global_route.tcl``) and timing repair keeps the global
route's: setup and hold in the functional mode, then hold in each mode at
FF with a 20 ps setup margin. Global routing in run 17 ended without
overflow after nine extra rounds in 398 s.

5. Not checked
--------------

- Run 17 was stopped in its design repair and not routed.
- The balance above is at the tree stage; the routed figures of run 19 are
  in its sign-off record.
