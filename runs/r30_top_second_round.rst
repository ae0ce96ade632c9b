.. ============================================================================
.. r30_top_second_round.rst
.. Second repair round of the top, tile repair by corner
.. ============================================================================

====================================================================
Runs 42 to 44: Second Repair Round of the Top, Tile Repair by Corner
====================================================================

1. Run 41's paths
-----------------

Run 41's routed top read -192.5 ps of setup at SS in func on the stage's
extraction (85 endpoints). An OpenSTA session on its final database and SPEF
(func, SS, propagated clocks) split each failing path into clock and data:

=========================================================  ========  =======  ========  =====
Path                                                       Slack     Skew     CRPR      Data
=========================================================  ========  =======  ========  =====
``bist_mode`` to ``result_group[3].u_control/q[0]``        -192.5    +192.3   70.6      1006
``bist_mode`` to ``bist_column[3].u_middle/q[1]``          -192.4    +192.3   70.6      1006
``egr_cells_stage_2[3]`` to ``egr_cells_stage_3[3]``       -126.6    +126.3   70.6      1013
``u_tile3`` to ``u_flag_broadcast.stage[3]``               -116.7    -246.1   61.6      1364
``xbar_a.stage[0]`` destination to ``u_tile0`` (23 ends)   -89.6     +622.4   51.0      672
``xbar_b.stage[1]`` to ``xbar_b.stage[3]`` (19 ends)       -68.9     +165.2   78.3      902
=========================================================  ========  =======  ========  =====

Skew is the launch clock's late arrival less the capture clock's early one,
in ps (the tile pins' figures include the tile's Liberty arcs). In 31 of the
40 worst paths the capturing register was a core_clk register whose clock
came 100 to 190 ps before its launching register's, derates included, and
the data took a whole cycle on a wire across the strip: ``bist_mode`` sits
at x = 24 um and both stages of tile 3's column at x = 970 um, where the
RTL places the first of the two stages on the way (lbs_top, BIST run flag
stages). The placer pulled it to its single load.

The repair's estimate had read -64.6 ps before run 41's route. Every net
over 5 fF in the repair's last estimate was compared with its extraction
after the route (``flow/eco/wire_ratio.py``, median of the per-net ratio)::

    signal_capacitance 1.406 18542
    signal_resistance 1.022 18542

so the estimate that the repair gives each net it adds or changes, the
platform's ``set_wire_rc`` figures, reads 29% less capacitance than the
router's wires get. The script fails on a file that holds no net (seen on a
truncated SPEF) and on a ratio outside 0.2 to 5.

2. Run 42: a second round on run 41
-----------------------------------

``make eco2-top`` runs the top's three repair sessions again on run 41's
routed and repaired database, with two settings of its own:

- ``LBS_ECO_WIRE_RATIO``: the platform's ``set_wire_rc`` figures are scaled
  by the ratios of the round before (0.0330 kOhm/um and 0.2437 fF/um for
  signal wires).
- ``LBS_ECO_EARLY_PADS``: a core_clk register that ends a path missing setup
  in func or bist, and whose clock arrives more than 25 ps before the mean,
  gets pads on its clock pin toward the mean while every path that it
  launches keeps 10 ps of setup slack in both modes.

A second round also keeps every buffer in its setup repair. The first try
removed buffers as the first round does, and the repair's own timer went
from -134.4 to -288.3 ps on the worst path, since each removal merged two
routed nets into one estimated net; it was stopped. Tck registers were
first taken against the core_clk mean as well (six TAP data register bits
got six pads each); the pads now take core_clk registers only.

The balance session gave 40 pads to 32 registers (result group and column
stage of tile 3 two each, 58 ps), and design repair cut the pins over the
slew limit from 706 to 58:

==================  ============  ============  ============  ============
Session end (SS)    func          bist          shift         capture
==================  ============  ============  ============  ============
Start (run 41)      -192.5        -126.6        -57.8         -57.8
Balance             -144.9        -75.9         -19.2         -19.2
Route               -164.3        -75.8         -1.9          -1.9
==================  ============  ============  ============  ============

Hold at FF went from -41.6 ps (the pads) to +20.0 ps in every mode in the
hold session, and the route session ended at +15.2 ps at SS. The round
changed 907 nets.

The later sessions' parasitics were wrong in every earlier run of this
stage. A ``read_spef`` replaces the parasitics of every net at its corner,
and a net that the file does not hold reads as bare pins, so in the hold
and route sessions the nets that the balance session added had no wire
(shown on the tile, section 4, where a new net's wire capacitance went from
12.29 fF to none after the extraction was read again). Those sessions now
read the extraction without the nets whose pins or cells changed since the
routed database, and estimate every other net on its own (751 nets in run
42's hold session), under ``LBS_ECO_ESTIMATE_CHANGED``, which the second
round sets; the first round (runs 25 to 41) was made without it and keeps
its recipe until it is run again. Run 42's hold and route sessions were
run again with that change. The route session's setup repair still lost
ground (-154.7 ps after its hold repair, -164.3 ps at its end), and the
worst path stayed ``bist_mode`` to tile 3's column stage, a wire across the
strip that sizing and buffering on the estimate could not mend.

The held route (8 threads, with the channel-mouth rule) had 12,757 nets to
route: 907 changed, 3,989 on the pins of 1,179 new or moved cells and 7,861
at the channel mouths, among 46,948 held. Its first two iterations read
27,013 and 10,121 violations in 58 minutes, beside the tile's held route
and sign-off, and it was stopped there, since its import, report, final
stage and a sign-off would not have ended within the session. The second
round therefore stays out of the main flow (``lbs_top_ROUTED = eco``), and
``make eco2-top`` keeps it for a later run. Its estimate at the end of the
route session, -164.3 ps, matches run 29's sign-off and improves on run
41's -192.5 ps, but it has not been routed or extracted.

The ratio of the clock nets (1.190 in capacitance, 0.751 in resistance
over 180 nets) compares extraction with an estimate that the first round
wrote before its constraints were read, when clock nets take the signal
figures; applied to the platform's clock figures it overstates the clock
wires' resistance. Only the pads and clock splits of the second round read
it. The later sessions now write their estimate with the mode read.

3. Trial: the BIST stages moved to the middle of their hop
----------------------------------------------------------

A trial of the balance session moved the two stages of the BIST run flag
and the result groups' control stages to the middle of their hop when
their source and loads lay more than 400 um apart (eight registers of
tiles 2 and 3), took the buffers off their input and output nets, joined
each clock pin to the nearest leaf of the tree, and left the rest to design
repair (``r30_stage_relocation.patch`` on top of ``top_eco.tcl``). Its
balance session read -75.9 ps at SS in func, against -144.9 ps without the
move, but that figure did not hold. The moves and the net changes were made
in the database, where the estimator does not see them, so the moved
registers' nets kept their old, short extraction. The hold session, which
estimates each changed net again, read -2,275.5 ps of setup at FF through
``bist_column[2].u_middle/_0_``: the moved register's output also feeds
the lockup latch ``scan_lockup_24_0``, which is dont_touch, so design
repair could not buffer the 320 um net to it, and the hold session stopped
on the same latch (RSZ-3006). The trial was not adopted. The stages belong
where the RTL puts them, and the placement of the top is the place to fix
them: a region or a fixed location for each column's first stage and each
result group's control stage, so that the scan stitch orders them where
they stand.

4. Run 43: the tile's repair by corner
--------------------------------------

The tile's repair on its routed database (``make eco-tile``, not in the
main flow) had run in one session with both corners, where the placement
estimate could not be read ahead of the extraction (insert_buffer stopped
with EST-0104), so the repair timed every net that it added as bare pins;
in runs 33 and 37 it met setup on its own timer, and the routed tile read
-62 ps. ``eco.tcl`` now runs as the top's does, one corner a session
(setup at SS, hold at FF, hold within the setup margin and the global
route at SS), with the tile's own wire ratios and the parasitics of the
later sessions read as in section 2. The slew split inserts its twin
buffer before it moves the loads, which had stopped the first session with
EST-0104 too.

The tile's ratios, from its own estimate and extraction of run 12::

    signal_capacitance 1.141 4840
    signal_resistance  0.999 4840
    clock_capacitance  1.048 268
    clock_resistance   1.312 268

=====================================  ==============  ==============
Figure                                 Run 12          Repair, end
=====================================  ==============  ==============
Setup, func and bist, SS               -15.3 ps        +5.1 ps
Hold, FF, every mode                   -41.5 ps        +10.0 ps
Pins over the slew limit, SS           22              0
=====================================  ==============  ==============

The repair changed 455 of 49,184 signal nets; a new session on its
database read -0.7 ps of setup at SS and +5.8 ps of hold at FF, since the
route session's 53 resizes at SS used hold margin that it cannot see. The
35-load net ``net8061``, behind runs 33 and 37, changed again (its driver
upsized and moved one row).

The held route routed 1,794 nets (455 changed, 1,339 held nets on the pins
of new or moved cells) and ended clean after its 16th iteration in 34
minutes at 4 threads. The report session's extraction read setup +2.2 ps
at SS and +84.3 ps at FF in func and bist, hold +19.7 ps at SS and +5.7 ps
at FF, and no pin over the slew limit.

The tile's sign-off on that database (``make final-tile`` and ``signoff
run`` in a separate checkout, with ``lbs_tile_ROUTED = eco``) found nothing
under the pending rows ``lbs_tile:slack`` and ``lbs_tile:electrical``, but
failed two checks that run 12 had passed:

- routing: 16,051 M2 minimum-area and 4,801 corner-spacing violations,
  among others;
- lvs, gds/wires: 13 M2 wires of the database missing from the GDS.

Both came from the import, not from the route. The repair sessions extract
their database, and the extraction leaves every wire ordered into one path
through its vias, which splits straight runs into abutting segments at
their junctions (7,732 of the 47,389 held nets had other shapes than in the
routed database, such as ``_00003_``'s M2 run from 150.984 to 153.441 um
in three pieces) and ends a path at its last point's extension. The import
kept those wires for every held net. It now takes each held net's wire from
the routed database that the stage started from (``LBS_ECO_ROUTED``,
``route.odb`` for the tile), through that database's DEF, and fails unless
the net gives exactly that database's shapes; on run 43 all 47,389 did, in
31 s. It fails on a routed database whose nets have no wires (seen with the
tile's ``cts.odb``). A flattening of the ordered wires, a path a piece, was
tried first and dropped, since it kept the split shapes.

With the routed wires put back, the sign-off's gds/wires item passed, but
LVS found one short, between ``clknet_0_u_ingress.quarter[0].gated_clk`` and
``clknet_4_11__leaf_u_ingress.quarter[14].gated_clk``. The held route had
held each net at the shapes that its scratch session read from the
repaired DEF, where the ordered paths lose the ends of their last segments,
and routed the changed nets into that room. The held route's first round
now holds each net at the routed database's shapes too (``held_route.py``,
``LBS_ECO_ROUTED``), so that the router sees what the import puts back.

The held route ran again with that rule (1,794 nets, clean after 16
iterations in 17 minutes at 8 threads), and the report session read the
same figures. The sign-off's timing, routing and LVS checks on that
database (``--only timing,routing,lvs``, in the separate checkout):

=====================================  ==============  ==============
Figure                                 Run 12          Run 43
=====================================  ==============  ==============
Setup, func and bist, SS               -15.3 ps        +2.0 ps
Setup, TT / FF                         met             +74.3 / +85.4
Hold, FF, every mode                   -41.5 ps        +5.7 ps
Hold, SS                               met             +19.7 ps
Pins over the slew limit               22              0
Port-register skew                     85.4 ps         86.7 ps
Routing rule violations                0               479
LVS shorts                             0               1
=====================================  ==============  ==============

Slack and electrical found nothing under their pending rows, so the
repair by corner meets the tile's timing and slew classes, but the route
does not hold: 411 corner-spacing violations on M2 to M4 and 68 end-of-line
violations, each between a held net and a routed one, and the same short
between the two ingress clock nets, although the router's own count was
zero. The router keeps its spacing to the held nets' special wires only in
part. Run 43 is therefore not the tile's database, and the tile stays at
run 12 (``lbs_tile_ROUTED = route``). A route of every net again from the
kept guides, as the top's recipe does (``LBS_HELD_ALL=1``, whose run 44
passed the routing check and LVS), is the next attempt for the tile.

5. Run 44: run 41's top through the sign-off
--------------------------------------------

Run 41's database, the flow's top since commit a8ebda9, had not been
through the sign-off. ``signoff run signoff/lbs_top.toml --only
function,logic,layout,timing,lvs,project`` (every check but DRC, 8 threads,
62 minutes) read:

==============================  ==============  ==============
Figure                          Run 29          Run 41 (44)
==============================  ==============  ==============
Setup, func, SS                 -164.4 ps, 103  -192.5 ps, 73
Setup, bist, SS                 -148.6 ps       -126.6 ps
Setup, shift and capture, SS    -148.6 ps       -57.8 ps
Setup, func, TT                 -46.2 ps        -74.1 ps
Hold, FF                        -12.2 ps        -23.4 ps, 2
Pins over the slew limit, SS    645             706
Clock slew, TT                  62.9 ps, 3      met
Static drop VDD / VSS           1.94 / 1.80%    1.94 / 1.80%
Routing, LVS                    pass            pass
==============================  ==============  ==============

The clocks check found nothing under the pending row ``lbs_top:clocks``,
which was taken out. The record check failed on the wire length against
``runs/signoff.csv``, which holds run 22's top, as in run 30. The project's
own checks on run 41 (``make own-signoff``, after ``make activity`` on its
netlists): utilization 51.1%, SLVT 6.4% (tile) and 9.2% (top), hold
buffers 7.49% and 18.68%, IR at 1.25 times the higher load 2.84% at
worst, and flat timing -192.5 ps of setup at SS (the top's own worst path,
where run 29's netlists read -331.1 ps) and -46.7 ps of hold at FF on input
ports into tile registers. The integration trial passed all 11 parts on run
41's views.

6. Stamps written by hand
-------------------------

``top_eco.tcl``, ``held_route.py`` and ``import_routes.py`` are inputs of
the first round's stamps. Their second-round code runs only under
``LBS_ECO_WIRE_RATIO``, ``LBS_ECO_EARLY_PADS`` and
``LBS_ECO_ESTIMATE_CHANGED``, the held route reads ``LBS_ECO_ROUTED`` only
when it holds nets, which the first round's full route does not, and the
import reads no held net there, so run 41's databases were kept and the
first round's two stamps written again by hand after each change (01:20,
01:26, 01:45, 03:37 and 04:36). A clean build runs the committed scripts.
Run 42's hold and route sessions were run by hand after its balance
session, and its held route used ``held_route.py`` before the change that
holds the routed database's shapes.

7. Not run or not checked
-------------------------

- DRC on run 41's database (run 44 left it out for time).
- Run 42's held route, import, extraction and sign-off; its figures are the
  repair's own estimate.
- Run 43's DRC, IR and the rest of its sign-off, its flat timing and its views.
- The second round's clock ratio (section 2).
- Flat timing and the integration trial on run 42 and run 43.
