.. ============================================================================
.. r22_top_eco_guides.rst
.. Top repair on the routed database, fourth round: changed nets cleared of
.. wires and guides and made again inside the incremental global route
.. ============================================================================

==========================================================================
Run 25: Top Repair on the Routed Database, Changed Nets Made Again
==========================================================================

Run 25 ran the route session of the repair stage ``flow/eco/top_eco.tcl``
as committed at a3c717f (SS, 8 threads), from the held database of run 24
(``eco/held.odb``, made by the balance and hold sessions of run 24 on 8
threads, whose code is the committed one), on the tile's views of run 12.
It ran from a copy of the checkout and wrote its outputs outside the build
folder; its routed database was then installed as the build's
``lbs_top/eco.odb`` and taken through ``make final-top``. The sign-off run
that followed was cut off when the machine was replaced (section 6).

1. Cause
--------

Run 24's record found why its detailed route did not converge: marking a
changed net that already had guides did not route it again, so 1,680
changed nets kept the routed top's guides with a pin outside them, and the
router had to route them away from their guides. A trial there cleared the
wires and guides of every changed net before the incremental global route
started and made each of them again inside it, which left no such net.

2. Changes to the stage
-----------------------

- **Changed nets cleared and made again.** The route session compares each
  signal net's pins with ``routed_nets.txt`` of the balance session. For
  each changed net it destroys the wires and clears the guides, then starts
  the incremental global route (``global_route -start_incremental``), makes
  every changed net again under its own name (``eco_recreate_net``) and
  ends it (``-end_incremental``), so that the router lays new guides for
  exactly those nets and keeps the routed top's guides for the rest.
- **Guide check before the detailed route.** For each changed net the stage
  tests that every pin's box lies within one gcell (0.57 um) of one of the
  net's new guides, and stops with FLW-0937 if any does not (FLW-0936 and
  FLW-0938 report the counts). A first version tested the pin's centre and
  flagged 4 changed nets whose wide driver pins lay beside their guides;
  the box test passes them.
- **Port buffers after each session's repairs**, from run 24's change: a
  port whose buffer a repair took out gets one again.

The marking of run 24 (a pin taken off and put back) is gone from the stage.

3. The check on a bad and a good input
--------------------------------------

Both trials ran the committed check on run 24's repaired database, the
route session's database just before its global route:

==============================================  ==============================
Input                                           Result
==============================================  ==============================
Run 24's marking, then the check (bad input)    FLW-0937: 1,633 changed nets
                                                with a pin more than one
                                                gcell from every guide; the
                                                stage stops
The committed clearing and making again, then   passes: no changed net beyond
the check (good input)                          one gcell, 133 s
==============================================  ==============================

The 1,633 are the nets beyond the check's one-gcell margin; with no margin
the same marking leaves 2,016 nets with a pin outside their guides (the
count that the stage's comment gives), and run 24's record counted 1,680
with a 0.6 um margin around the pin's centre.

4. The stage's own figures
--------------------------

The route session started at setup -125.8 ps and hold -0.5 ps (func, SS),
as in runs 22 and 24, and its repairs added 11 cells and resized or moved
119. No port needed its buffer again. Before the global route it read
setup -94.9 ps (func), -47.7 ps (bist) and -23.0 ps (scan modes) and hold
+11.4 ps at SS, the figures of run 24. The repair had changed 5,804 of the
59,274 signal nets; after the incremental global route no changed net had a
pin beyond one gcell of its guides, and 52 pins read over the slew limit
on the global route's estimate. That estimate's timing (setup -136.2 ps,
hold -190.9 ps) is no guide, for the reason given in run 24's record: the
nets that kept their guides are estimated without their wires.

5. Detailed route
-----------------

The router (8 threads, the stock arguments of runs 21 and 22) ended clean
after 8 iterations; the router itself took 82.7 minutes, and the stage
reported 0 violations after 89 minutes with its set-up (FLW-0985), at a
peak of 31.9 GB. No antenna violation remained.

=========  ==============  ==============  ==============
Iteration  Run 25          Run 22          Run 24
=========  ==============  ==============  ==============
0          30,412          29,468          42,896
1          7,155           7,285           15,634
2          6,253           7,138           13,677
3          736             932             5,108
4          86              120             2,992
5          8               27              1,923
6          8               2               1,488
7          0               2               1,310
8          --              0               1,042
9 to 21    --              --              571 down to 50,
                                           stopped
=========  ==============  ==============  ==============

The stage's closing extraction of the routed database read, at SS:

==============================  ===========  ===========  ===========
Figure                          Run 25       Run 22,      Run 22,
                                (stage)      stage        sign-off
==============================  ===========  ===========  ===========
Setup, func                     -164.4 ps    -198.3 ps    -198.3 ps
Setup, bist and scan modes      -148.6 ps    -104.2 ps    -104.2 ps
Hold (SS)                       +3.1 ps      -21.6 ps     -23.3 ps
Pins over the slew limit        645          1,320        1,320
Worst slew                      1,128.9 ps   --           --
                                (``wire56564/A``)
==============================  ===========  ===========  ===========

Functional setup is 34 ps better than run 22 and the count of slew pins
about half. Setup in the BIST and scan modes is 44 ps worse: the route
session's setup repair reads only the functional mode, and its detailed
route laid the changed nets anew; those paths were not read. The worst
slew pin is the input of a wire repeater (``wire56564``); its net was not
read, and the sign-off's electrical check has not read this database.

6. Sign-off and what was not checked
------------------------------------

``make signoff`` was started on the installed database (commit a3c717f, the
tile's stages unchanged) and was cut off after the tile's lock, design,
grid and equivalence checks had passed, when the machine was replaced; the
build folder went with it. So run 25 has no sign-off figures, no own check
ran on it, and no clock arrivals or picture of the routed top were taken.
The setup class of the top (the fifth attempt after runs 19, 21, 22 and 24)
is therefore judged on the stage's own extraction only; ``signoff/pending``
keeps run 22's sign-off figures until a sign-off run reads a database made
by this stage. The rebuild from an empty build folder that followed is
recorded in the run table.
