.. ============================================================================
.. r11_top_route.rst
.. Top routing, GDS and first whole sign-off run
.. ============================================================================

================================================
Run 13: Top Routing, GDS and First Sign-off Run
================================================

Run 13 took the top from its clock tree to GDS at commits a5f653b to
eea0f08, against the views of the tile of run 12 written after its tree,
and then through a whole ``signoff run`` of ``signoff/lbs_top.toml`` with
the routed tile's views. Synthesis, floorplan, placement and the stitch
were those of run 11, since the tile's abstract came out the same.

Global route
------------

Run 11 had left two clock nets of the top's tree with 199 gcells of
overflow each, routed straight through tile 2. The router's grid has no
free track over a tile on any layer, M7 included: the gcells sampled over
tile 2 read their full capacity as used on M2 to M7, and they did so too
with all of the tile's obstructions removed. The router also searches near
each net's pins, so a branch with pins in both bands over one tile finds
no way round through a channel 150 um away. A first
global route with the clock fix alone showed the same for ``test_mode``,
whose tile pins face the channels between the bands (1,575 gcells of
overflow after five rounds). Two changes followed:

- After the tree, each branch with pins in both bands over one tile is led
  through the nearer channel by two buffers of its driver's size, ahead of
  the timing repair (``flow/cts/top_cts_post.tcl``). Four branches were
  found (``clknet_5_20_0``, ``clknet_5_21_0`` and ``clknet_5_22_0`` of
  ``core_clk`` and one wire net).
- Before the global route, each tile pin that faces a channel and is joined
  to pins more than a channel away, with no band inside the net's box, gets
  a buffer in its channel at the nearer band's edge
  (``flow/route/band_crossing.tcl``, 33 pins).

The global route then ended without overflow after 13 extra rounds, in
10.8 minutes, and antenna repair found nothing::

    [INFO FLW-0968] 33 tile pins on channels led to a band
    [INFO FLW-0965] 45 band-crossing nets led through the channels
    Total         20523432       4055908           19.76%             0 /  0 /  0
    [INFO ANT-0002] Found 0 net violations.

Detailed route
--------------

The first detailed route, on 7 threads, reached its second pass after 34
minutes and was then killed by the kernel for memory (25.3 GB), while a
routed-database repair of the tile ran its own detailed route beside it.
Two detailed routes of these sizes do not fit in the machine's 47 GB
together. The route was started again from the global route's database on
14 threads and ended clean after 55 minutes (28.8 GB)::

    [INFO DRT-0199]   Number of violations = 26383.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 6340.
    [INFO DRT-0199]   Number of violations = 551.
    [INFO DRT-0199]   Number of violations = 0.

Finishing
---------

The final report first stopped at the grid analysis (PSM-0021), because the
platform gives the top's M8 and M9 straps no resistance; the top's
``PRE_FINAL_REPORT_TCL`` now sets them from the extraction rules. The
channel buffers had named their far nets after themselves, which made the
Verilog netlist illegal (Icarus: "has already been declared") and left four
clock nets without parasitics in the SPEF (STA-1652). The same hook now
renames any net named like an instance before the views are written::

    [INFO FLW-0969] 4 nets renamed apart from instances

Sign-off
--------

The whole ``signoff run`` of the top read the routed tile's views and took
68 minutes on 8 jobs, most of it in DRC::

    PASS  drc          3 of 3 items passed, 4077 s
    SIGNOFF FAIL lbs_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings, ir, slack, clocks, electrical, levels, record

Size, placement, grid, macros, power, parasitics, corners, routing, DRC,
LVS, constraints, the SDC checks, exceptions, coverage, bench and mutants
passed. The levels check fails because the tile's run is not PASS, and the
record check because no top figures had been recorded; they were recorded
afterwards with ``--only bench,size,placement,slack,routing,power --record``
and ``--only exceptions,constrained,sdc --record``. Four checks
failed on the configuration and bench rather than on the layout, and were
mended and run again with ``--only`` into folders of their own:

- crossings: the qualified crossing of the BIST results still named the
  register ``result_fail`` of an earlier RTL. It now names the controller's
  ``table_fail`` and ``tile_result`` registers, and the check passes (11 of
  11 items).
- equiv and rtl: the top's chains reach the tiles' ``scan_in`` pins only in
  the layout, so 48 tile inputs differed from the synthesized netlist and
  the RTL. ``[[inserted]]`` now holds those pins at 0 as it holds
  ``scan_en``, and both checks pass (6 of 6 items each).
- gatesim: every run stopped in the first cycle on an egress assertion of
  the tiles' RTL, because the top's netlist starts from random state and
  its reset pipeline reaches the tiles only after some cycles. The bench
  now turns the design's assertions off until reset has acted, and bench
  and gatesim pass (15 and 22 items).

The misses that stand are listed in the following table, at SS unless
stated.

===========  ====================================================================
Check        Miss
===========  ====================================================================
slack        Setup -724 ps (1,118 of 17,442 endpoints), -775 ps on the
             ``scan_out`` ports. Hold -314 ps at FF in shift and capture
             (2,024 endpoints), -244 ps in func (906 endpoints). Output hold
             -119 ps at FF on egress ports. Removal -131 ps on
             ``core_rst_n`` in the scan modes
clocks       Port-register skew 252 ps against 50 ps (26 of 51 port
             registers); clock slew 130 ps against 60 ps at TT behind the
             ``lite_clk`` divider (27 pins)
electrical   Slew up to 5.27 ns against 0.32 ns on 3,944 pins, worst at the
             channel buffers of long nets; capacitance 63.3 fF against
             46.1 fF on 4 crossbar flop outputs
ir           Static drop 5.78% on VDD and 12.9% on VSS against 1.8%, at the
             centre of tile 1
===========  ====================================================================

A clean session with the slow corner alone, at the tree stage, showed the
cause of most timing misses. The top's registers arrive between 1,250 and
1,690 ps after the clock port, and the tile pins between 847 ps (tile 0)
and 1,156 ps (tile 3), so the tree that the flow balanced with both corners
loaded is not balanced at the slow corner alone. The long nets that the channel leads and
the repair skipped after global routing add slew and delay. The IR drop
concentrates where the tiles' current enters through the M6 to M7 vias
under the top's straps.

The project's own scripts on the routed top::

    PASS vt_share lbs_top: SLVT 10.7% of cells (limit 25.0%)
    PASS hold_buffers lbs_top: 7.80% of cell area (limit 10.0%)
    SCAN CHAINS PASS
    top    PASS (48 chains, 878 to 879 flops, 56 bits each, 935 cycles, 0 mismatches, 107 s)
    FAIL ir_drop lbs_top broadcast VDD: top 22.42 mV + tile 5.89 mV = 28.31 mV, 4.04% of 0.70 V (limit 3.0%)
    FAIL ir_drop lbs_top broadcast VSS: top 24.38 mV + tile 7.82 mV = 32.19 mV, 4.60% of 0.70 V (limit 3.0%)

The netlist BIST simulation through the TAP ran on the routed netlists of
both levels and passed all 81 fault cases, with the four group-table
escapes of the Design Plan confirmed::

    bist-netlist: 81 cases, 81 passed, 0 failed

Flat timing of both routed netlists, with the tile's SPEF read for each
copy under its instance path, first stopped on 1,986 drivers without
parasitics. They are the clock tree's dummy loads (``clkload*``), which
drive no net, so the script now fails only on a driver with loads and no
parasitics; with every tenth net taken out of the top's SPEF it failed on
4,247 such drivers. The results in every mode::

    FAIL flat_timing func slow: setup WNS -711.2 ps, TNS -111625.3 ps (limit 0)
    FAIL flat_timing func slow: hold WNS -309.5 ps, TNS -116430.0 ps (limit 0)
    PASS flat_timing shift fast: setup WNS 85.7 ps, TNS 0.0 ps (limit 0)
    FAIL flat_timing shift fast: hold WNS -313.5 ps, TNS -249048.9 ps (limit 0)
    FAIL flat_timing capture slow: setup WNS -217.5 ps, TNS -657.8 ps (limit 0)
    FAIL flat_timing capture fast: hold WNS -313.6 ps, TNS -265100.9 ps (limit 0)
    FAIL flat_timing bist slow: setup WNS -711.2 ps, TNS -110662.9 ps (limit 0)
    FAIL flat_timing bist fast: setup WNS -600.4 ps, TNS -10631.9 ps (limit 0)
    FAIL flat_timing func fast: hold WNS -232.1 ps, TNS -243509.0 ps (limit 0)

Flat setup at SS reads 13 ps better than the top's sign-off figure (-711
against -724 ps), and flat hold in func at SS 65 ps worse (-310 against
-244 ps). The func fast run first stopped on a script edit made while it
started, and was run again alone.
