.. ============================================================================
.. r15_tile_eco.rst
.. Tile repair on the routed database, fourth try
.. ============================================================================

=================================================
Run 18: Tile Repair on the Routed Database
=================================================

Run 18 ran the repair stage ``flow/eco/eco.tcl`` once more on the routed
tile of run 12 (``make eco-tile``, 6 threads), after the three failed
detailed routes of run 12. The stage was changed in four ways:

- It applies the flow's list of barred cells, which it had missed. Without
  it, hold repair in the capture mode took HB delay cells and put 107 ps on
  ``egr_tready`` in a first timer trial.
- Hold is repaired at the fast corner in every mode in turn (func, bist,
  shift, capture), each with its own constraints and a 5 ps setup margin
  (``flow/common/mode_repair.tcl``). Case analysis of one mode is undone
  before the next is read.
- A buffered net of 16 loads or more that breaks the slew limit gets a
  second buffer among its far loads (``net8782``, 28 of its 56 loads).
- After the incremental global route every signal wire is destroyed and
  every guide kept, as the closing notes of the sign-off command suggest.

The detailed route then ended clean in 48 minutes (24.1 GB)::

    [INFO DRT-0199]   Number of violations = 16791.
    [INFO DRT-0199]   Number of violations = 2252.
    [INFO DRT-0199]   Number of violations = 1605.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

The stage's own timer on extracted parasitics gives the following figures.
Its figures before the repair match the sign-off run of run 12 within
0.5 ps.

==============================  ==========  ====================  ===================
Figure                          Run 12      Repaired, not routed  Routed (``eco.odb``)
==============================  ==========  ====================  ===================
Setup, func and bist, SS        -14.8 ps    +7.7 ps               -70.1 ps
Hold, func and bist, FF         -0.7 ps     +10.0 ps              +3.8 ps
Hold, capture, FF               -41.7 ps    +10.0 ps              +3.8 ps
Pins over the slew limit        25          0                     41
Cells added or resized          --          241 and 30            241 and 30
==============================  ==========  ====================  ===================

Hold is met in every mode, but routing the whole tile again changed the
wires of nets that the repair never touched. On ``net8061`` (a BUFx10 with
35 loads) the wire to one load grew from about 16 ps to about 90 ps, and a
path to ``egr_tdata[135]`` went from +0.6 ps to -70.1 ps with the same
cells. On ``net9783`` (a BUFx24 with 98 scan-enable loads) the slew at the
loads rose from 287 ps to 351 ps. The repair's own timer also rates every
wire that it adds without parasitics (EST-0027), which is why it looked
clean before routing.

The routed result is worse than run 12 on setup and slew, so the stage
stays out of the main flow (``lbs_tile_ROUTED = route``), and the tile's
misses stand in ``signoff/pending`` with the figures of run 12. Four
different routing methods have now been tried on this stage. A next try
would split the fragile high-fanout nets ahead of the reroute, repair setup
without buffering and keep about 60 ps of setup margin for the reroute.

Not checked: the failure paths of the stage's routing-violation check and
of its slew-report parse were not exercised; the missing-guide check was
seen to fail once on a net whose guides were cleared.
