.. ============================================================================
.. r17_top_run19.rst
.. Top implementation with the trunk, gates, repair and new grid
.. ============================================================================

==============================================================
Run 19: Top with Clock Trunk, Scan Gates and the New Grid
==============================================================

Run 19 took the top from synthesis (unchanged since run 11) through a new
floorplan, placement, stitch, tree, routing and GDS at commits bd6e3d8 to
e3e4dd6, against the views of the tile of run 12 written after its tree,
and then through sign-off with the routed tile's views. It used 6 threads up
to the tree and 12 for routing.

1. Floorplan and placement
--------------------------

The floorplan carries the grid of ``r12_top_power_grid`` (M8 and M9 pairs at
5 um astride the bump rows and columns, M7 over the tiles at 2.7 um), and
``signoff/lbs_top_power.toml`` was written again from it. The channel leads
now come before placement's design repair, which sizes and repeats them::

    [INFO FLW-0968] 74 tile pins on channels led to a band
    [INFO FLW-0965] 9 band-crossing nets led through the channels

The placement came out the same as run 17's at the same thread count.

2. Tree
-------

The trunk, H-tree and balance are described in ``r14_top_clock_trunk``.
The tree stage gated the 48 ``scan_out`` ports by ``test_mode`` and ended
with setup at -658 ps, mostly from the ungated ``scan_in`` ports, and hold
at +10.0 ps after 1,801 hold buffers. A first attempt stopped in the chain
reorder, because a gated ``scan_in`` makes the data arrival at a chain's
first flop undefined; the inputs are now gated before the global route.

3. Repair and global route
--------------------------

Three arrangements of the repair around the global route were tried in
this run, each stopped or failed:

=============================================  ==========================================
Arrangement                                    Outcome
=============================================  ==========================================
Design repair on global-route parasitics        about a minute per 1,000 nets over all
(run 17)                                        45,066 nets, stopped after 14,000
Design repair on placement parasitics after     signal 11 in grt::GlobalRouter::addDirtyNet
the route                                       during the incremental placement
Design repair before the route, timing repair   setup repair 12 minutes to -273 ps (288
after it on global-route parasitics             endpoints); hold repair about 30 iterations
                                                a minute against 1,476 endpoints, stopped
=============================================  ==========================================

The first repair after the route also showed the tiles' scan inputs timed
in the functional mode (-473 ps at ``u_tile1/scan_in[11]``), since the
tiles' timing views time them in every mode; those 48 pins are now gated by
``test_mode`` too. The run then repaired design, setup and hold in every
mode on placement parasitics in the global-route hook, ahead of the route,
with a 40 ps hold margin. The flow's view after that repair::

    MODES hold repair  func     slow  setup   -436.8 ps  hold     67.6 ps
    MODES hold repair  func     fast  setup   -121.9 ps  hold     40.0 ps

Setup repair on placement parasitics gave up at -412.9 ps on the
``lite_clk`` divider's reset input (section 6). The global route ended
without overflow after extra rounds in 470 s, at 19.91% of the resources,
and antenna repair found nothing.

4. Detailed route and finishing
-------------------------------

The detailed route on 12 threads ended clean after nine iterations in 59
minutes (31.2 GB), slower than run 13's four::

    [INFO DRT-0199]   Number of violations = 28213.
    [INFO DRT-0199]   Number of violations = 6891.
    [INFO DRT-0199]   Number of violations = 6130.
    [INFO DRT-0199]   Number of violations = 687.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 0.      (ninth iteration)

Most violations of the first iterations were M2 end-of-line keep-outs. The
final stage wrote the GDS and the SPEF without a fault
(``runs/pictures/lbs_top_route.png``).

The chain reorder's output, ``cts_chains.json``, had been overwritten by an
interrupted rerun of the tree stage, which copies the stitch's order before
it starts. The file was restored by putting its elements in the order that
the routed database traces (``scan_handoff.json``); every one of the 7,025
flops and 49 lockup latches was found. A clean build writes it in the tree
stage.

5. Clock balance after routing
------------------------------

With extracted parasitics the leaves and the tile pins with their insertion
spread from -64.9 to +74.1 ps around their mean of 1,262.6 ps at SS, and
from -58.9 to +58.5 ps at FF (``runs/r17_arrivals_final.txt``), against 14
and 21 ps at the tree stage. The north band's middle leaves come out latest:
the routed wires of the H-tree's arms do not follow the M5 estimate that the
balance used. Balancing again on the routed database was not done.

6. Sign-off
-----------

The sign-off command ran on the routed top with the routed tile's views (run
12) in two runs side by side, all checks but DRC in one
(``build/signoff/lbs_top``) and DRC alone in the other
(``build/signoff/lbs_top_drc19``), so that the others' results would not
wait for DRC. The results against run 13 are listed in the following table.

============================  ================================  ================================
Check                         Run 13                            Run 19
============================  ================================  ================================
Setup, func, SS               -724 ps, 1,118 endpoints          -398.6 ps, 987 endpoints
Setup, func, FF               --                                -58.9 ps, 3 endpoints
Hold, func, SS / FF           -244 ps / --                      -246.1 ps / -235.9 ps (44 / 95)
Hold, shift, SS               -314 ps, 2,024 endpoints          -87.7 ps, 43 endpoints
Output setup on scan_out      -775 ps                           none (gated)
Removal on core_rst_n, shift  -131 ps                           -159.2 ps
Port-register skew, SS        252 ps                            61.4 ps (2 of 4)
Clock slew, TT                130 ps, 27 pins (divider)         255.7 ps, 50 pins (tck tree)
Slew over 0.32 ns, SS         3,944 pins, worst 5.27 ns         4,146 pins, worst 10.45 ns
Static IR, VDD / VSS          5.78% / 12.9%                     1.94% / 1.80%
Gatesim, equiv, rtl,          failed on configuration, passed   pass
crossings                     in runs of their own
LVS                           pass                              pass
DRC                           pass                              pass (see below)
============================  ================================  ================================

The remaining setup misses are paths across the strip between pipeline
stages that the placer put far apart (``egr_cells_stage_*``, the BIST
result stages) and the ``lite_clk`` divider's synchronous reset, whose clock
``flow/cts/cts_post.tcl`` hangs on a trunk branch 364 ps ahead of the
registers that drive the reset. The functional hold misses are the lockup
latch of chain 0 into the ``lite_clk`` registers' scan inputs. The worst
slew is the ``test_mode`` net to the 48 tile scan-input gates: repair leaves
a net alone while case analysis holds it constant, as it does for
``scan_en`` without the placement hook ``flow/common/scan_enable.tcl``. The
``tck`` tree's clock slew is new with the listed clock nets of the tree
builder.

7. Project checks
-----------------

The project's own checks ran on the routed levels (tile of run 12, top of
run 19) with ``make own-checks`` and the results in the following table.

=================================  ========================================  ========
Check                              Run 19                                    Verdict
=================================  ========================================  ========
Four-state reset simulation        RTL and synthesized netlists, no control  pass
                                   output unknown after reset
Chain trace and hand-off file      48 chains of 878 to 879 flops, 49 lockup  pass
                                   latches
Shift simulation                   89,760 cell compares, 0 mismatches        pass
Netlist BIST through the TAP       81 of 81 cases                            pass
SLVT share of the top              9.4% (limit 25%)                          pass
Hold buffers of the top            18.99% of cell area (limit 10%)           missed
IR at 1.25 times, all-broadcast    2.38% VDD, 2.65% VSS, levels added        pass
IR at 1.25 times, all-BIST         2.84% VDD, 2.52% VSS, levels added        pass
Flat timing, both levels           setup -360.9 ps at SS, hold -255.5 ps at  missed
                                   SS and -240.5 ps at FF in func
=================================  ========================================  ========

The chain check and the hand-off file first stopped at the H-tree's leaf
gates, which they read as clock roots; both now pass through an AND gate
whose inputs share one net. The hold buffers come from the per-mode hold
repair at a 40 ps margin on placement parasitics (4,790 buffers in the
global-route hook, 1,801 at the tree stage). The IR check passes where run
13 read 4.60%, with the top's drop at 10.78 mV against 22.42 mV.

8. Views and integration trial
------------------------------

``make views`` wrote the top's views from run 19 (33 views in 29 files).
``make integration`` passed six of its eight parts: pins of both levels
agree across LEF, netlist and the three Liberty views, the comparison fails
on copies without ``tdo`` as it must, the GDS matches the LEF outlines, and
the netlist BIST through the TAP passed all 81 cases on the handed-off
netlists. Timing through the Liberty views failed: setup -287.6 ps at SS
(hold +144.3 ps) and +103.2 ps at FF (hold +29.5 ps), with 204 block ports
unconstrained, the 109 ports of the ``lite_clk`` domain and the scan ports,
which the gates hold constant in the functional mode.

9. Not checked
--------------

- The routed clock was not balanced again.
- DRC of run 19 was still running when this record was first written. It
  was run again alone (``signoff run signoff/lbs_top.toml --only drc``, 3
  cores, 7,141 s) and passed: 3 of 3 items, on 564 of the die's 2,816
  windows that the command draws, with the markers of the 20 rules that
  stock blocks break too left unjudged, as the command does. The other
  2,252 windows were not run.
- The routed clock was measured at SS and FF only.

