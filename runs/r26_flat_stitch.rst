.. ============================================================================
.. r26_flat_stitch.rst
.. Flat timing against the top's sign-off, and the stitched SPEF
.. ============================================================================

==============================================================
Flat Timing Against the Top's Sign-Off, and the Stitched SPEF
==============================================================

On run 29's routed netlists the project's flat timing read hold -53.0 ps at
FF in func, on ``egr3_tready`` into tile 3's egress registers, where the
top's own sign-off read -12.2 ps at its worst and +18.3 ps on that port.
The two were compared path by path in OpenSTA at FF in func: the flat
session of ``flow/signoff/flat_timing.tcl``, and the top alone with the
tile's routed Liberty view, as sign-off times it.

1. Causes
---------

The worst flat path, ``egr3_tready`` to
``u_tile3/u_egress.egr_tdata[233]$_DFFE_PP_/D``, differs from the top's
path to ``u_tile3/egr_tready`` in three ways:

===========================================  ===========  ===========  ======
Item                                         Top alone    Flat         Effect
===========================================  ===========  ===========  ======
Reference of the port budget                 782.6 ps     749.8 ps     -32.8
(clock arrival of ``-reference_pin``)        (top         (tile 1
                                             register)    register)
Wire from ``lbs_eco_port_buffer56655/Y``     17.3 ps      0.0 ps       -17.3
into the tile
Tile from its pin (hold constraint of the    201.4 ps     224.0 ps     -22.6
view, against clock minus data inside)
===========================================  ===========  ===========  ======

From the top's +18.3 ps, the three add up to -54.4 ps, within 1.4 ps of the
flat figure.

- The constraints count every port budget from the register nearest the
  mean clock arrival (``at_mean_arrival``). The top's session sees only the
  top's registers, since the tile is a cell there. The flat session sees
  the tiles' registers too, and picks one of tile 1 that arrives 32.8 ps
  earlier, so that every input arrives earlier in flat timing.
- A net that crosses a tile's edge is split between the top's SPEF (up to
  the tile pin) and the tile's SPEF (from its port). Read one file after
  the other, OpenSTA joined neither part to the flat net, and 6,732 such
  nets lost their wire delay (report_parasitic_annotation listed them as
  partly annotated, which the check let pass).
- The tile's Liberty view holds no on-chip variation: write_timing_model
  leaves the constraints' derates out. Inside the tile, the capture clock
  from the pin (285.0 ps, derated by 1.05) and the data from the pin
  (66.8 ps, derated by 0.95) carry 17.1 ps of derate in the flat session,
  which the view's hold constraint does not; the other 5.5 ps lie between
  the view's model and the routed tile. The top's sign-off is therefore
  optimistic by about 20 ps at the tile's pins.

2. Stitched SPEF
----------------

``flow/signoff/spef_stitch.py`` writes one SPEF for the flat netlist: the
top's nets, each tile's nets under its instance path, and each net across
a tile's edge as one net from the top's driver to the tile's loads.
``make own-flat`` builds it in its results folder, and the flat check now
fails on any driver with loads that is wholly or partly without
parasitics. ``tests/flat_spef/run.sh`` shows the stitcher stopping on a
tile SPEF without the ``egr_tready`` net and on an unreadable line, and
the flat check failing on a stitched file whose ``egr_tready`` nets lack
their inside part. The stitch takes about 30 s and the flat session about
4.5 minutes a corner.

Run 29's netlists, func mode:

===========================  ===================  ===================
Figure                       Two SPEF files       Stitched SPEF
===========================  ===================  ===================
Partly annotated drivers     6,732 (passed)       0
Wire into ``u_tile3/input96``  0.0 ps             15.5 ps at FF, 18.1 ps at SS
Setup, FF                    +27.5 ps             -21.0 ps
Hold, FF                     -53.0 ps             -37.0 ps
Setup, SS                    -164.4 ps            -331.1 ps
Hold, SS                     -33.4 ps             -24.0 ps
===========================  ===================  ===================

The worst setup path at SS now runs through the top's net ``net30389``
(``place30390``, a BUFx24, into ``u_tile0/xa_in_data[239]``), whose routed
wire reads 11.1 kOhm and about 390 ps of Elmore delay; the split files had
hidden it. The top's own sign-off counts that wire up to the tile pin, and
the tile's view counts no derate behind it.

3. Every mode
-------------

``make own-flat`` then timed every mode at SS and FF with the stitched
SPEF (2 threads a session):

========  ===============================  ===============================
Mode      SS: setup, hold                  FF: setup, hold
========  ===============================  ===============================
func      -331.1 ps, -24.0 ps              -21.0 ps, -37.0 ps
bist      -331.1 ps, -24.0 ps              -21.0 ps, -37.0 ps
shift     -148.6 ps, -14.8 ps              +83.1 ps, -25.5 ps
capture   -148.6 ps, -24.0 ps              +83.1 ps, -37.0 ps
========  ===============================  ===============================

4. Not done
-----------

- The reference of the port budgets still differs between the two
  timings. The flat check keeps the constraints' own choice over all
  registers.
- The tile's view still holds no derate. A derate on the view's arcs in
  the top's constraints would close most of the 17 ps; it was not tried.
