.. ============================================================================
.. r19_top_eco_estimates.rst
.. Top repair on the routed database, second round: the stage's own timer
.. ============================================================================

=======================================================================
Run 22: Top Repair on the Routed Database, with What the Timer Missed
=======================================================================

Run 22 took the routed top of run 19 (``build/lbs_top/route.odb``) through
the repair stage ``flow/eco/top_eco.tcl`` again (``make eco-top``, 12
threads, commit 1ccd596), after the causes below were found by reading run
21's sign-off reports against the stage's own timer. The three sessions of
one corner each are those of run 21 (``runs/r18_top_eco.rst``, section 2).

1. Why the stage's timer read better than sign-off
--------------------------------------------------

Short sessions on run 21's databases (one corner, SS, the committed SDC
read as the stage reads it) gave the following.

- **Parasitics of the added nets.** The stage read the extracted SPEF of
  the routed top, in which the nets that its own repairs add have no
  parasitics, so they read as bare pins. On run 21's database just before
  its new route, the SPEF alone read functional setup -110.1 ps and hold
  +10.6 ps (the stage's own figures); the placement estimate of every net
  read -248.0 ps and -26.6 ps; and the estimate read first with the SPEF
  over it, so that the routed nets keep their extraction and the added
  nets their estimate, read -180.1 ps and +9.8 ps. Sign-off read -238.2 ps
  and -16.9 ps after the new route. On the worst path a net that the
  repair added (``wire55454``) carried 36.6 fF and 93 ps of wire into
  ``result_group[3]``, and on the BIST results into the TAP a ``BUFx2``
  that it added (``wire55456``) drove 25.5 fF; the 1.02 ns slew on crossbar
  scan inputs and the 33.9 fF on three hold buffers are on nets added the
  same way. A later ``read_spef`` replaces only the nets that its file
  holds, and the resizer estimates each net that it changes afterwards.
- **Reset exceptions in the scan modes.** ``read_sdc`` adds to what is
  loaded, and the functional mode's false hold path and maximum delay from
  the reset ports stayed in force when a scan mode was read next. With
  them taken out after the scan mode's read, the timer read exactly what
  sign-off reads on run 21: removal -128.6 ps at the core reset
  synchronizer, hold -55.3 ps at ``core_reset_pipe[0]``, and shift setup
  -139.7 ps (BIST results into the TAP), where it had read -8,488.7 ps of
  setup (the functional reset bound against the scan modes' 4 ns input
  delay) and +4.0 ps of hold. Recovery and removal checks were already on
  in the flow's timer; run 21's record wrongly gave that as the cause.
- **The ``lite_clk`` divider's reset.** ``core_reset_pipe[1]`` stood at
  x = 656.7 um, its 523 loads in the west region and 4 in the east, and the
  divider's clock, which the ``lite_clk`` balance sets 417 ps ahead of the
  ``core_clk`` registers, left its reset path 182.6 ps short at SS once the
  added nets had their estimate. A first trial of the balance session
  stalled on that endpoint at -235.6 ps for more than 200 passes of setup
  repair and was stopped.
- **Clock leaves.** Seven leaf nets of the ``core_clk`` tree had 42 sinks
  over 70 ps of clock slew at SS (``clknet_leaf_20_lbs_trunk_24_clock``
  alone 25), the same 42 that sign-off reads over 60 ps at TT; they were
  over it on run 19's route too, so the stage's new route did not cause
  them.

2. Changes to the stage
-----------------------

Commit 1ccd596:

- Each session runs ``estimate_parasitics -placement`` and reads its SPEF
  first, then the extracted SPEF over it.
- After each scan-mode read the exceptions from the reset ports are taken
  out again (``unset_path_exceptions``); the removal step also runs in the
  fast session.
- The lockup latches are ``dont_touch``; ``insert_buffer`` frees one for
  the call when a buffer goes ahead of its own pins.
- Each input whose net reaches anything but one buffer, and each output
  whose driver is no buffer or shares its net, gets a buffer at the port
  (clock ports and ``lite_clk_out`` aside).
- ``core_rst_n``'s ``core_reset_pipe[1]`` gets a clone in the west, at the
  centre of its 523 western loads, on ``core_reset_pipe[0]``'s clock leaf;
  the buffer tree of 132 cells between them goes, and design repair
  buffers the two nets again. The sign-off command's equivalence check
  takes cloned registers.
- ``core_clk`` and ``lite_clk`` nets with sinks over 70 ps at SS are split
  in groups of four (at least two groups a net), as ``tck``'s were.
- The route session repairs setup once more at SS after its hold repair,
  keeping every buffer, and reports the global route's own estimate before
  the detailed route.
- Hold margins by corner: 15 ps at SS and 20 ps at FF (10 ps before); run
  21 lost 24 ps (SS) and 48 ps (FF) of hold at its worst endpoints to the
  new route.

3. The stage's own figures
--------------------------

Worst slack over the modes at the session's corner, as the stage's timer
read it:

======================  ===========  ===========  ===========  ====================================
Point                   Setup, func  Setup, scan  Hold         Changes
======================  ===========  ===========  ===========  ====================================
Start (SS)              -398.6 ps    -120.4 ps    -246.1 ps    as run 21; the scan modes now read
                                                  (-159.2 ps   sign-off's figures
                                                  in shift)
After balance (SS)      -64.6 ps     +7.0 ps      -88.6 ps     7 pads ahead of the divider; 2 pads
                        (BIST +1.0)               (-159.3 ps   on each of 2 port registers; 9
                                                  in shift)    clock nets split (2 ``tck``, 7
                                                               ``core_clk``); 40 inputs and 48
                                                               outputs buffered; the reset clone
                                                               (132 buffers out); 614 hold buffers
                                                               out; 1,175 cells added, 531 resized
                                                               or moved; 585 pins over the slew
                                                               limit (run 21: 951)
After hold (FF)         +69.1 ps     +201.2 ps    +20.0 ps     1,269 hold buffers; every mode's
                                                               hold and removal at the 20 ps margin
Before route (SS)       -94.9 ps     -23.0 ps     +5.9 ps      hold repair at SS (-125.8 ps of
                        (BIST                                  setup after the fast session), then
                        -47.8)                                 setup repair: 3 buffers, 137 resized;
                                                               1,075 pins over the slew limit
Global route (SS)       -252.8 ps    -59.5 ps     -11.9 ps     the global route's own estimate of
                                                               every net, clocks included; no
                                                               overflow (19.98% of the resources)
After route (SS)        -198.3 ps    -104.2 ps    -21.6 ps     extracted; 1,320 pins over the slew
                                                  (-10.7 ps    limit (run 21: 1,868)
                                                  in shift)
======================  ===========  ===========  ===========  ====================================

The first two sessions took 6 and 5 minutes, the route session 89, of
which the detailed route 67 minutes on 12 threads (clean after its last
iteration; 29,468 violations after the first).

With every net's parasitics read, the stage's last estimate before the
route (-94.9 ps) stands 103 ps from its own reading after the route
(-198.3 ps), against 128 ps in run 21, and the worst paths after the route
are again ones that the new route made longer, not ones that the repair
mispriced: on the worst (``u_xbar_a.stage[2]`` to ``stage[1]``, bit 131)
an original ``INVx1`` now drives a wire with 317 ps of slew and 454 ps of
delay, and on the BIST results into the TAP the last wire before the
``AO32`` takes 205 ps. The hold misses at SS are the AXI4-Lite read data
from the group table (-21.6 ps, 22 endpoints) and two BIST result stages
of group 0 (-10.7 ps).

4. Sign-off
-----------

At commit e987ec6, in the working checkout with no local change and on the
build folder of these runs (no stage built again), the sign-off command
ran on the tile (run 12's database, 4 cores) and on the top (8 cores), each
with ``--record``, beside the project's own checks, ``make views`` and
``make integration``. The tile ended SIGNOFF OPEN with run 12's figures.
The top ended SIGNOFF FAIL, as listed in the following table against run
21, at SS unless the table says otherwise.

============================  ================================  ================================
Check                         Run 21                            Run 22
============================  ================================  ================================
Setup, func, SS               -238.2 ps, 164 endpoints          -198.3 ps, 149 endpoints
Setup, func, TT / FF          -108.5 ps / -27.3 ps              -53.2 ps / met
Hold, func, SS / FF           -16.9 ps / -38.5 ps               -23.3 ps / -31.2 ps
Setup, shift and capture      -139.7 ps                         -104.2 ps, 2 endpoints
Hold, shift, SS / FF          -55.0 ps / -64.1 ps               -10.7 ps / -31.2 ps
Removal, core_rst_n, shift    -128.3 ps                         met
Port-register skew            35.7 ps (pass)                    pass
Clock slew, TT                180.3 ps, 42 pins                 98.9 ps, 1 pin
Slew over 0.32 ns, SS         1,868 pins, worst 1.02 ns         1,320 pins, worst 0.88 ns
Capacitance                   33.9 fF, 3 pins                   29.7 fF, 1 pin
Port buffers                  81 ports without one              1 (egr2_tready)
Static IR, VDD / VSS          1.94% / 1.80%                     1.95% / 1.81%
Routing                       fail (patches lost)               pass
DRC                           fail (patches lost)               pass (564 windows)
LVS                           fail, 4 M2 ends                   pass
Equiv, gatesim, RTL,          pass                              pass (equivalence with the
crossings, constraints, grid                                    reset clone)
============================  ================================  ================================

The run's verdict was SIGNOFF FAIL, but routing, DRC, LVS and record
failed only on their pending rows, which no longer had a miss under them
(the patch loss of run 21); the rows were removed after the run. The open
classes are slack, electrical, clocks, IR and levels (the tile).

The hold misses in the scan modes moved from ``core_rst_n`` to the BIST
mode register into result group 0, which also limits hold at FF in func;
the reset's removal and hold are met. The worst setup paths are the new
route's (section 3).

5. Project checks
-----------------

=================================  ========================================  ========
Check                              Run 22                                    Verdict
=================================  ========================================  ========
Four-state reset simulation        RTL and synthesized netlists of both      pass
                                   levels
Chain trace and hand-off file      48 chains of 878 to 879 flops, 49 lockup  pass
                                   latches at most 3.0 um from their flops
Shift simulation                   89,760 cell compares, 0 mismatches        pass
Netlist BIST through the TAP       81 of 81 cases                            pass
Tile utilization                   51.1% (window 49% to 55%)                 pass
SLVT share                         tile 6.4%, top 9.2% (limit 25%)           pass
Hold buffers of the top            18.72% of cell area (limit 10%)           missed
IR at 1.25 times, all-broadcast    2.45% VDD, 2.58% VSS, levels added        pass
IR at 1.25 times, all-BIST         2.84% VDD, 2.53% VSS, levels added        pass
Flat timing, both levels           setup -198.3 ps at SS (func, bist),       missed
                                   -104.2 ps (shift, capture); hold
                                   -17.0 ps at SS, -49.5 ps at FF (func,
                                   capture, bist), -38.3 ps at FF (shift)
=================================  ========================================  ========

Flat hold at FF (-49.5 ps, TNS -8,371 ps in func) is worse than the top's
own (-31.2 ps): the misses lie on paths that the tile's timing view does
not hold; they were not read further in this round. The scan modes' flat
hold misses of run 21 (-161.0 and -170.7 ps) are gone with the reset's.

6. Views and integration trial
------------------------------

``make views`` wrote the top's views from run 22 and ``make integration``
passed six of its eight parts, as for run 21. Timing through the Liberty
views reads setup -5.9 ps and hold +117.6 ps at SS (run 21: -77.8 ps and
+126.5 ps), +192.3 ps and +41.0 ps at FF, with the same 204 block ports
(the AXI4-Lite side and ``lite_clk_out``) without a Liberty arc.

7. Clock arrivals
-----------------

``clock_arrivals.tcl`` on the final database with its SPEF
(``runs/r19_arrivals_final.txt``): the leaves and the tile pins lie from
-57.6 to +76.3 ps around 1,234.3 ps at SS and within 60.3 ps of 868.8 ps at
FF (run 21: -75.0 to +72.5 ps and 59.2 ps). The ``lite_clk`` registers lie
19.1 ps after that mean at SS and 52.7 ps before it at FF. The leaves of
``lbs_trunk_30``, whose nets were split, now run latest (+76.3 ps).

8. Not checked
--------------

- The repair stage's hold at FF was not timed after its SS session, whose
  last setup repair took SS hold from 15.1 to 5.9 ps; sign-off reads
  -31.2 ps at FF.
- The paths of flat hold at FF were not read.
- ``egr2_tready``, the one port left without a buffer, reaches the tile's
  ``egr_tready`` pin straight and a hold buffer (``hold57843``) put in by a
  later hold repair. The stage's own port buffer there was probably taken
  out again by the balance session's setup repair, which removed 37
  buffers; that was not confirmed.
- A route of only the nets that the repair changed, which would keep the
  wires that the repair timed, was not tried in this round; the stage still
  routes every signal net again.
