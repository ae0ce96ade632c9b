.. ============================================================================
.. r25_top_signoff.rst
.. The rebuilt top's repair, final stage and sign-off items
.. ============================================================================

===============================================================
Run 29: The Rebuilt Top's Repair and Its Sign-Off Items
===============================================================

Run 29 went on from run 26 on the same build folder, at commit 680a335,
whose flow files equal those of 694634d. ``make eco-top`` found the routed
top of run 26 in place and ran the repair stage from it (8 threads), then
``make final-top`` and the top's chain file, then the sign-off command on
the top (``signoff run signoff/lbs_top.toml -j 4 --record``) beside the
detailed route of the tile's run 28.

1. Repair stage
---------------

The stage repeated run 25 (``runs/r22_top_eco_guides.rst``) figure for
figure: the balance and hold sessions, the route session's 11 added and 119
resized cells, the global route with 52 slew pins and no unchanged net
outside its guides, and a detailed route that ended clean after 8
iterations (30,412, 7,155, 6,253, 736, ..., 0) in 142 minutes, beside the
tile's trials of run 28. The stage's extraction read setup -164.4 ps in
func and -148.6 ps in bist and the scan modes, hold +3.1 ps and 645 pins
over the slew limit, as in run 25.

2. Sign-off command
-------------------

The sign-off run was killed by the kernel's out-of-memory handler 2,960 s
into the run, during its DRC windows: its own process had grown to 23.7 GB
beside the tile's detailed route (about 22 GB). By then these checks had
ended:

==============  ========  ==================================================
Check           Result    Items
==============  ========  ==================================================
lock            PASS      2 of 2
design          PASS      14 of 14
size            PASS      2 of 2
structure       PASS      7 of 7
placement       PASS      4 of 4
equiv           PASS      6 of 6
bench           PASS      16 of 16
coverage        PASS      3 of 3
crossings       PASS      11 of 11
power           PASS      4 of 4
grid            PASS      7 of 7
macros          PASS      11 of 11
parasitics      PASS      3 of 3
corners         PASS      17 of 17
rtl             PASS      6 of 6
gatesim         PASS      24 of 24
electrical      OPEN      13 of 25
slack           OPEN      78 of 90
ir              OPEN      0 of 2
==============  ========  ==================================================

Routing, LVS, DRC, clocks, the constraint checks, mutants, levels, goals
and the record check had not ended, so no figure went to
``runs/signoff.csv`` and the run is no sign-off. The clock, constraint and
exception checks were run again alone (``--only``, section 4).

The open items against run 22 (the last full sign-off of the top):

=================================  ============================  ============================
Figure                             Run 22                        Run 29
=================================  ============================  ============================
Setup, func, SS                    -198.3 ps, 149 endpoints      -164.4 ps, 103 endpoints
                                                                 (TNS -2.42 ns)
Setup, func, TT                    -53.2 ps                      -46.2 ps, 3 endpoints
Setup, bist, SS                    -198.3 ps                     -148.6 ps, 101 endpoints
Setup, shift and capture, SS       -104.2 ps                     -148.6 ps, 4 endpoints
Hold, SS                           -23.3 ps (func)               met in every mode
Hold, FF                           -31.2 ps (func)               -12.2 ps, 5 endpoints, every
                                                                 mode
Slew over 0.32 ns                  1,320 pins at SS, 216 at FF,  645 at SS, 147 at FF, worst
                                   worst 0.88 ns                 1.129 ns (``wire56564/A``)
Capacitance                        29.7 fF on one hold buffer    met
Port buffers                       ``egr2_tready`` unbuffered    met: every port meets a
                                                                 buffer first (``egr2_tready``
                                                                 drives ``hold57866``)
Static drop                        1.95% VDD, 1.81% VSS          1.94% VDD, 1.80% VSS, at tile 2
=================================  ============================  ============================

The functional setup misses at SS fall into the BIST result registers of
tile 3's group (26 endpoints, from ``u_bist_ctrl.bist_mode``), the second
crossbar's data stages (23), the tile-0 inputs ``xa_in_data`` (23), the TAP's
data register (4), the flag broadcast stages (4) and single others. The
worst path runs from ``u_bist_ctrl.bist_mode`` to
``u_bist_ctrl.result_group[3].u_control/q[0]``. In the scan modes the four
misses are ``u_bist_ctrl.tile_result[3].fail_q`` into ``u_tap/dr_shift``,
paths that the route session's setup repair, which reads the functional
mode only, does not see. The hold misses at FF are one stage of the
column reset tree of tile 3 (``u_clock_reset.column_tree[2].u_tile_3``), two
data stages of the second crossbar and two egress stage registers.

3. Project checks
-----------------

- Hold buffers (``make own-hold-top``): 14,845 buffers, 1,433.5 um2 of
  7,658.1 um2 of cell area, 18.72% against 10%: missed, as run 22.
- Flat timing across the hierarchy (``make own-flat``): section 5.
- The other project checks (scan, BIST netlist simulation, four-state
  reset, activity, IR at 1.25 times the load, SLVT share) were not run on
  this database.

4. Clock and constraint checks alone
------------------------------------

``signoff run signoff/lbs_top.toml --only clocks,sdc,constrained,exceptions
-j 4`` with its own output folder ran on the same database (2,062 s):
sdc (43 of 43), constrained (33 of 33) and exceptions (3 of 3) passed.
Clocks passed 40 of 44 items: port-register skew is within 50 ps at every
corner, and the clock slew at TT is 62.9 ps against 60 ps on 3 of 7,354
clock pins, worst ``u_xbar_a.stage[3].data.source_data[175]/CLK`` on a
split leaf of ``lbs_trunk_30`` (run 22: 98.9 ps on that pin), in every
mode.

5. Flat timing
--------------

``make own-flat`` timed both routed netlists flat with their SPEF in every
mode at SS and FF (2 threads a session):

========  ===============================  ===============================
Mode      SS: setup, hold                  FF: setup, hold
========  ===============================  ===============================
func      -164.4 ps, -33.4 ps              +27.5 ps, -53.0 ps
bist      -148.6 ps, -33.4 ps              +83.1 ps, -53.0 ps
shift     -148.6 ps, -19.6 ps              +83.1 ps, -41.3 ps
capture   -148.6 ps, -33.4 ps              +83.1 ps, -53.0 ps
========  ===============================  ===============================

Setup equals the top's sign-off. Hold is worse than the top alone: the
worst path at SS runs from ``egr2_tready`` into ``egr_cells_stage_1[2]``,
which the top's sign-off reads at +20.4 ps, and at FF from ``egr3_tready``
into tile 3's egress registers. The cause of the difference on the first
path was not read. Run 22 read hold -17.0 ps at SS and -49.5 ps at FF.

6. Run 30: the whole sign-off alone
-----------------------------------

``signoff run signoff/lbs_top.toml -j 8`` then ran on the same database
with no other large job beside it (1 h 53 min, 26.7 GB at most). Every
check ran. Routing (6 of 6), LVS (7 of 7) and DRC (3 of 3, on 564 of the
die's 2,816 windows) passed, as did the mutants, goals and the checks of
sections 2 and 4; slack, electrical, clocks and IR stayed OPEN with the
figures above, levels stayed OPEN on the tile's run, and the record check
FAILED on two figures that run 29 moved against ``runs/signoff.csv`` (run
22's)::

    fail setup_slack_ns: -0.16436, recorded as -0.1983 (within 0.02)
    fail wire_length_um: 2.286e+06, recorded as 2.3424e+06 (within 4.68e+04)
    SIGNOFF FAIL lbs_top (not signed off): 24 passed; failed: record;
      open: ir, slack, clocks, electrical, levels

The run was not made with ``--record``, so ``runs/signoff.csv`` keeps run
22's figures for the top.

7. Run 31: integration trial on run 29's views
----------------------------------------------

``make views-top`` wrote the top's views from run 29's database (10
minutes) and ``make integration`` ran on them: 6 of its 8 parts passed, as
on run 22's views. The netlist BIST through the TAP passed all 81 cases on
the handed-off netlists. The pins of LEF, netlist
and the three Liberty views agree at both levels, the comparison fails on a
copy without ``tdo`` in either view, and the GDS outlines match the LEF.
Timing through the views met setup and hold at both corners (SS: setup
+5.9 ps, hold +90.9 ps; FF: setup +193.4 ps, hold +35.0 ps), but both
corners still fail on the 204 block ports that have no Liberty arc (the
``lite_clk`` domain's AXI4-Lite ports and ``lite_clk_out``, and the scan
ports that the functional mode holds constant).

8. Not checked
--------------

- The flat timing of section 5 was timed again with the stitched SPEF in
  every mode (``runs/r26_flat_stitch.rst``); the table above keeps the
  figures of the split SPEF files.
