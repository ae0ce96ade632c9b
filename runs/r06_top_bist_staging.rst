.. ============================================================================
.. r06_top_bist_staging.rst
.. Top placement with staged BIST control
.. ============================================================================

=============================================
Run 8: Top Placement with Staged BIST Control
=============================================

Run 8 placed the top at commit 8814895 with ``make place``, in the project's
own build folder and with the tile views written by the flow from the placed
tile of run 3. Two changes in the RTL answered the paths of run 6. The BIST
run flag and start pulse now reach each tile through two kept stages, one on
the way and one in the column. Each group of result registers (one group per
tile and one for the group table) takes its clear and load from a kept stage
of its own, and ``done`` rises one cycle later, when the results are final.
The interface states the new start latency (nine ``core_clk`` edges after the
TCK edge that leaves Update-DR at most). All eleven bench runs pass, and the
BIST run still takes 4,614 cycles. The report gave::

    slow  setup WNS      0.0  TNS        0.0  worst      1.6    hold WNS      0.0
    fast  setup WNS      0.0  TNS        0.0  worst    198.5    hold WNS      0.0
    Utilization 51.9 % of 273225 um2 core (cells, taps, macros)
    Global route overflow: 0 in total

The before-and-after figures are listed in the following table.

=======================  ===========  ===========
Figure                   Run 6        Run 8
=======================  ===========  ===========
Slow setup WNS (ps)      -71.1        0.0
Slow setup TNS (ps)      -5,120       0
Worst slow slack (ps)    -71.1        +1.6
Placed cells             36,112       36,209
Placed area (um2)        5,265        5,294
Global-route overflow    199          0
=======================  ===========  ===========

The worst path now runs from the TAP reset synchronizer to the control stage
of the third result group (+1.6 ps), and the worst core path to the TAP's
shift register from the result registers of tile 3 has +28.9 ps. Both are
one hop across the strip, which the next change would stage again if the
routed timing needs it.

The global-route overflow of run 6 on a ``scan_en`` buffer net did not come
back: the same placement script gave 0 overflow in every band, channel and
the west region. The tile views were read here: their clock-to-output arcs
at the slow corner lie between 153 and 328 ps for the lightest load, inside
the tile's 400 ps share of the cycle, so no error in them was seen. They are
written with ideal clocks, so these figures leave out both trees, which the
clock-tree stage adds.
