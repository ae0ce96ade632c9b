.. ============================================================================
.. r28_input_slew_and_rounds.rst
.. Input slew at the tile's pins, the held route's later rounds, and the
.. tile's repair passes
.. ============================================================================

==============================================================
Runs 35 to 38: Input Slew at the Tiles, Held-Route Rounds
==============================================================

1. Run 35: slew at the tile's input pins on run 29
--------------------------------------------------

Flat timing on run 29 (runs/r26_flat_stitch.rst) read -331.1 ps at SS
through ``u_tile0/xa_in_data[239]``, where the top's own sign-off read
-97 ps. The top's timing report of that path (sign-off, func, SS) shows
the reason: the BUFx24 ``place30390`` drives 101 fF of wire from
x = 639 um to tile 0's pin, which the pin reaches at a slew of 1,466 ps
after 487 ps. The tile's Liberty view, as ``write_timing_model`` writes
it, gives that pin scalar setup and hold constraints and no slew limit, so
neither the top's timing nor its slew check (max_slew.rpt lists no tile
pin) counts the slew, which inside the tile reaches the first cells.

A probe in OpenSTA on run 29's netlist and SPEF with the committed SDC
read the slew at every input pin of the four tiles at SS:

==============================  ==========================================
Tile input pins read            3,060
Over 320 ps                     49 (xa_in_data and xb_in_data of all four
                                tiles)
Worst                           u_tile0/xa_in_data[239], 1,470.7 ps;
                                xa_in_data[243], 968 ps; xa_in_data[244],
                                675 ps; xb_in_data[52], 568 ps
==============================  ==========================================

``flow/views/input_slew_limit.py`` now gives every input pin of the
routed views of both levels the standard cells' limit of 320 ps
(``max_transition``), after ``write_timing_model``, in ``make views-tile``
and ``make views-top``. The views after the tile's tree, which the top
reads from its floorplan to its global route, are unchanged, so that the
top's placement and tree stay as built; the limit reaches the top from its
repair on the routed database on. ``tests/views/slew_limit.sh`` runs the
script on a small view and shows it stopping on a view in ns, on one that
already gives a limit, on one without an input pin, on a limit that is not
a number and on a missing file, each time leaving the file as it was. It
runs in CI.

2. Run 36: the top's repair on the limited views
------------------------------------------------

``make views-tile`` wrote run 12's tile views again with the limit (765
input pins a corner, 6 minutes), and ``make eco-top`` ran the top's stage
on them (8 threads, run 19's routed top). The repair sessions ended where
runs 25, 29 and 34 ended on the stage's own timer (setup -94.9 ps in func
at SS, -47.7 ps in bist, -29.0 ps in shift and capture; hold +11.4 ps), and
the first session's design repair now read 63 tile pins over the limit
(``u_tile0/test_mode`` at 812.7 ps, ``u_tile0/xb_in_data[52]`` at
572.1 ps) and left none. 5,603 of 59,330 signal nets changed (396 with
resized cells only).

The held route then routed 17,037 nets in its first round: the changed
nets and 11,434 held nets whose M1, V1 or M2 shapes lie on a pin of one of
the 6,388 new, moved or resized cells (run 34, without that release:
5,507 nets). After eight iterations (98 minutes, 27 GB at most) 309
violations were left, against run 34's 475::

    31463, 10841, 10179, ..., 1459, 684, 506, 362, 309

Of them 127 were shorts and 126 end-of-line keep-outs, clustered around
the second crossbar's rotating links (x = 649 to 666 um) and the flag
stages. The second round, as the held route stood, routed only the 167
nets that the violations named, among fixed neighbours, and began at
3,088 violations; it stood at 1,150 after six iterations when the run was
stopped.

A second way was tried outside make, with the stage's own commands on
run 36's first-round result: the next round also routes every signal net
with a shape within 2 um of a violation (clock nets only when named), 4,255
nets beside the 167 named ones. It ended its eight iterations at 855
violations (53 minutes), and would have handed 8,086 nets to a third
round::

    16983, 8378, 8177, 3847, 2463, 1674, 1292, 1030, 855

On the tile (run 38, section 4) the same rule gave 3, then 4, then 86
violations in three rounds. A later round routes the released nets from
the guides of the repair session's global route, among wires that the
earlier rounds have meanwhile fixed elsewhere, and its first iteration
starts high (the tile's third round: 1,506 violations for 253 nets). Both
later-round rules therefore end worse than the first round, and the rule
was not kept; the held route stands as at commit 4b3f041, and the top's
stage fails in its held route as long as its first round does not end
clean. Its first round was still falling when it ended (506, 362, 309);
a first round with more iterations has not been tried on the top. After
run 38 (section 4) the held route's limit is 16 iterations a round in
place of 8.

The make stage was split in two: the repair sessions,
which write ``reports/eco/repaired.odb`` and the held route's inputs, and
the route with import and report, so that a change to the route no longer
runs the repair sessions again. Run 36's repaired database was produced
with the inputs that its new stamp hashes, and was stamped as the repair
stage's result.

3. Run 37: the tile's repair, again, and a second pass
------------------------------------------------------

``make eco-tile`` ran the tile's stage on run 12 again (8 threads) and
repeated run 33's fourth pass exactly: setup -64.8 ps at SS in func and
bist, hold +4.7 ps at FF in every mode, no pin over the slew limit.

A second pass, the same repair on that result with its routes extracted,
was meant to mend the setup that the new routes of ``net8061`` had cost.
Its setup repair stopped at its first move with a segmentation fault in
the resizer (``grt::GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster`` in a threshold-voltage swap). Short sessions on the
same database and SPEF (4 threads, about 4 minutes each) located it:

================================================  =========================
Before repair_timing                              Result
================================================  =========================
nothing (pass 2's database or run 12's)           crash in swapMaster
repair_design first (no change made)              crash in swapMaster
replace_cell up and back on one buffer            crash in swapMaster
global_route -start_incremental, -end_incremental crash in swapMaster
``est::set_parasitics_src`` placement or          crash in swapMaster
detailed_routing
repair_timing -skip_vt_swap                       crash in BufferMove
                                                  (getPinGridPositions)
global_route -start_incremental left open         crash in stitchTrees
insert_buffer on one load, then removed           crash in swapMaster
insert_buffer on one load, kept                   no crash: +5.5 ps on the
                                                  timer, 12 cells resized,
                                                  1 cloned
================================================  =========================

The first pass runs only because its slew split inserts buffers before
the repair (run 12 has slew misses); a repair on a database that needs no
split stops. The second pass was taken out of the flow again; the finding
stands as a weakness of the tile's stage.

At commit 2dd775f, ``make eco-tile`` started at the held route, its repair
stage's stamp matching, and routed the same 1,827 nets clean in one round
of seven iterations (12 minutes, beside a CI run), with the same timing:
setup -64.8 ps, hold +4.7 ps, no slew miss::

    3107, 380, 207, 22, 7, 7, 0

4. Run 38: run 28's tile with the repair
----------------------------------------

Run 28's tile (M5 straps at 2.7 um, capture-mode hold repair in the
global route, slew margin; ``runs/r24_tile_run28.patch``) met the 0.6%
static drop in run 28 but missed setup (-20.2 ps), hold (-25.6 ps in
capture) and port-register skew. With that patch applied to commit
935f14e, its routed database went through the tile's repair stage with
one more change, kept as ``runs/r28_moved_pins_guides.patch``: a net
whose cells moved within its own guides keeps those guides, like a net
whose cells were only resized. The repair sessions (6 threads) read:

===========================  ===========  ===========
Figure                       Run 28       Repaired,
                                          not routed
===========================  ===========  ===========
Setup, func and bist, SS     -20.2 ps     -9.9 ps
Hold, func and bist, FF      -6.4 ps      +10.0 ps
Hold, capture, FF            -25.2 ps     +10.0 ps
Hold, shift, FF              -5.5 ps      +10.1 ps
Pins over the slew limit     7            7
Changed nets                 --           228 (33 on their own guides)
===========================  ===========  ===========

The setup repair reached +5.4 ps before the hold repair; the hold
repair's resizing in func mode (86 cells) then cost 15 ps of setup within
its margin. The seven slew pins are clock-leaf inputs, which the slew
split (buffered data nets only) does not touch. The held route of its 778
nets (228 changed, 550 held ones on the pins of 223 changed cells) was
started twice and stopped before its first iteration, because beside the
top's held route the machine's memory came within 4 GB of its end. Its
third start (6 threads) ended the first round at 3 violations after 19
minutes, and the rule of section 2 gave two more rounds of 481 and 253
nets::

    round 1: 2453, 333, 206, 38, 25, 21, 21, 3, 3
    round 2: 535, 479, 117, 48, 13, 9, 4, 4
    round 3: 1506, 696, 515, 265, 214, 204, ..., 86

after which the held route stopped, as it must with violations left.

A fourth start gave the first round 16 iterations in place of 8
(``LBS_HELD_ITERATIONS=16``, 8 threads, the rule of section 2 taken out
again). The iterations repeated the third start's up to the eighth, held
one violation from the tenth on, and the second round routed the two named
nets clean (2 minutes)::

    round 1: 2453, 333, 206, 38, 25, 21, 21, 3, 3, 1, 1, 1, 1, 1 (15 min)
    round 2: 66, 13, 10, 3, 3, 0

The import kept the wires of the other 52,609 nets. The stage's timer on
the extraction after the route:

===========================  ===========  ===========  ===========
Figure                       Run 28       Repaired,    Routed
                                          not routed
===========================  ===========  ===========  ===========
Setup, func and bist, SS     -20.2 ps     -9.9 ps      -47.2 ps
Hold, every mode, FF         -25.2 ps     +10.0 ps     +8.5 ps
Pins over the slew limit     7            7            7
===========================  ===========  ===========  ===========

The worst setup path now runs from ``scan_in[10]`` to the scan input of
``u_egress.entry_mask[84]`` in func mode, through five hold buffers of the
global route's repair and two delay cells that this repair's hold step
added (``hold_delay21703``, ``hold_delay21704``), and its routed wires
(``wire17785``, ``wire17784``, 58 and 52 ps) are slower than the repair
read them. The next worst are ``head_mask[5]`` from ``scan_in[11]``
(-19.4 ps) and three ``egr_tdata`` registers (-8.2 ps to -4.4 ps). The
hold repair of the scan modes thus costs the functional mode's setup on
the same scan inputs, which the functional mode times with the scan-in
budget.

5. Not checked
--------------

- The top's stage with the window release has not run under make; its
  result is not known, and run 29's database stays the top's.
- No tile from runs 37 and 38 was routed through to the sign-off command,
  and run 38's databases stay outside the main build.
- The 16 iterations of run 38's fourth start have not been tried on the
  top, whose first round was still falling at its eighth.
- The views after the tile's tree carry no input slew limit, so the top's
  flow before its repair on the routed database does not see it.
- The top's views were not written again with the limit: ``make
  views-top`` first reaches the top's held route, whose stage is out of
  date since commit 2dd775f, and was stopped there. The integration trial
  did not run on limited views.
