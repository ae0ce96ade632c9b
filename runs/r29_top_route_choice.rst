.. ============================================================================
.. r29_top_route_choice.rst
.. Netlist timing in the integration trial, and the top's repair routes
.. ============================================================================

==============================================================
Runs 39 to 41: Netlist Trial, Held and Full Routes of the Top
==============================================================

1. Run 39: the integration trial with netlist timing
----------------------------------------------------

The trial's Liberty timing had failed on run 29's views at both corners
(run 31), because 204 block ports have no arc in the Liberty views: the
``lite_clk`` domain, whose budgets count from the generated clock on
``lite_clk_out``, and the scan ports, which the functional mode blocks at
gates. The Integration Notes, section on the views, already send the chip
to time these ports with the netlist, the SPEF and the mode constraints.
The trial now does that itself (``tests/integration/netlist_timing.tcl``):
one OpenSTA session per mode and corner reads the kit's cell and SRAM
libraries of the corner, the tile's Liberty view of the corner,
``lbs_top.v``, ``lbs_top.spef`` and ``lbs_top_func.sdc`` or
``lbs_top_shift.sdc``, unedited, and classes every block port as timed,
constant, a clock, or blocked by the mode. It fails on a loaded net without
parasitics and on a port that no mode times. A port without a Liberty arc
then passes the Liberty timing only if the netlist timing timed it at that
corner. On a copy of ``lbs_top_func.sdc`` without the ``lite_clk_out``
clock, the func session at SS fails with 106 AXI4-Lite ports untimed, and
the trial records that as one of its parts.

On run 29's views all 11 parts passed (9.7 minutes, each netlist session
under 1 GB and about 30 s):

=====  ======  =========  ==========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ==========
func   SS      -164.4 ps  +4.6 ps
shift  SS      -148.6 ps  +4.9 ps
func   FF      +27.5 ps   -21.1 ps
shift  FF      +83.1 ps   -21.1 ps
=====  ======  =========  ==========

Setup at SS repeats the top's sign-off of run 30. Hold at FF reads
-21.1 ps on ``egr1_tready`` into ``egr_cells_stage_1[1]``, where the
sign-off read -12.2 ps on other endpoints; the handed-off mode constraints
fold the register arrival into the egress budget, and the difference was
not traced further. Of the 204 ports without arcs, 203 were timed (107 in
func, all in shift) and ``lite_clk_out`` is a clock. The scan ports are
timed in shift only, and ``scan_en`` switching is timed in no mode that the
trial reads (capture times it).

2. Run 40: the held route with the channel mouths
-------------------------------------------------

Run 36's first round had ended with 309 violations after 8 iterations,
290 of them within 10 um of one channel mouth, at tile 1's north-east
corner (x = 646 to 653 um, y = 164 to 173 um), nearly all between routed
nets, among held wires that left them no room. ``held_route.py`` gained a
rule, set for the top: every held net with a shape within 10 um of the
mouth of a channel between two tiles is routed with the changed nets.
``make eco-top`` at commit fc88c6e (8 threads) routed 23,008 nets in the
first round (5,603 changed, 11,434 on the pins of new or moved cells,
5,971 at the six mouths) and ended clean at the last of its 17
iterations, in 75 minutes at 27.5 GB::

    31473, 10625, 9016, 2205, 672, 271, 128, 58, 31, 30, 15, 15, 4, 4, 4, 4, 0

The import then stopped on a clock net released at a mouth::

    import_routes: FAIL, net clknet_0_lbs_trunk_20_clock: unread routing word 'TAPER'

``import_routes.py`` now reads a TAPER path at the default width and every
other path of a net with a non-default rule at the rule's layer width; on
the repaired database, the 37 rule nets and 300 others re-encoded from the
DEF gave exactly their original shapes (commit d97301e). The stage ran
again from its held route, which repeated the same iterations (86 minutes),
and the import kept the wires of the other 36,315 nets. The stage's
extraction read setup -193.2 ps in func at SS, -107.2 ps in bist and
-66.7 ps in the scan modes, hold +3.0 ps, and 750 pins over the slew limit.

The top's sign-off on this database (stopped after its IR check, to free
the machine for run 41) read:

==============================  ==============  ==============
Figure                          Run 29          Run 40
==============================  ==============  ==============
Setup, func, SS                 -164.4 ps       -193.2 ps
Setup, bist, SS                 -148.6 ps       -106.3 ps
Setup, shift and capture, SS    -148.6 ps       -66.7 ps
Setup, func, TT                 -46.2 ps        -74.4 ps
Hold, FF                        -12.2 ps        -25.0 ps
Pins over the slew limit, SS    645             750
Clock slew, TT                  62.9 ps, 3      60.3 ps, 2
Static drop VDD / VSS           1.94 / 1.80%    1.94 / 1.80%
Parasitics                      pass            4 nets without
==============================  ==============  ==============

The worst setup path is run 29's, from ``u_bist_ctrl.bist_mode`` to the
result registers of tile 3, whose repeated wire across the die came out
slower. The hold misses are column reset stages of tile 2 to tile 3.

Four loaded nets had no parasitics (``net38929``, ``net39517``,
``u_tap/net32410``, ``u_tap/net32412``). They are buffer-to-buffer nets
whose pins the repair did not change and whose wires it left gone, so
that no list named them and the held route never routed them. The
integration trial's netlist timing stopped on the same four drivers. The
held route's first round now routes every signal net of two or more pins
that has no wire (exactly these four on run 40's repaired DEF), and the
import fails on any signal net left without one; on run 40's routes it
stops with ``4 signal nets without a wire`` (commit b0405d8).

3. The route chosen for the top
-------------------------------

The held route keeps the wires of nets that no repair touched, which on
the tile left setup near the repair's estimate. On the top, 17,405 held
nets had to be released beside the 5,603 changed ones for the router to
converge, and run 40 read 29 ps less setup and 105 more slew pins than
run 25, which had routed every net again from the kept guides.
``held_route.py`` therefore gained ``LBS_HELD_ALL=1``, which holds no net
and routes all 59,327 signal nets from the guides (the changed nets' new
ones and the others' kept ones), as run 25 did; the top's recipe sets it
(commit a8ebda9). Run 41 (section 4) then showed that the route was not
the cause.

4. Run 41: every net routed again
---------------------------------

``make eco-top`` at commit a8ebda9 started at the held route, the repair
stage's stamp matching, and routed all 59,327 signal nets with none held
(8 threads, beside a CI run). It ended clean after 10 iterations in 109
minutes::

    31830, 7855, 6999, 968, 148, 28, 9, 4, 4, 0

The stage's extraction, against run 40's on the same repaired database and
run 25's on run 29's:

==============================  ===========  ===========  ===========
Figure (stage, SS)              Run 25       Run 40       Run 41
==============================  ===========  ===========  ===========
Setup, func                     -164.4 ps    -193.2 ps    -192.5 ps
Setup, bist                     -148.6 ps    -107.2 ps    -126.6 ps
Setup, shift and capture        -148.6 ps    -66.7 ps     -57.8 ps
Hold                            +3.1 ps      +3.0 ps      +5.5 ps
Pins over the slew limit        645          750          706
==============================  ===========  ===========  ===========

Routing every net again gave the held route's setup within 1 ps, so the
29 ps lost against run 25 come from the repair of run 36 on the views with
the input slew limit, which runs 40 and 41 share, not from the way it was
routed; the cause inside that repair was not found. The full route is
kept for the top because it converged with six iterations to spare, where
the held route was clean only at its last allowed one, at the cost of
about 25 more minutes.

5. Not checked
--------------

- Run 40's sign-off did not reach its layout checks (DRC, LVS), and its
  record was not written. The project's flat timing on its netlists
  stopped in every mode and corner on the same four nets without
  parasitics (``4 drivers with loads have no parasitics``), so the effect
  of the tile pins' slew repair on flat timing is not measured. Its hold
  buffers took 18.68% of the top's cell area.
- The held route with the mouth rule and the wireless-net rule together
  has not run; the mouth rule is no longer set by any recipe.
- The hand-off SDC's egress hold figure (section 1) was not traced.
- Run 41 has not been through the sign-off, the views or the trial.
- The comment of ``held_route.py`` on this choice was corrected after run
  41, and the stage's stamp was written again by hand with the corrected
  file, whose code is the one that run 41 ran.
