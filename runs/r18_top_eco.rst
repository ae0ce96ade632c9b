.. ============================================================================
.. r18_top_eco.rst
.. Top repair on the routed database, in three sessions of one corner
.. ============================================================================

=====================================================
Run 21: Top Repair on the Routed Database
=====================================================

Run 21 took the routed top of run 19 (``build/lbs_top/route.odb``) through
the new stage ``flow/eco/top_eco.tcl`` (``make eco-top``, 12 threads), which
reads the routed wires with their extracted parasitics and the routed
tile's views, as the sign-off command reads them, and mends what the
repair on placement parasitics ahead of the global route missed. The
final stage now takes its database (``lbs_top_ROUTED = eco``).

1. Causes read in run 19's sign-off reports
-------------------------------------------

- The ``lite_clk`` registers arrived 167 ps ahead of the mean of the
  ``core_clk`` registers at SS once routed (65 ps at the tree stage). The
  functional hold misses (-246 ps on the lockup latch into the ``lite_clk``
  scan segment, -200 ps on ``u_axil_regs`` into ``u_group_table``) are that
  offset.
- The setup miss of -398.6 ps on ``egr0_tready`` into
  ``egr_cells_stage_1[0]`` carried four ``HB4xp67`` hold buffers and four
  more buffers, about 0.6 ns, put in by the BIST mode's hold repair on
  placement parasitics, which stopped at -122 ps on that endpoint after
  10,700 iterations. Without them the report's own delays leave the path
  about 270 ps of slack, and run 21 no longer lists it among the misses.
- The 10.45 ns slew is the ``test_mode`` net, 158 loads straight from the
  port, which design repair leaves alone while case analysis holds it. Of
  the other 4,100 pins over 0.32 ns at SS, the median is 0.37 ns, on nets
  that the design repair on placement parasitics did not find over the
  limit.
- The clock slew of 256 ps at TT is on the ``tck`` tree. At SS the stage
  found two of its nets over 60 ps, each a wire buffer that drives four or
  six TAP register bits far apart; after the split the sign-off lists no
  ``tck`` pin over the limit.
- The removal miss of -159 ps on ``core_rst_n`` in shift is the port's
  minimum input delay of 0 at the mean clock arrival against a reset
  synchronizer flop on a leaf later than the mean, with 5% OCV on both.
- The flow's extraction and the sign-off command's give the same clock
  arrivals (``clock_arrivals.tcl`` with the sign-off SPEF reproduced
  ``r17_arrivals_final.txt`` to 0.1 ps). No single layer's RC for the clock
  wires reproduces the routed spread of the leaves at the tree stage: with
  M4 the mean matches (1,252 against 1,263 ps) but the leaves stay within
  19 ps, where routed they spread from -47 to +74 ps.

2. One corner a session
-----------------------

A first try of the stage in one session with both corners loaded read
-572 ps of functional hold at SS where sign-off reads -246 ps, and its
hold repair put 6,108 buffers on the ``u_axil_regs`` registers in shift:
with both corners loaded the generated ``lite_clk`` takes one corner's
latency up to the divider and the other's below it. A pad ahead of the
divider also did not move the ``lite_clk`` registers until the constraints
were read again. The try was stopped, and the stage now runs three
sessions of one corner each:

=========  ======  ===================================================
Session    Corner  Work
=========  ======  ===================================================
balance    SS      extraction; ``lite_clk`` pads; port-register pads;
                   ``tck`` splits; design repair with ``test_mode`` and
                   ``scan_en`` free; hold buffers on paths that miss setup
                   taken out; setup repair
hold       FF      hold repair in every mode (10 ps margin)
route      SS      hold repair in every mode within a 5 ps setup margin;
                   delay cells ahead of reset pins that miss removal in
                   the scan modes; new global and detailed route
=========  ======  ===================================================

A second try missed ``reset_delays.tcl``, so that the scan modes' 4 ns
reset budgets stayed in the functional mode (-4,337 ps on the TAP's reset
synchronizer); it was stopped after its first session.

3. The stage's own figures
--------------------------

The stage's timer matches the sign-off run of run 19 at its start
(functional setup -398.6 ps and hold -246.1 ps at SS, shift hold
-87.7 ps). Its figures by session, worst over the modes at the session's
corner, the scan modes' setup aside:

======================  ===========  ===========  ===================================
Point                   Setup, func  Hold         Changes
======================  ===========  ===========  ===================================
Start (SS)              -398.6 ps    -246.1 ps    4,146 pins over the slew limit
After balance (SS)      -48.3 ps     -137.1 ps    8 pads ahead of the divider
                                                  (``lite_clk`` registers from -184
                                                  to +10 ps of the mean); 2 pads on
                                                  each of 2 port registers; 2 ``tck``
                                                  nets split; design repair 1,011
                                                  buffers, 381 resized; 621 hold
                                                  buffers out; 951 pins over the
                                                  slew limit
After hold (FF)         +137.2 ps    +10.0 ps     953 + 28 hold buffers
Before route (SS)       -110.1 ps    +10.6 ps     27 hold buffers; the removal step
                                                  saw no miss (section 6)
======================  ===========  ===========  ===================================

The hold session at FF cannot see SS setup, and its buffers took the
functional setup from -48.3 to -110.1 ps at SS.

The three sessions took 5, 4 and 81 minutes. The last destroyed every
signal wire and routed the top again: a new global route without overflow
in 10 minutes (20.07% of the resources), and a detailed route on 12
threads clean after nine iterations in 60 minutes (33.3 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 29843.
    [INFO DRT-0199]   Number of violations = 7753.
    [INFO DRT-0199]   Number of violations = 6664.
    [INFO DRT-0199]   Number of violations = 873.
    [INFO DRT-0199]   Number of violations = 154.
    [INFO DRT-0199]   Number of violations = 0.      (ninth iteration)

The antenna check found no violation. With the new wires extracted the
stage's timer read functional setup -238.2 ps at SS (BIST mode -225.4 ps),
hold -14.3 ps at SS in func and bist and +4.0 ps in the scan modes, and
1,868 pins over the slew limit. The reroute thus cost about 130 ps of the
setup that the repair had reached before it, as the tile's did in run 18.

4. Clock arrivals
-----------------

``clock_arrivals.tcl`` on the final database with its SPEF, one corner a
session (``runs/r18_arrivals_final.txt``): the leaves and the tile pins with
their insertion lie from -75.0 to +72.5 ps around their mean of 1,258.5 ps
at SS, and from -53.7 to +59.2 ps around 888.0 ps at FF, about as in run
19 (74.1 and 58.9 ps). The new route moved single leaves by up to 56 ps
(``lbs_trunk_53`` from -26.5 to +30.0 ps at SS). The ``lite_clk`` registers
lie 28.3 ps after that mean at SS and 51.4 ps before it at FF, against
167.2 and 160.3 ps before it in run 19. The pads were sized at SS only,
and the FF offset was not balanced.

5. Views and integration trial
------------------------------

``make views`` wrote the top's views from run 21, and ``make integration``
passed six of its eight parts, as for run 19: the pins agree across LEF,
netlist and the three Liberty views, the comparison fails on copies
without ``tdo`` as it must, the GDS matches the LEF outlines, and the
netlist BIST through the TAP passed 81 of 81 cases. Timing through the
Liberty views still fails: setup -77.8 ps at SS (run 19: -287.6 ps) with
hold +126.5 ps, and setup +168.4 ps with hold +40.9 ps at FF, with the same
204 block ports unconstrained.

6. Sign-off
-----------

``make signoff`` ran at commit 421fac8, in the working checkout with no
local change and on the build folder of these runs, so that no stage was
built again (their stamps matched by content): the tile's sign-off run
(run 12's database), the top's, and the project's own checks, with
``SIGNOFF_JOBS=10``. The tile's run ended SIGNOFF OPEN with run 12's
figures (25 checks pass; open: IR, slack, clocks, electrical, all listed).
The top's ended SIGNOFF FAIL, as listed in the following table against run
19, at SS unless the table says otherwise.

============================  ================================  ================================
Check                         Run 19                            Run 21
============================  ================================  ================================
Setup, func, SS               -398.6 ps, 987 endpoints          -238.2 ps, 164 endpoints
Setup, func, TT / FF          -153.7 ps / -58.9 ps              -108.5 ps / -27.3 ps
Hold, func, SS / FF           -246.1 ps / -235.9 ps             -16.9 ps / -38.5 ps
Setup, shift                  -120.4 ps                         -139.7 ps
Hold, shift, SS / FF          -87.7 ps / --                     -55.0 ps / -64.1 ps
Removal, core_rst_n, shift    -159.2 ps                         -128.3 ps
Port-register skew            61.4 ps                           35.7 ps (pass)
Clock slew, TT                255.7 ps, 50 pins (tck tree)      180.3 ps, 42 pins (leaf nets)
Slew over 0.32 ns, SS         4,146 pins, worst 10.45 ns        1,868 pins, worst 1.02 ns
Capacitance                   23.19 fF, 1 pin                   33.9 fF, 3 pins
Static IR, VDD / VSS          1.94% / 1.80%                     1.94% / 1.80%
Routing                       pass                              fail (patches lost)
DRC                           pass (564 windows)                fail (patches lost)
LVS                           pass                              fail, 4 M2 ends
Equiv, gatesim, RTL,          pass                              pass
crossings, constraints, grid
============================  ================================  ================================

The routing, DRC and LVS failures have one cause, found in the sign-off
command's note that no wire has a patch: the stage extracted the
parasitics for its closing report before it wrote the database, and
extraction drops the router's patches. The routing check then read 61,846
minimum-area misses and 8,949 corner-spacing misses, and the drawn DRC
windows 35,849 V1 enclosure misses, where run 19 had none of either. The
stage now writes the database before that extraction (commit eeda5d7, the
tile's stage too). Its database has not been built again with that order,
so run 21's routing, DRC and LVS results stand as failed, and the LVS
miss of four M2 ends is not yet read on a database with its patches.

The remaining timing misses are:

- Setup at SS: the BIST mode register into the result-group and column
  stages of tile 3, and register-to-register stages across the strip
  (egress cells, flags, crossbar data); the ``lite_clk`` divider's reset
  input no longer limits.
- Removal and hold on ``core_rst_n`` in the scan modes: the stage's delay
  cells for removal never saw a miss. The cause given here first, that the
  flow's timer had recovery and removal checks off, was wrong: they were
  on, and the functional mode's reset exceptions, still loaded when a scan
  mode was read, hid the paths (run 22, ``runs/r19_top_eco_estimates.rst``).
- Hold at FF in func on ``rotation_lead`` and at SS on the AXI4-Lite read
  data: the ``lite_clk`` registers sit 51 ps ahead of the mean at FF after
  the pads that were sized at SS.

7. Project checks
-----------------

The own checks of ``make signoff`` (``make own-checks``) ran on the routed
levels (tile of run 12, top of run 21), with the results in the following
table.

=================================  ========================================  ========
Check                              Run 21                                    Verdict
=================================  ========================================  ========
Four-state reset simulation        RTL and synthesized netlists, no control  pass
                                   output unknown after reset
Chain trace and hand-off file      48 chains of 878 to 879 flops, 49 lockup  missed
                                   latches; two latches 5.9 and 6.5 um from
                                   their flops (limit 5 um)
Shift simulation                   89,760 cell compares, 0 mismatches        pass
Netlist BIST through the TAP       81 of 81 cases                            pass
Tile utilization                   51.1% (window 49% to 55%)                 pass
SLVT share                         tile 6.4%, top 9.8% (limit 25%)           pass
Hold buffers of the top            18.94% of cell area (limit 10%)           missed
IR at 1.25 times, all-broadcast    2.45% VDD, 2.64% VSS, levels added        pass
IR at 1.25 times, all-BIST         2.84% VDD, 2.53% VSS, levels added        pass
Flat timing, both levels           setup -238.2 ps at SS, hold -25.0 ps at   missed
                                   SS and -43.4 ps at FF in func, -170.7 ps
                                   at SS in capture
=================================  ========================================  ========

The two lockup latches (``scan_lockup_31_0`` and ``scan_lockup_33_0``) were
DLLx1 cells beside their flops in run 19. The repair sized them to DLLx2,
and legalization, which holds only unchanged cells in place, moved them 4
to 6 um. A next round keeps the lockup latches out of sizing or holds a
resized cell at its site where it fits.

Flat timing on both routed netlists with their SPEF gives the top's
sign-off figures in the functional modes (setup -238.2 ps at SS, -225.4 ps
in bist, -27.3 ps at FF) and hold misses of -25.0 ps at SS and -43.4 ps at
FF in func, against run 19's -360.9 ps and -255.5 ps. In the scan modes it
reads hold -161.0 ps (shift) and -170.7 ps (capture) at SS, -132.1 and
-144.2 ps at FF, worse than the top alone (-64.1 ps), on paths between the
top and the tiles that the tile's timing view does not hold; they were not
read further in this round.

8. Not checked
--------------

- The stage with the corrected write order (commit eeda5d7) was run
  again after the sign-off above. At the same thread count it gave the
  same figures in every session and after its route (setup -238.2 ps and
  hold -14.3 ps at SS, a clean detailed route after nine iterations in 62
  minutes). That database then went through the final stage and a sign-off
  run of the top at commit 318e4bc (8 cores, not recorded): the routing
  check and LVS passed (the only failed item of each was the pending row
  that no longer had a miss under it), and every timing, electrical and
  clock figure was that of the table above. Its DRC windows were still
  running when the run was stopped, after 70 minutes, to leave memory to
  the detailed route of run 22, so its DRC is not known.
- The routed clock was measured at SS and FF only.
