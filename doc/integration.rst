.. ============================================================================
.. integration.rst
.. Outline, pins, clocks and views for chip integration
.. ============================================================================

=================================
Barranca-LBS Integration Notes
=================================

1 Design
========

Barranca-LBS is the multicast switch of the video-distribution router, built
in ASAP7 at 1.0 GHz. It is handed over as one hard block, ``lbs_top``, that
holds four routed ``lbs_tile`` instances and 30 SRAM macros. The block is a
strip of about 6:1 placed east-west between the ingress packet processor to
the north and the video output block to the south. Ingress streams enter on
the north edge above their tiles, egress streams leave on the south edge
below them, and control, AXI4-Lite, scan and test access use the west edge.
Ports, registers and protocols are given in the Barranca-LBS Interface
Specification, scan and memory BIST in the Barranca-LBS Test Access
Integration document.

2 Outline
=========

The die is 1,275.048 um by 216.810 um, with its origin at the lower left
corner (``DIE_AREA`` 0 0 1275.048 216.81). The regions inside it are listed
in the following table, read from the routed database of run 13.

==================  ====================  ==================
Region              x (um)                y (um)
==================  ====================  ==================
Die                 0 to 1,275.048        0 to 216.810
Core                1.080 to 1,273.968    1.080 to 215.730
West region         1.080 to 41.472       1.080 to 215.730
South band          41.472 to 1,273.968   1.080 to 51.840
Tiles               41.472 to 1,273.968   51.840 to 164.970
North band          41.472 to 1,273.968   164.970 to 215.730
Tile ``u_tile0``    41.472 to 340.848     51.840 to 164.970
Tile ``u_tile1``    352.512 to 651.888    51.840 to 164.970
Tile ``u_tile2``    663.552 to 962.928    51.840 to 164.970
Tile ``u_tile3``    974.592 to 1,273.968  51.840 to 164.970
Group table copy 0  28.792 to 37.152      169.440 to 211.440
Group table copy 1  28.792 to 37.152      123.120 to 165.120
==================  ====================  ==================

The channels between the tiles are 11.664 um wide, and the tile pitch is
311.04 um. The bands and the west region hold the top's logic, and the
bands carry all east-west nets.

3 Pins
======

3.1 Signal pins
---------------

The signal pins are listed by edge in the following table, read from the
routed database of run 13 and unchanged in the floorplan of run 19. North
and south pins are 0.024 um by 0.096 um on M5, west pins 0.096 um by
0.024 um on M4, and all pins touch the die edge. Each ingress pin stands
straight above the same pin of its tile and each egress pin straight below
it. The exact position of each pin is in the LEF
view.

=====  =====  ==============================================  ====  ========================
Edge   Layer  Ports                                           Pins  Centres (um)
=====  =====  ==============================================  ====  ========================
North  M5     ``ing0_*``                                      139   x 235.884 to 269.196
North  M5     ``ing1_*``                                      139   x 546.924 to 580.236
North  M5     ``ing2_*``                                      139   x 857.964 to 891.276
North  M5     ``ing3_*``                                      139   x 1,169.004 to 1,202.316
South  M5     ``egr0_*``                                      263   x 235.836 to 287.004
South  M5     ``egr1_*``                                      263   x 546.876 to 598.044
South  M5     ``egr2_*``                                      263   x 857.916 to 909.084
South  M5     ``egr3_*``                                      263   x 1,168.956 to 1,220.124
West   M4     ``scan_en``                                     1     y 2.412
West   M4     ``scan_in[47:0]``, bit 0 southmost              48    y 3.276 to 43.932
West   M4     ``scan_out[47:0]``, bit 0 southmost             48    y 44.796 to 85.404
West   M4     ``test_mode``                                   1     y 86.268
West   M4     ``s_axil_*``                                    106   y 87.180 to 179.436
West   M4     ``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``  5     y 180.348 to 183.852
West   M4     ``core_clk``                                    1     y 188.124
West   M4     ``core_rst_n``                                  1     y 195.756
West   M4     ``lite_clk_out``                                1     y 203.388
West   M4     ``lite_rst_n``                                  1     y 210.972
East          None                                            0
=====  =====  ==============================================  ====  ========================

3.2 Supply pins and bumps
-------------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
supply pins are the M9 straps, 254 for each net, 1.6 um wide at 5 um pitch
and running the full core height from y = 1.071 um to y = 215.739 um. The
``VSS`` straps are centred at x = 6.524 + 5k um and the ``VDD`` straps at
x = 8.524 + 5k um, for k = 0 to 253. These figures were read from the
floorplan of run 19.

The grid is fed by a bump array at 50 um pitch, centred on the die, with 25
columns at x = 37.524 + 50c um and 4 rows at y = 33.405 + 50r um. ``VDD``
and ``VSS`` alternate in a checkerboard, with ``VDD`` where c + r is even.
The M8 and M9 straps repeat every 5 um, and a pair stands astride each bump
row and column, so that every bump lands 1.0 um from a crossing of its own
net's M8 and M9 straps. The top's IR check feeds the supply into the M9
strap of the bump's net beside each bump, at the points in the following
table (``signoff/lbs_top_power.toml``, written from the floorplan of run 19
by ``flow/scripts/bump_sources.tcl``). The chip's bump array must match
them.

===  ==========================  ==================  =====
Net  x (um)                      y (um)              Bumps
===  ==========================  ==================  =====
VDD  38.524 + 100j, j = 0 to 12  33.405 and 133.405  26
VDD  88.524 + 100j, j = 0 to 11  83.405 and 183.405  24
VSS  36.524 + 100j, j = 0 to 12  83.405 and 183.405  26
VSS  86.524 + 100j, j = 0 to 11  33.405 and 133.405  24
===  ==========================  ==================  =====

The nominal supply is 0.70 V. The static IR limit of the Barranca-LBS
Requirements is 3% per rail at 1.25 times the higher of the all-broadcast
and the all-BIST load. It is shared out as 0.6% for a tile and 1.8% for the
top at the workload's power, whose drops add.

4 Layers
========

The block uses all metal layers over its whole outline, and no layer is free
for the chip's routing across it. Signals route on M2 to M7 (the tiles on M1
to M6 inside their outlines), and M8 and M9 carry only the power grid. The
LEF view obstructs M1 to M9 over the die and leaves V9 and Pad to the bumps.
The use of each layer is listed in the following table, with the signals of
run 13 and the power grid of run 19.

=====  ==========  ========================================================================
Layer  Direction   Use over the block
=====  ==========  ========================================================================
M1     vertical    Cell pins, supply rails, tile signals
M2     horizontal  Supply rails at 0.54 um pitch, signals
M3     vertical    Signals
M4     horizontal  Signals, SRAM supply rails, west pins
M5     vertical    Signals, straps at 5.4 um pitch, north and south pins
M6     horizontal  Signals, straps at 5.4 um pitch (the tiles' supply pins)
M7     vertical    Top signals and straps at 10.8 um pitch over the bands, channels and
                   west region, straps only at 2.7 um pitch over the tiles
M8     horizontal  Straps of 1.6 um at 5 um pitch per net
M9     vertical    Straps of 1.6 um at 5 um pitch per net, the supply pins
=====  ==========  ========================================================================

5 Clocks
========

The block has three clocks, listed in the following table with their
periods by mode. The constraints define each clock with a duty cycle of
50% and reserve an uncertainty of 30 ps for setup and 10 ps for hold on
each of them, which must cover the jitter of the clock that the chip
provides.

================  =========  =============  =================  ==========
Clock             Direction  func and bist  shift and capture  Edges used
================  =========  =============  =================  ==========
``core_clk``      input      1,000 ps       10,000 ps          rising
``lite_clk_out``  output     2,000 ps       10,000 ps          rising
``tck``           input      20,000 ps      20,000 ps          both
================  =========  =============  =================  ==========

``core_clk`` is provided by the chip at 1.0 GHz in the functional and BIST
modes and by the tester at up to 100 MHz in the scan modes. The block uses
only its rising edge. Inside the block a trunk of buffers leads it from the
pin to the centre channel, and an H-tree spreads it from there to 16 leaves
over the two bands. The branch to each tile is padded so that the tile's
registers see the clock with those of the top. The insertion delay from the
pin is listed in the following table, measured at the tree stage of run 19
with placement parasitics. A tile's registers are counted at its clock pin
plus the tile's own insertion (384.1 ps at SS and 262.3 ps at FF).

======  ========================  ====================  ====================
Corner  Mean of leaves and tiles  Leaves from the mean  Tiles from the mean
======  ========================  ====================  ====================
SS      1,192.5 ps                -14.1 to +9.0 ps      -10.1 to +12.8 ps
FF      819.3 ps                  -9.6 to +20.8 ps      -16.6 to +17.3 ps
======  ========================  ====================  ====================

Routed and extracted (run 22, ``runs/r19_arrivals_final.txt``), the leaves
and the tiles lie from -57.6 to +76.3 ps around a mean of 1,234.3 ps at SS
and within 60.3 ps of 868.8 ps at FF. The port budgets of
section 7 count from the mean arrival at the block's registers, about
1,230 ps at SS and 870 ps at FF in run 22, and the chip must
therefore clock the logic beside the ports with a matching delay. The
Liberty views carry the tree in their arcs, and the chip clocks them at the
pin.

``lite_clk_out`` is made by the block. It is ``core_clk`` divided by 2 from
rising edges, and its duty cycle does not depend on that of ``core_clk``. It
is held at 0 while the core is in reset and starts with a rising edge five
``core_clk`` cycles after ``core_rst_n`` rises, or six, depending on the
phase of the release. While ``test_mode`` is 1 it is ``core_clk`` itself.
The pin's buffer is placed on the branch of the ``lite_clk`` tree that
brings the pin to the arrival of the block's ``lite_clk`` registers. At the
tree stage of run 19 at SS the pin sees the clock 1,124.3 ps after
``core_clk`` and the registers 1,127.4 ps, so the AXI4-Lite budgets, which
count from the pin, apply at the registers to within 3 ps. Run 22 put
seven pads ahead of the divider's clock pin, which move the pin and the
registers together; routed, the ``lite_clk`` registers arrive 19.1 ps after
the mean of the ``core_clk`` registers at SS and 52.7 ps before it at FF.
The chip's
AXI4-Lite master must be clocked from this pin, and the master's clock
delay from the pin counts against its share of the AXI4-Lite budgets.

``tck`` is provided at up to 50 MHz, asynchronous to ``core_clk``. ``tdo``
is launched on its falling edge, and the TAP budgets assume the 50% duty
cycle.

6 Resets
========

The three resets are asynchronous inputs, active low, each with a reset
synchronizer in its own domain. Their minimum low times are listed in the
following table. The effect of each reset is given in the Interface
Specification, section 6.

==============  ===================================  ========================
Reset           Minimum low time                     Clocks that must run
==============  ===================================  ========================
``core_rst_n``  16 ``core_clk`` cycles               ``core_clk``
``lite_rst_n``  8 ``lite_clk`` cycles                ``lite_clk_out`` running
``trst_n``      2 ``tck`` and 4 ``core_clk`` cycles  ``tck`` and ``core_clk``
==============  ===================================  ========================

At power-up the resets are applied in the following order.

1. Start ``core_clk`` and ``tck`` with all three resets low.
2. Release ``core_rst_n`` after at least 16 ``core_clk`` cycles. The release
   reaches the tiles seven cycles later, and ``lite_clk_out`` starts five
   cycles after the release.
3. Release ``lite_rst_n`` no earlier than 21 ``core_clk`` cycles after
   ``core_rst_n``, which gives 8 ``lite_clk`` cycles after ``lite_clk_out``
   has started.
4. Release ``trst_n`` after at least 2 ``tck`` cycles. Its order against the
   other two resets is free.

A BIST start must come no earlier than 16 ``core_clk`` cycles after
``core_rst_n`` rises, as given in the Test Access Integration document,
because an earlier start can be lost in the tiles (case C3 of the
Barranca-LBS Design Review). In
the scan modes ``test_mode`` is 1, each synchronizer passes its pin
straight through, and the tester drives the resets like any other input.

7 Port budgets
==============

The budgets of the block's constraints are listed in the following table in
ps, as the delay outside the block on each path (``set_input_delay`` and
``set_output_delay``, maximum and minimum). The ``core_clk`` budgets count
from the mean clock arrival at the block's registers, the AXI4-Lite budgets
from the ``lite_clk_out`` pin, and the TAP budgets from the mean arrival of
``tck``.

=====================================================  =========  ================  =============  =========  =======
Ports                                                  Direction  Clock             func and bist  shift and  Minimum
                                                                                                   capture
=====================================================  =========  ================  =============  =========  =======
``ing<i>_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``  input      ``core_clk``      380            4,000      0
``ing<i>_tready``                                      output     ``core_clk``      400            4,000      0
``egr<i>_tready``                                      input      ``core_clk``      400            4,000      0
``egr<i>_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``  output     ``core_clk``      380            4,000      0
``s_axil_*`` inputs                                    input      ``lite_clk_out``  900            4,000      0
``s_axil_*`` outputs                                   output     ``lite_clk_out``  900            4,000      0
``scan_en``, ``test_mode``                             input      ``core_clk``      held at 0      4,000      0
``scan_in``                                            input      ``core_clk``      not timed      4,000      0
``scan_out``                                           output     ``core_clk``      not timed      4,000      0
``tms``, ``tdi``                                       input      ``tck``           8,000          8,000      0
``tdo``                                                output     ``tck``           8,000          8,000      0
``core_rst_n``, ``lite_rst_n``, ``trst_n``             input      ``core_clk``      see text       4,000      0
=====================================================  =========  ================  =============  =========  =======

In the functional and BIST modes ``test_mode`` and ``scan_en`` are held at
0, and each reset pin is bounded instead to 1,000 ps from the pin to its
synchronizer, with no hold check. Every ``scan_in`` and ``scan_out`` pin is
gated by ``test_mode`` with an AND gate placed beside it, in the top from
run 19 on. In these two modes ``scan_out`` therefore holds 0 and no path
starts at ``scan_in``, so the scan ports are timed only in shift and capture
and need no budget at 1.0 GHz. In the scan modes the resets are timed as
inputs on ``core_clk``. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF.

8 Test and BIST control
=======================

``test_mode`` is a static pin. It is 0 in functional use and in BIST, and 1
in scan shift and capture, where it passes ``core_clk`` to all scan flops
and each reset pin straight through its synchronizer. ``scan_en`` selects
shift. ``scan_in[47:0]`` and ``scan_out[47:0]`` are the 48 chains, which
they reach only while ``test_mode`` is 1. The TAP pins start the memory
BIST and read its results. The chip must hold ``test_mode`` and ``scan_en``
at 0 outside test, and keep the TAP in Test-Logic-Reset when it is not
used, with ``trst_n`` low or ``tms`` high.
Pin states, chain files, instructions, register layouts and the BIST
sequence are given in the Barranca-LBS Test Access Integration document.

9 Views
=======

The block is handed over as the views in the following table. They are
written by ``make views`` from the routed databases of the two levels (run
12 for the tile, run 22 for the top), the top's to ``build/lbs_top/views``
and the tile's to ``build/lbs_tile/views``. The manifest
``build/lbs_top/views/manifest.txt`` lists every view of both levels with
its corner, mode, size and SHA-256 digest. The timing views hold one corner
or one mode each.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - File
     - Content and use
     - Corner or mode
   * - ``lbs_top.gds``
     - Layout of the block with the routed tiles merged. The SRAM and
       register-file cells are empty, because the kit gives these macros as
       abstract views only. The chip's stream-out must supply them under
       the same cell names.
     - none
   * - ``lbs_top.lef``
     - Abstract of class BLOCK with the outline, the 1,821 signal pins, the
       M9 straps as the ``VDD`` and ``VSS`` pins and obstructions on M1 to
       M9 over the die. It is read after the kit's technology LEF.
     - none
   * - ``lbs_top_slow.lib``, ``lbs_top_typical.lib``, ``lbs_top_fast.lib``
     - Timing models of the block, each written in a session of its own,
       with the clock tree and the routed parasitics in their arcs and the
       tiles timed from their routed views. Each is read with the port
       constraints of its corner.
     - one corner each, functional mode
   * - ``lbs_top_slow_ports.sdc``, ``lbs_top_typical_ports.sdc``,
       ``lbs_top_fast_ports.sdc``
     - Clocks and port budgets for use with the Liberty view of the same
       corner. A budget that counts from the registers' clock arrival has
       that corner's arrival folded in. Commands that name objects inside
       the block are left out.
     - one corner each, functional mode
   * - ``lbs_top.v``, ``lbs_tile.v``
     - Routed netlists. ``lbs_top.v`` instantiates ``lbs_tile`` four times
       (``u_tile0`` to ``u_tile3``) and the kit's SRAM macros by name. Both
       are read for gate-level simulation and flat timing.
     - none
   * - ``lbs_top.spef``, ``lbs_tile.spef``
     - Parasitics of each level. The kit has one set of extraction rules,
       so each file serves all corners. ``lbs_tile.spef`` is read once
       under each tile instance path.
     - all corners
   * - ``lbs_top_func.sdc``, ``lbs_top_shift.sdc``, ``lbs_top_capture.sdc``,
       ``lbs_top_bist.sdc``
     - Constraints of each mode for flat timing, written from the routed
       tree with propagated clocks. They name pins inside the block, so
       they are read with the netlists and the SPEF, never with the Liberty
       views.
     - one mode each
   * - ``scan_handoff.json``, ``scan_handoff.txt``
     - Scan chain definition of the block, tile chains included cell by
       cell, for the tester's pattern tools. It is traced from the routed
       databases by ``make scan-handoff`` and written beside the top's
       routed database in ``build/lbs_top``, not among the views, and it
       is described in the Test Access Integration document, section 2.2.
     - shift and capture

The tile's own views (its LEF, Liberty and insertion delay per corner,
constraints per mode, GDS and chain list) are also in the manifest. The
top's Liberty sessions read the tile's Liberty views, and the chip needs
only ``lbs_tile.v`` and ``lbs_tile.spef`` of them.

The Liberty views have the following limits, which the integration trial
on the views of run 13 showed.

* They have no arcs for the 109 ports of the ``lite_clk`` domain (the
  AXI4-Lite ports, ``lite_rst_n``, ``scan_in[0]`` and ``lite_clk_out``).
  The budgets of these ports count from ``lite_clk_out``, a generated clock
  on an output port, which ``write_timing_model`` does not relate to
  ``core_clk``. The port constraints leave these budgets out too, so the
  AXI4-Lite interface must be timed flat with the netlists, the SPEF and
  ``lbs_top_func.sdc``. The integration trial does so, and it passes a
  port without an arc only when its netlist timing times that port.
* They leave out the on-chip-variation derates of the constraints, and at
  SS they read about 100 ps optimistic. The chip must allow that margin at
  the block's ports or time them flat.
* Their setup and hold constraints are scalars, which do not grow with
  the slew at the pin. Each input pin of the routed views of both levels
  therefore carries the standard cells' limit of 320 ps as
  ``max_transition`` (``flow/views/input_slew_limit.py``), so that a
  level above repairs and checks the slew that it brings to the pin. On
  run 29, before the limit, the top brought 49 tile inputs over 320 ps at
  SS (``u_tile0/xa_in_data[239]`` at 1,470 ps), which neither its timing
  nor its slew check read, and flat timing read -331 ps through that pin.
  The tile's views after its clock tree, which the top reads from its
  floorplan to its global route, have no such limit yet.
* ``VDD`` and ``VSS`` appear in them as pins without timing.
* They hold the functional mode only. The BIST and scan modes are timed
  flat with their mode constraints.

The trial (``make integration``) places ``lbs_top`` in a chip from the LEF
and the Liberty alone and times it at SS and FF with the port constraints.
It also times the block's netlist at SS and FF as a chip would, with the
kit's cell and macro libraries of the corner, the tile's Liberty view of
the corner for the four tiles, ``lbs_top.v``, ``lbs_top.spef`` and the
handed-off mode constraints, read unedited. The functional mode times the
``lite_clk`` domain and blocks the scan inputs at gates, and the shift mode
times the scan ports. Capture adds only ``scan_en``, which both hold
constant, and BIST adds no port, so the trial reads ``func`` and ``shift``
(``INTEGRATION_NETLIST_MODES`` sets another list). Every block port must be
timed in one of these modes, be a clock, or be held constant in both. A
port without a Liberty arc then passes the Liberty timing only if the
netlist timing timed it at that corner. ``lite_clk_out`` passes as a clock
of the netlist timing, since the AXI4-Lite ports are timed against it. The
netlist timing must fail on a copy of ``lbs_top_func.sdc`` without the
generated clock of ``lite_clk_out``, which leaves the 106 AXI4-Lite ports
untimed.

The trial also compares the pins of the LEF, the Liberty and the netlist of
each level, and fails on a copy of a view without one pin. It checks the
GDS outlines of the top and the tiles against their LEF and runs the
netlist BIST through the TAP on the handed-off netlists. On the views of
run 29 (trial run 31), 6 of its 8 parts passed, as the Liberty timing at
both corners failed on 204 ports without arcs, the 109 ports of the
``lite_clk`` domain and the scan ports.

On the views of run 29 with the netlist timing (trial run 39), all 11
parts of the trial passed, the netlist BIST with all 81 cases. The Liberty timing met setup
and hold at both corners (SS: setup +5.9 ps, hold +90.9 ps; FF: setup
+193.4 ps, hold +35.0 ps). Of its 204 ports without arcs, the netlist
timing timed 203 (107 in func, all 203 in shift) and found
``lite_clk_out`` a clock. The scan ports are timed in shift only. The
worst slacks of the netlist timing are listed in the following table. SS
setup repeats the block's sign-off (-164.4 ps in func, -148.6 ps in
shift), but hold at FF reads -21.1 ps against its -12.2 ps. None of the
reported paths passes an SRAM macro. The whole trial took 9.7 minutes, of
which the four netlist sessions took 110 s. On run 41's views all 11 parts
passed again: the Liberty timing met setup and hold at both corners (SS:
setup +13.2 ps, hold +98.6 ps; FF: setup +192.7 ps, hold +24.0 ps), and the
netlist timing read the block's own setup at SS (-192.5 ps in func,
-57.8 ps in shift) and -31.9 ps of hold at FF. On run 46's views, the top
built on the mended group table, all 11 parts passed: the Liberty timing
met setup at both corners (SS +59.6 ps, FF +225.9 ps) and hold at SS
(+61.0 ps) and read -4.9 ps of hold at FF, and the netlist timing read the
block's own setup at SS (-182.5 ps in func, -150.2 ps in shift) and
-59.9 ps of hold at FF.

=====  ======  =========  ==========  =================
Mode   Corner  Setup WNS  Hold WNS    Time per session
=====  ======  =========  ==========  =================
func   SS      -164.4 ps  +4.6 ps     33 s
shift  SS      -148.6 ps  +4.9 ps     24 s
func   FF      +27.5 ps   -21.1 ps    28 s
shift  FF      +83.1 ps   -21.1 ps    25 s
=====  ======  =========  ==========  =================

The corners are listed in the following table. The kit's SRAM and
register-file macros have one view, at TT, 0.70 V and 25 C. The constraints
time it at all corners with a derate of 0.90 and 1.10 on the macro cells.
No arc of the Liberty views passes through a macro, but each path into or
out of a macro, in the block's sign-off and in flat timing with the
mode constraints, is timed at SS and FF on that typical view. Those figures
are estimates.

=======  ============  =======  ===========
Corner   Cell library  Voltage  Temperature
=======  ============  =======  ===========
slow     SS            0.63 V   100 C
typical  TT            0.70 V   25 C
fast     FF            0.77 V   0 C
=======  ============  =======  ===========

10 Open items
=============

Neither level is signed off, and the views of section 9 are handed over
with the items below still open. The open items are listed in the following
table with the figures of the sign-off runs of the run records (run 12 for
the tile, run 22 for the top, both run through the sign-off command again
at commit e987ec6 and by ``make signoff`` at the release commit 076cb52 as
run 23, with the same figures), at SS unless the table says otherwise.
Limits are the specification's. These are the figures of the databases
that the release's views come from. The top's views were written again
from later repairs of the top. Run 29 (whose whole sign-off is run 30)
reads setup -164.4 ps in func and -148.6 ps in the other modes, hold met at
SS and -12.2 ps at FF, 645 slew pins, capacitance and port buffers met and
clock slew 62.9 ps on 3 pins (``runs/r25_top_signoff.rst``). Run 46, the
flow's top now, built on the mended group table (its sign-off is run 49),
reads setup -182.5 ps in func and bist, -150.2 ps in shift and capture and
-10.4 ps at TT, hold met at SS and -8.3 ps at FF, 634 slew pins, static
drop 1.94% and 1.81%, and clock slew, capacitance and port buffers met; its
DRC and LVS pass (``runs/r32_rebuilt_signoff.rst``). The tile's sign-off on
the rebuilt tile (run 48) repeats run 12's figures.

.. list-table::
   :header-rows: 1
   :widths: 24 48 16 12

   * - Item
     - Figure
     - Limit
     - Run
   * - Tile setup
     - -15.3 ps in func and bist, 36 endpoints from ``egr_tready`` and the
       ingress inputs to boundary registers
     - 0
     - 12
   * - Tile hold
     - -41.5 ps at FF in capture, 67 scan enables from ``scan_en``. -0.6 ps
       at FF in func, shift and bist, one scan input
     - 0
     - 12
   * - Tile port-register skew
     - 85.4 ps, 519 of 1,999 port registers
     - 50 ps
     - 12
   * - Tile slew
     - 0.350 ns on 22 pins at FF and 15 at SS, most of them loads of one
       57-load net
     - 0.32 ns
     - 12
   * - Tile static IR
     - 0.70% on VDD and 0.88% on VSS at the workload
     - 0.6%
     - 12
   * - Top setup
     - -198.3 ps in func and bist, 149 of 17,347 endpoints, on crossbar,
       flag, egress and BIST result stages across the strip. -53.2 ps at
       TT, met at FF. -104.2 ps in shift and capture, BIST results to the TAP
     - 0
     - 22
   * - Top hold
     - -23.3 ps in func (26 endpoints, AXI4-Lite read data) and -31.2 ps at
       FF (8, BIST mode register into result group 0). -10.7 ps in shift
       and capture on the same BIST stage
     - 0
     - 22
   * - Top clock slew
     - 98.9 ps at TT on one pin of a split leaf net
     - 60 ps
     - 22
   * - Top slew and capacitance
     - Slew up to 0.88 ns on 1,320 pins, worst on a crossbar scan input.
       29.7 fF on one hold-buffer output. ``egr2_tready`` reaches logic
       with no port buffer
     - 0.32 ns, 23.04 fF
     - 22
   * - Top hold and removal repair cells
     - 18.87% of cell area
     - 10%
     - 46
   * - Top static IR
     - 1.95% on VDD and 1.81% on VSS at tile 2 at the workload
     - 1.8%
     - 19, 21, 22
   * - Static IR, levels added (met)
     - Met at 1.25 times the load: all-broadcast 2.45% on VDD and 2.58% on
       VSS, all-BIST 2.84% on VDD and 2.53% on VSS
     - 3%
     - 12, 22
   * - Flat timing across both levels
     - Setup -198.3 ps in func and bist, -104.2 ps in shift and capture, met
       at FF. Hold -17.0 ps at SS, -49.5 ps at FF in func, capture and bist,
       -38.3 ps at FF in shift
     - 0
     - 22
   * - Memory BIST
     - Four one-way couplings within a group-table word escape (design
       review case C1)
     - every fault class
     - 13
   * - Size
     - 191,513 placed cells at ``QUEUE_DEPTH`` 16
     - about 112,000
     - 3, 8

The removal and hold of ``core_rst_n`` in the scan modes are met in run 22,
so the tester may release ``core_rst_n`` in shift within the scan modes'
input budgets. The port-register skew is within its 50 ps in run 22, so the
port budgets of section 7 hold as given.
