.. ============================================================================
.. r27_held_route.rst
.. Held route of the changed nets, and the tile's repair
.. ============================================================================

==========================================================
Runs 32 to 34: Held Route of the Changed Nets
==========================================================

Every repair on a routed database so far lost its gain in the route that
followed it. The detailed router routes every net that has guides, so runs
18 (tile) and 25 (top) destroyed every signal wire and routed the whole
level again from its guides, and the new wires of nets that the repair had
never touched cost about 70 ps of setup at both levels. This record finds a
way to route only the changed nets, and applies it to the tile.

1. Method
---------

``flow/eco/held_route.py`` runs in a scratch session read from the
repaired database as DEF. Every signal net that the repair did not change
becomes a special net, its routed segments and vias written as fixed
special wires, and its regular wire is removed. Only the changed nets keep
guides (``read_guides``), so the detailed router routes them alone, around
wires that it cannot move. ``flow/eco/import_routes.py`` then encodes the
changed nets' routes from the scratch DEF into the repaired database, whose
other wires were never written or read again, and checks that every
unchanged net still has its wire at its old length. The DEF writer gives a
soft placement blockage a PARTIAL too, which the DEF reader refuses
(DEFPARS-6543), so the blockages are written as partial ones. Python's
``dbWireDecoder.getRect`` takes output arguments that the binding can't
pass, so the routes are read back from the DEF text, not from the scratch
database.

A held wire can stand where a changed net must go. A round that ends with
violations (at most 8 iterations) releases the held nets that the report
names, and a new session routes those too.

2. Run 32: trial on run 12's tile
---------------------------------

On run 12's routed tile without its fill, the wires of 200 randomly chosen
nets of 2 to 5 pins were removed, and the remaining 48,765 signal nets were
held as 958,802 special shapes (5 s). With 8 threads, pin access took
about 2 minutes and the route 16 minutes in all (15.5 GB at most)::

    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

After the import, all 48,765 other nets had their wires at their old
lengths, and the DEF of the 200 nets written from the repaired database
equalled the scratch session's line for line. A first attempt that left
the thread count at its default ran pin access on one thread and was
stopped.

3. Run 33: the tile's repair, first pass
----------------------------------------

``make eco-tile`` ran ``flow/eco/eco.tcl`` on run 12's routed tile (8
threads): the split of ``net8782``, stronger port buffers, design repair,
setup repair and hold repair in every mode, then the global route of the
changed nets and the held route. 539 of 49,207 signal nets changed. The
first round left 17 shorts on M2 between new nets and held ones (495, 91,
66, 28, 27, 27, 17, 17 violations, 25 minutes); the second round released
those 17 held nets and routed 556 nets clean (13 minutes). The import took
10 s.

The stage's timer, on the extraction after the route:

===========================  ===========  ===========  ===========
Figure                       Run 12       Repaired,    Routed
                                          not routed
===========================  ===========  ===========  ===========
Setup, func and bist, SS     -14.8 ps     +7.7 ps      -59.8 ps
Hold, func and bist, FF      -0.7 ps      +10.0 ps     +4.9 ps
Hold, capture, FF            -41.7 ps     +10.0 ps     +4.9 ps
Hold, shift, FF              +2.8 ps      +10.0 ps     +4.9 ps
Pins over the slew limit     25           0            0
===========================  ===========  ===========  ===========

Hold and slew held through the route, but setup fell on six paths from
``egr_tready``, all through ``net8061`` (``place8062``, a BUFx10 with 35
loads). The setup repair had swapped input pins on five of its loads, so
the net counted as changed and was routed again around held wires, and its
new wire to ``_43064_`` took about 100 ps, although its total length rose
by only 3%. Two changes followed:

- A threshold-voltage swap no longer counts as a change. The L, R and SL
  libraries draw every cell's pins alike (their LEF macros differ only in
  the implant layers).
- The setup repair swaps no pins (``-skip_pin_swap``), at both levels.

The first try of the second round left the released nets' old wires in
place and stopped on DRT-0206 (checkConnectivity); a released net now loses
them before its new route.

4. Run 33: the tile's repair, second and third passes
-----------------------------------------------------

The second pass (pin swaps off, threshold-voltage swaps not counted)
changed 484 nets. The first round left 16 shorts (368, 74, 58, 26, 24, 24,
16, 16 violations, 21 minutes), the second routed 500 nets clean (13
minutes), and setup came out at -62.1 ps on the same paths: the setup
repair had upsized ``place8062`` to a BUFx12f, so ``net8061`` changed
again. A third pass kept the old guides of a net whose cells were only
resized in place (4 nets), but legalization had moved ``place8062`` by
2 um, so ``net8061`` was routed from new guides once more (-61.7 ps).

The tile's figures on the stage's timer, after the route:

===========================  ===========  ===========  ===========
Figure                       Run 12       Pass 2       Pass 3
===========================  ===========  ===========  ===========
Changed nets                 --           484          484
Setup, func and bist, SS     -14.8 ps     -62.1 ps     -61.7 ps
Hold, every mode, FF         -41.7 ps     +4.7 ps      +4.9 ps
Pins over the slew limit     25           0            0
Stage time                   --           47 min       47 min
===========================  ===========  ===========  ===========

On ``net8061``, the slew at ``_43052_/C`` rose from 65.7 ps to 160.8 ps
and its wire delay from 15.0 ps to 53.2 ps, with the same loads and a
wire only 3% longer. A net of many loads that is routed again among held
wires gets worse tracks than it had in the full route. The repair rates
such a net by its old extraction, so it does not see the loss.

The routed tile therefore stays out of the main flow (``lbs_tile_ROUTED``
stays ``route``).

Pass 4 changed the held route in two ways, both to save rounds: held nets
whose M1, V1 or M2 shapes lie on a pin of a new, moved or resized cell are
routed with the changed nets from the start, and a round that ends with
violations hands only the nets that they name to the next round, which
reads the last round's routes and holds all other nets. On the tile, 1,343
held nets crossed the pins of 579 such cells, and the one round routed
1,827 nets clean in 21 minutes (3,107 violations after the first
iteration, none after the eighth); the stage took 33 minutes in all
instead of 47. Setup came out at -64.8 ps, hold at +4.7 ps in every mode
and no pin over the slew limit, so the timing is that of passes 2 and 3.

Pass 5 tried to keep the setup repair off the 813 signal nets of more
than 16 loads and their 22,300 cells (dont_touch during the setup repair
only). The repair stopped twice on the resizer's own errors before any
route: gate cloning connected a clone to a kept net (ODB-0373), and with
cloning off, a buffer was put before a kept load (RSZ-3006). Up to the
stop its timer read -10.6 ps, against +7.4 ps for the unrestricted repair.
The step was taken out again, and the stage stays as in pass 4.

5. Run 34: the top's repair with the held route
-----------------------------------------------

``make eco-top`` ran the top's stage with the held route on run 19's
routed top and run 12's tile views (8 threads, beside the tile's third
pass and a CI run). The three repair sessions took 29 minutes and ended
where runs 25 and 29 ended on the stage's own timer (setup -94.9 ps in
func at SS, hold +11.4 ps). 5,507 of 59,274 signal nets changed, 400 of
them with resized cells only, and 53,760 nets were held as 1,136,583
special shapes. The held route's first round ran 83 minutes (20 GB at
most) and ended with 475 violations::

    13676, 4743, 4008, 1720, 969, 697, 583, 513, 475

It named 307 held nets for a second round, which, as the held route then
stood, routed every changed net again. The run was stopped at the start of
that round, and the held route was changed as pass 4 of the tile describes,
so that a second round routes only the named nets. The top's stage was not
run again after that change. Its result on the top is not known, and the
database of runs 29 and 30 stays the top's. For comparison, the full
detailed route of the same top (run 25) took about 17 minutes an iteration
and ended clean after eight.

6. Not checked
--------------

- The sign-off command did not read the repaired tiles; their figures are
  the stage's own timer on its extraction.
- The first round's limit of 8 iterations was taken from pass 1, whose
  count stopped falling after the sixth; no other limit was tried.
- The second round of the changed held route (a round that reads the last
  round's routes and routes only the named nets) has not run yet: pass 4
  ended clean in its first round.
