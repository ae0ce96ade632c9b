.. ============================================================================
.. r16_top_bands.rst
.. Band usage measured on the routed top
.. ============================================================================

=============================================
Run 20: Band Usage Measured on the Routed Top
=============================================

The routed top of run 13 (``route.odb``, the same file by checksum as
``build/lbs_top/route.odb``) was read by ``flow/scripts/band_usage.tcl``
through the ORFS ``run`` target, on one thread, in 19.5 s and 0.75 GB. The
script decodes the routed wire of every signal net and counts the M2, M4
and M6 tracks that cross vertical cuts inside each band, at the west edge
of tile 0, at the middle of each tile and at the centre of each channel.
The free tracks at a cut are the database's track grid less the tracks
within minimum spacing of a power strap that crosses the cut, which takes
the M2 rails and the M6 straps. A profile counts crossing segments at every
micron along each band, and a scratch copy of the script that counted both
found the segments equal to the distinct tracks at every named cut. The
wire length of each layer is summed inside each band. The decoded length agrees with the router's own length on every
layer to within 0.05%::

    Decoded 542379 segments, 2316383 um of routed wire on M2 to M7
    Decoded against the router's length: M2 +0.01% M3 -0.00% M4 +0.00% M5 +0.05% M6 +0.00% M7 +0.00%

Findings
--------

The plan sized the bands at the cut between tiles 0 and 1, with four links
per crossbar on every cut, and asked for 54 um. The routed top carries
about half of those nets there. The stages and selects of both crossbars
were placed in the middle of the strip (2,524 of the 2,575 crossbar A
cells between 500 and 1,000 um from the west edge, and 2,398 of the 2,502
crossbar B cells between 400 and 1,000 um), so each tile's links run to
the centre. The centre cut is the worst, and the worst 1 um cut of each
band lies at x = 650.5 um, at the east end of tile 1 next to channel 2::

    Cut        x (um) Band             M2           M4           M6          All    Use  Spare   Nets
    0|1       346.680 north    292 / 1128   235 / 1058     99 / 685   626 / 2871  21.8%  78.2%    625
    1|2       657.720 north    471 / 1128   525 / 1058    246 / 685  1242 / 2871  43.3%  56.7%   1194
    1|2       657.720 south    463 / 1128   472 / 1057    235 / 673  1170 / 2858  40.9%  59.1%   1130
    band      north    650.472   514 / 1132   555 / 1058    283 / 685  1352 / 2875  47.0%
    band      south    650.472   510 / 1132   523 / 1057    268 / 673  1301 / 2862  45.5%

The plan's net counts and the measurement are compared in the following
table. Heights are those needed with 20% spare at the global router's
capacity, 75% of the free tracks (42.5 per um in the north band and 42.3 in
the south band).

==========  ===========  ===========  ==============  ==============  ==========
Cut         Planned      Measured     Tracks used     Height needed   Spare in
            nets (N/S)   nets (N/S)   (N/S)           (N/S, um)       50.76 um
==========  ===========  ===========  ==============  ==============  ==========
West|0      210 / 276    118 / 124    124 / 124       3.5 / 3.5       yes
0|1         1,346 /      625 / 596    626 / 596       17.7 / 16.9     yes
            1,303
1|2         1,294 /      1,194 /      1,242 / 1,170   35.1 / 33.2     yes
            1,234        1,130
2|3         1,242 /      617 / 564    617 / 564       17.4 / 16.0     yes
            1,165
Worst 1 um  --           --           1,352 / 1,301   38.2 / 36.9     yes
==========  ===========  ===========  ==============  ==============  ==========

Bands of 50.76 um therefore hold with 20% spare at every cut, and they need
not grow. The planned 1,346 nets between tiles 0 and 1 would need 39.5 um
by the same rule, so the bands also hold if a later placement spreads the
selects towards their destinations. Against the 30 usable tracks per um of
the plan, the worst cut would need 54.1 um in the north band and 52.0 um in
the south band. That figure was an estimate made before the grid was built,
and section 7.2 of the Design Plan now derives the bands from the
measurement.

The wire length inside the bands is a second measure. It fills 21.9% of the
M2 track length in the north band and 21.4% in the south band, 24.9% and
23.2% on M4, and 14.5% and 13.7% on M6, with the straps counted as track
length::

    Band   Layer  Wire (um)     um/um2   Tracks
    north  M2        355679      5.685    21.9%
    north  M4        325207      5.198    24.9%
    north  M6        141807      2.267    14.5%
    south  M2        346682      5.541    21.4%
    south  M4        302065      4.828    23.2%
    south  M6        133602      2.136    13.7%

The script stops on a database without routed wires. On a copy of the
placed top it failed with::

    [ERROR FLW-0942] /var/cache/lbs-bands/place_copy.odb holds no routed wires

Unchecked
---------

- One routed database was measured. Where the placer puts the crossbar
  selects is not constrained, and another placement can load the cuts
  between tiles differently.
- The route fills at most 47% of the free tracks on any cut. It does not
  show how close to the router's 75% a band can be filled, and the 75% is
  the platform's layer adjustment, not a measured limit. The router's
  per-gcell congestion was not read.
- M2 tracks taken by pin access over the cells were not subtracted, and a
  wide wire counts as one track.
- Wrong-way segments on M3, M5 and M7 were not counted at the cuts. The
  west region and the channels between the bands were not measured.
- The measured nets at the west edge of tile 0 (118 north and 124 south)
  fall well short of the planned 210 and 276. The difference was not
  traced.
- The Floorplan comment of ``flow/lbs_top/config.mk`` still derives
  50.76 um from 30 tracks per um. It was left as it was, because a change
  in that section rebuilds the top from its floorplan; section 7.2 of the
  Design Plan holds the derivation.
