.. ============================================================================
.. release.rst
.. Release 1.0 of the lbs_top hard block
.. ============================================================================

==================================
Barranca-LBS Release Note 1.0
==================================

1 Design
========

Release 1.0 hands over Barranca-LBS, the multicast switch of the
video-distribution router, as one hard block in ASAP7 at 1.0 GHz. The block
``lbs_top`` holds four instances of the hardened tile ``lbs_tile`` and 30
SRAM macros. Its views are written from the routed database of run 12 for
the tile and of run 22 for the top. How each view is read, with the pins,
clocks, resets and port budgets, is given in the Barranca-LBS Integration
Notes. Scan and memory BIST are given in the Barranca-LBS Test Access
Integration document.

Release commit: the commit tagged ``release-1.0``, named in the README.
``make signoff`` ran on it end to end as run 23.

2 Views
=======

The views of the release are listed in the following table. The manifest
``build/lbs_top/views/manifest.txt`` lists each of them with its level,
corner, mode, size and SHA-256 digest. The top's views are in
``build/lbs_top/views`` and the tile's in ``build/lbs_tile/views``.

==========  ===================  ======================================  ===================  ===========================
Level       View                 Files                                   Corners              Modes
==========  ===================  ======================================  ===================  ===========================
lbs_top     Layout               ``lbs_top.gds``, tiles merged           none                 none
lbs_top     Abstract             ``lbs_top.lef``                         none                 none
lbs_top     Netlist              ``lbs_top.v``                           none                 none
lbs_top     Timing model         ``lbs_top_<corner>.lib``                slow, typical, fast  func
lbs_top     Port constraints     ``lbs_top_<corner>_ports.sdc``          slow, typical, fast  func
lbs_top     Parasitics           ``lbs_top.spef``                        all, one file        none
lbs_top     Constraints          ``lbs_top_<mode>.sdc``                  none                 func, shift, capture, bist
lbs_tile    Layout               ``lbs_tile.gds``                        none                 none
lbs_tile    Abstract             ``lbs_tile.lef``                        none                 none
lbs_tile    Netlist              ``lbs_tile.v``                          none                 none
lbs_tile    Chain list           ``lbs_tile_chains.json``                none                 none
lbs_tile    Timing model         ``lbs_tile_<corner>.lib``               slow, typical, fast  func
lbs_tile    Clock insertion      ``lbs_tile_<corner>_insertion.txt``     slow, typical, fast  func
lbs_tile    Parasitics           ``lbs_tile.spef``                       all, one file        none
lbs_tile    Constraints          ``lbs_tile_<mode>.sdc``                 none                 func, shift, capture, bist
==========  ===================  ======================================  ===================  ===========================

The corners slow, typical and fast are the kit's SS, TT and FF libraries.
The platform has one set of extraction rules, so each level's one SPEF file
serves every corner.

The scan hand-off files ``scan_handoff.json`` and ``scan_handoff.txt`` go
with the views, although they are written beside each level's routed
database in ``build/lbs_top`` and ``build/lbs_tile`` and the manifest does
not list them. The top's files define all 48 chains, tile cells included,
and tester patterns are written from them. The tile's chain list
``lbs_tile_chains.json`` is the chain definition that the flow keeps for
its own steps.

3 Building the views
====================

The views are built from the routed databases in ``build`` by the commands
in the following table. Each of them fails if one of its steps fails.

==========================  ========================================================================
Command                     Result
==========================  ========================================================================
``make views``              The views of both levels and the manifest, which is written last, so a
                            failed step leaves none. Each corner's timing model of the top is
                            written in a session of its own.
``make scan-handoff``       The scan hand-off files of both levels, traced from the routed
                            databases
``make integration``        The integration trial on the views, as described in the Integration
                            Notes, section 9. It builds the top's views first if they are out of
                            date.
==========================  ========================================================================

4 Status
========

The release is not signed off. ``make signoff`` on the release commit (run
23) ended SIGNOFF OPEN on the tile and on the top, with the top's hold
buffers and the flat timing missed among the own checks. The open items,
with their figures and the runs that measured them, stand in the
Integration Notes, section 10, and in ``signoff/pending``. The limits of
the Liberty views are given in the Integration Notes, section 9.

Cases C1 and C3 of the Barranca-LBS Design Review are open. Under C1 the
memory BIST misses some couplings between two bits of one word, and under
C3 a BIST start that comes right after a core reset can be lost. The tester
procedure of the Test Access Integration document keeps a start clear of
C3.

On the views of run 22 the integration trial passed six of its eight
parts (run 23). Timing through the Liberty views fails, with 204 ports that
have no arc, as the Integration Notes, section 9, describe.

Release 1.0 was first cut at commit b63a21e from run 19, with no
``make signoff`` run at that commit. The top's repair on the routed
database (runs 21 and 22) entered the main flow after it, and the release
was cut again at commit 076cb52, whose ``make signoff`` is run 23.
