.. ============================================================================
.. r32_rebuilt_signoff.rst
.. Sign-off of both rebuilt levels, the project's own checks and views
.. ============================================================================

=================================================================
Runs 47 to 49: Sign-off of the Rebuilt Levels on the Mended RTL
=================================================================

Runs 45 (tile) and 46 (top, mended group table) were built in
``runs/r31_group_table_resets.rst``. This record takes them through the
sign-off command (``signoff 1.6d``), the project's own checks, the top's
hand-off views and the integration trial. No stage was built again: every
stage stamp matched the content of its inputs at commit fcde702, and the
databases are those of runs 45 and 46.

1. Run 47: the top first, without the tile's own run
----------------------------------------------------

``signoff run signoff/lbs_top.toml --record`` (8 jobs) ran first, while
the build folder held no sign-off run of the tile. It ended in 65 minutes
(peak 26.3 GB) with SIGNOFF FAIL. Two of its results do not stand:

- The tile is a hardened block, and the command gives it the power of its
  own sign-off run. With no such run in the build folder it gave each
  ``u_tile`` instance 0 W, with a note only. The top's power read
  64.1 mW, the static drop 1.26% on VDD and 1.10% on VSS, and the ir check
  failed because nothing failed under the pending row ``lbs_top:ir``.
- The levels check failed: no run of the tile's own had judged its GDS.

The order was wrong, not the command: ``make signoff`` runs the tile's
sign-off before the top's. Run 49 repeated the top after run 48. The
figures of run 47 that do not depend on the tile's run (timing, slew,
routing, LVS, DRC, the function checks) equal run 49's.

2. Run 48: the tile's sign-off on run 45
----------------------------------------

``signoff run signoff/lbs_tile.toml --record`` (5 jobs, 24 minutes, peak
8.8 GB) ended in SIGNOFF OPEN: 24 checks passed, and ir, slack, clocks and
electrical are open under their pending rows. Every figure equals run 12's
(``runs/r20_release_signoff.rst``), and the tile's rows of
``runs/signoff.csv`` did not change:

==================================  ======================================
Figure                              Run 48 (run 45's database)
==================================  ======================================
Setup, func and bist, SS            -15.3 ps, 36 endpoints (``egr_tready``
                                    to egress data registers)
Hold, capture                       -41.5 ps at FF, 67 endpoints
                                    (``scan_en`` to scan enables)
Hold, func, shift and bist, FF      -0.6 ps, one endpoint (``scan_in[7]``)
Port-register skew                  85.3 ps at SS, 519 of 1,999 registers
Slew                                0.350 ns at FF on 22 pins (15 at SS)
Static drop, VDD and VSS            0.70% and 0.88%
Power at the workload               46.8 mW
DRC                                 pass, on 72 of 360 windows
Routing, LVS, equivalence,          pass
crossings, bench, coverage,
mutants
==================================  ======================================

3. Run 49: the top after the tile's run
---------------------------------------

``signoff run signoff/lbs_top.toml --record`` (10 jobs) ran again once
run 48 had left the tile's run in the build folder. The tile then counted
with the 46.84 mW of its own run, and the levels check read that run.
It ended in SIGNOFF OPEN after 57 minutes (peak 26.3 GB): 25 checks
passed, and ir, slack, electrical and levels are open, each under its
pending row; nothing failed outside one. DRC passed on the command's draw of
564 of the die's 2,816 windows, whose 902,709 markers lie in 20 rules that
the command does not judge since stock blocks break them too.

==================================  ==============  ==============
Figure                              Run 44          Run 49
                                    (run 41)        (run 46)
==================================  ==============  ==============
Setup, func, SS                     -192.5 ps, 73   -182.5 ps, 87
Setup, bist, SS                     -126.6 ps       -182.5 ps, 85
Setup, shift and capture, SS        -57.8 ps        -150.2 ps, 5
Setup, func, TT                     -74.1 ps        -10.4 ps, 1
Setup, FF                           met             met
Hold, SS                            met             met
Hold, FF, every mode                -23.4 ps, 2     -8.3 ps, 2
Pins over the slew limit, SS        706             634
Pins over the slew limit, TT, FF    170, 157        94, 91
Clock slew, port-register skew      met             met
Static drop VDD / VSS               1.94 / 1.80%    1.94 / 1.81%
Power at the workload               --              251.4 mW
Routing, LVS                        pass            pass
DRC                                 not run         pass
==================================  ==============  ==============

Every figure of timing, slew, routing, LVS and the function checks equals
run 47's. Four setup endpoints miss by more than 100 ps at SS, each on a
register pair that placement put far apart (locations from run 46's final
database):

=============================================================  =========  ========
Path                                                           Distance   Slack
=============================================================  =========  ========
``u_credit_return.stage[0]`` source to ``stage[3]``            934 um     -182.5
destination control
``u_bist_ctrl.tile_result[3].fail_q[0]`` to                    940 um     -150.2
``u_tap/dr_shift[22]``
``u_bist_ctrl.tile_result[3].fail_q[2]`` to                    --         -111.9
``u_tap/dr_shift[24]``
``u_clock_reset.core_reset_pipe[0]`` to ``[1]``                634 um     -109.2
=============================================================  =========  ========

Of the 87 endpoints in func, 40 are crossbar-A stages into tile 0's
``xa_in_data`` and ``xa_in_side`` inputs, 19 other crossbar stages, 7 flag
stages (5 from the column resets, 2 from tile 3's ``mid_full_out``), 5
tile 3's BIST results into the TAP, 3 BIST control stages, 3 group-table
stages, 2 credit-return hops, 2 reset-pipe stages, 2 counter stages and 4
the ``egr<i>_tready`` inputs into the tiles. The two
hold misses at FF are ``egr0_tready`` into ``egr_cells_stage_1[0]``
(-8.3 ps) and one crossbar-A data stage (-1.15 ps).

The mutant check, the bench (16 of 16), coverage, equivalence, the RTL
match, netlist simulation, crossings, grid, power, clocks, constraints and
exceptions passed, as in run 47.

4. The project's own checks on runs 45 and 46
---------------------------------------------

``make activity``, ``make xreset scan-check scan-sim bist-netlist`` and
``make own-signoff OWN_THREADS=2`` ran on the routed databases and
netlists of runs 45 and 46. ``scan-check`` first stopped because the top's
``final_chains.json`` had not been written (``make signoff`` depends on it,
the check target alone does not); it passed once the file was made.

================================  ====================================================
Check                             Result
================================  ====================================================
Four-state reset                  pass: tile and top RTL, tile and top netlists
Scan chains, top                  pass: 48 chains of 878 to 879 flops (0.11%),
                                  49 lockup latches at every change of clock branch,
                                  at most 2.4 um from their launching flops
Scan chains, tile                 pass: 12 chains of 731 to 732 flops (0.14%)
Scan shift simulation             pass: tile 12 chains, top 48 chains, no mismatch
BIST through the TAP, netlists    pass: 81 of 81 fault cases
Netlist activity                  pass: both loads
Utilization, tile                 51.1% (window 49% to 55%)
SLVT share                        tile 6.4%, top 10.3% (limit 25%)
Hold and removal repair cells     tile 7.49%; top 18.87%, missed (limit 10%)
IR at 1.25 times the load,        all-broadcast 2.32% VDD, 2.54% VSS;
levels added                      all-BIST 2.84% VDD, 2.62% VSS (limit 3%)
Flat timing, setup at SS          -182.5 ps in func and bist, -150.2 ps in shift
                                  and capture; met at FF
Flat timing, hold                 -14.8 ps at SS in func, capture and bist
                                  (-2.1 ps in shift); -49.3 ps at FF in func,
                                  capture and bist (-38.3 ps in shift)
================================  ====================================================

The flat timing's worst hold path at FF is ``egr0_tready`` into
``egr_cells_stage_1[0]``, the path that the sign-off reads at -8.3 ps;
the flat check counts the input's budget from the mean latency of all
registers, and the tile's input registers from ``ing3_tdata`` follow at
-27.6 ps. Each of its seven sessions reported 2,043 drivers without
parasitics, every one of them without a load, and none with a load.

4.1 Views and integration trial
...............................

``make views-top`` wrote the top's LEF, the three Liberty views (one
session a corner), the four mode constraints, netlist, SPEF and GDS from
run 46 (33 views in 29 files). ``make integration`` passed all 11 parts on
them: the pins of both levels agree across LEF, netlist and Liberty; the
GDS outlines match the LEFs; the netlist timing read setup -182.5 ps in
func and -150.2 ps in shift at SS and hold -25.2 ps at SS and -59.9 ps at
FF, with 1,816 ports timed; the Liberty timing of the trial chip met setup
(+59.6 ps at SS) and read hold -4.9 ps at FF; and the netlist BIST on the
views passed 81 of 81 cases.

5. Surviving mutants
--------------------

The mutant check of runs 47 and 49 left the three survivors that
``runs/r31_group_table_resets.rst`` lists. Each was read against the RTL, and in each
the mutated register cannot change anything at the pins for inputs that
the Interface Specification allows. This is a reading of the RTL, not a
proof by a tool, and no test of the bench can kill them:

- ``lbs_top.v``, ``link_rst_north[2]`` stuck at 0 as the condition of
  ``ing_cells_stage_1[2]`` and ``ing_framing_stage_1[2]``. The stage then
  follows the tile's count pulse during the reset too. The column reset
  reaches ``link_rst_middle`` one cycle before ``link_rst_north``, and the
  tile's registers two cycles after it (``u_tile_3`` and the tile's
  ``reset_q``), so a pulse that the unreset stage takes while the north
  reset is asserted reaches the second stage only while
  ``link_rst_middle`` clears it. At the release, the tile's pulse output
  is still held at 0 while the north reset is asserted. The mutant differs
  at the pins only for a core reset shorter than about six cycles, and
  section 6 of the Interface Specification asks for 16.
- ``lbs_sync.v``, the first stage of ``u_bist_ctrl.u_start_sync``
  inverted. The synchronized start level is inverted, and the start is
  detected as any change of that level, so every toggle of the TAP's
  start level still gives one start. Right after power-up the inverted
  level changes once and gives one start request, which ``start_accept``
  drops while ``core_rst`` is asserted; the core reset is asserted at
  power-up (Integration Notes, section 6).
- ``lbs_march_engine.v``, line 147: ``ce[0]`` of the table engine reset
  to 1 instead of 0. The group-table collar takes the engine's enable
  only while ``bist_mode`` is 1, and ``bist_mode`` is cleared by the same
  ``core_rst`` at the same edge. The first edge after the reset loads
  ``ce`` from ``active`` (0), so the enable is never 1 with ``bist_mode``
  1 unless a march is running. The one extra bit that enters the
  ``pending`` pipe at that edge is gone three cycles later, and ``done``
  waits for ``active`` to fall at the end of a march.

The mutant check passed (2 of 2 items) with the three survivors within its
bars.

6. Not run
----------

- The top's DRC ran on 564 of its 2,816 windows and the tile's on 72 of
  360, the sign-off command's draw; other windows were not run
  (``--seed`` draws others).
- No repair was tried on run 46 in this round.
