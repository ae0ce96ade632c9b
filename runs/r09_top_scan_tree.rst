.. ============================================================================
.. r09_top_scan_tree.rst
.. Top scan chains, clock tree and global route
.. ============================================================================

=================================================
Run 11: Top Scan Chains, Clock Tree and Routing
=================================================

Run 11 took the top through placement, scan, the clock tree and routing at
commits 54608fc to 9a777e5, against the tile's views written after its
tree (run 9). Placement used the negative ideal latency at the tile pins
that stands for their planned lead. Its repair first stopped after 10,394
hold buffers (RSZ-0060): the lead is one latency for both corners while the
tile's insertion delay is 384 ps at SS and 262 ps at FF, so the fast
corner's hold at the tile boundary was off by about 120 ps. Placement
repair now fixes setup only, and hold waits for the tree.

The stitch gave 48 chains of 878 or 879 flops (7,025 top scan flops, 0.11%
spread) with 49 lockup latches::

    [INFO FLW-0998] Scan stitch: 48 chains of 878 to 879 flops, 49 lockup latches, 49 cells added.

The first tree put the tiles on a macro tree that clocked them 500 to 700 ps
after the top's registers, and the ``lite_clk`` registers got no tree at
all, because the tree builder skips a net that drives a buffer and the port
buffer of ``lite_clk_out`` sat on the clock mux output (CTS-0105). The
post-tree script now builds a buffer chain from the clock port to each tile
pin and delays the rest of the tree to match, and takes the port buffer off
the mux net while the tree is built::

    [INFO FLW-0954] Registers 909.5 ps, latest block pin 742.5 ps, tree delayed 217.1 ps
    [INFO FLW-0957] lite_clk registers 268.9 ps after core_clk, was 377.2
    [INFO FLW-0958] Scan-mode lite_clk lead 496.4 ps, 27 delay buffers, now 3.9 ps

The tile pins arrive within 23 ps of their target of 758 ps. The divider
could not be hung early enough within 150 um, so the ``lite_clk``
registers stay 269 ps after the ``core_clk`` registers in the functional
modes; a chain of its own, as for the tiles, is the next step. In a session
with both corners loaded, the divided and forwarded clocks mixed the
corners' latencies, and repair filled the ``lite_clk`` paths with 7,000
buffers they did not need (-2 ns of setup against the committed SDC in a
clean session). The flow now leaves ``lite_clk`` paths out of its repair,
and sign-off times them one corner at a time. After repair the tree stage
gave -11 ps of hold at the tile pins. Its setup figure, -4,197 ps on
``trst_n``, comes from the scan mode's input delay on the resets, which the
flow's stacked SDC carries into the functional mode; a clean session with
the committed SDC shows that path met.

Global routing with 30 rounds left one scan net with 199 gcells of
overflow, from the south band to the north band across tile 1 (GRT-0116).
With 10 rounds 25 such nets remained. Repair after global routing took over
a minute per 1,000 nets in ``repair_design`` and was stopped. The top's
global route now goes on with the overflow (``-allow_congestion``), skips
its repair, and leaves the net to the detailed router.

A later run of the global route at commit 2de3eb0 first led 37 band-crossing
nets through the channels with a buffer each (``flow/route/band_crossing.tcl``)::

    [INFO FLW-0965] 37 band-crossing nets led through the channels
    Total         20523432       4099839           19.98%             1 /  1 / 404

The two nets left with overflow are clock nets of the top's tree
(``clknet_5_20_0_core_clk_regs`` and ``clknet_5_21_0_core_clk_regs``, 199
gcells each), whose leaves the tree builder had spread over both bands
above a tile. The run then stopped after antenna repair, at the parasitic
estimate (EST-0005), with no guides written, so the top was not detailed
routed in this pass. The tree needs building with obstructions respected
(``-obstruction_aware``) or with its leaves kept within one band, before the
top is routed again.
