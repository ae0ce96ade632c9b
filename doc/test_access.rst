.. ============================================================================
.. test_access.rst
.. Scan chains, memory BIST and TAP for chip integration
.. ============================================================================

=====================================
Barranca-LBS Test Access Integration
=====================================

1 Overview
==========

Barranca-LBS is tested by full scan and by memory BIST. The scan chains are
reached through the ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
pins on the west edge. The memory BIST is started and read through the IEEE
1149.1 test access port, whose registers are specified in the Interface
Specification, section 8. This document gives the chip's test integration
what it needs beyond that: the scan protocol, the chain definition files and
the BIST procedure.

2 Scan
======

2.1 Protocol
------------

Scan runs on ``core_clk`` at up to 100 MHz. The pins are held as listed in
the following table during shift and capture.

================  ===========  ===========  ==========================================
Pin               Shift        Capture      Note
================  ===========  ===========  ==========================================
``test_mode``     1            1            Clock mux passes ``core_clk`` to the
                                            ``lite_clk`` branch, reset synchronizers
                                            pass their pins straight through
``scan_en``       1            0            Free in capture
``core_rst_n``    1            tester       Reset is an input in both scan modes
``lite_rst_n``    1            tester
``trst_n``        0            0            Holds the TAP in Test-Logic-Reset
``core_clk``      tester       tester
================  ===========  ===========  ==========================================

There are 48 chains. Chain ``i`` runs from ``scan_in[i]`` through a segment of
the top's flops and a lockup latch into chain ``i mod 12`` of tile
``i / 12`` (rounded down), and leaves on ``scan_out[i]``. A second lockup
latch in chain 0 separates the ``lite_clk`` flops from the ``core_clk``
flops. Every scan flop is an ``SDFH`` cell with an inverting output, so a
chain inverts its data once per flop. Whether a chain inverts as a whole is
given by its ``inversion`` field.

The synchronizer stages, the reset synchronizers, the ``lite_clk`` divider
and the TAP are not scanned.

2.2 Chain definition files
--------------------------

The flow writes one chain definition file for each level, as JSON, beside
the routed database (``build/lbs_tile/final_chains.json`` and
``build/lbs_top/final_chains.json``), and the tile's goes with its hand-off
views as ``lbs_tile_chains.json``. The chains are stitched in placement
order and then reordered by clock-tree leaf after the tree, within the same
flops, ports and lockup latches. Each element names the cell of its flop in
the routed database, since repair resizes some scan flops after the tree.
Its keys are listed in the following table.

=================  =====================================================
Key                Content
=================  =====================================================
``generator``      The flow scripts that wrote the file
``format``         ``scan chain definition 1``
``design``         ``lbs_tile`` or ``lbs_top``
``shift``          Shift clock, scan enable and its value, and constants
``chain_count``    12 for the tile, 48 for the top
``chains``         One entry for each chain: ``name``, ``scan_in``,
                   ``scan_out``, ``length`` (flops), ``inversion``,
                   ``lockups`` and the ordered ``elements``
=================  =====================================================

Each element names its instance, its cell, the pin through which the chain
enters it and its clock. A lockup latch is an element of kind ``lockup``.
At the top, the element that joins a tile chain names the tile instance and
its ``scan_in`` pin, and the tile's file gives the rest of that chain.

The chain lengths are listed in the following table (run 9 of the run
records, placement at commit 8342d33).

=====================  ==============  ==============  ===========
Level                  Chains          Flops a chain   Lockups
=====================  ==============  ==============  ===========
Tile                   12              731 to 732      0
Top, tile included     48              878 to 879      49
=====================  ==============  ==============  ===========

3 Memory BIST
=============

One run tests all 30 macros and takes 4,614 core cycles. It is started and
read through the TAP in the following steps, each an instruction scan
followed by a data scan of the length given in the Interface Specification,
section 8.1.

1. Reset the TAP (``trst_n`` low, or five TCK cycles with TMS high).
2. Load ``MBIST_CTRL`` and shift ``01``. The run starts at Update-DR, and
   every ingress stops accepting cells within nine ``core_clk`` cycles.
3. Wait at least 5,000 ``core_clk`` cycles, or load ``MBIST_STATUS`` and
   shift it until bit 0 (done) reads 1.
4. Load ``MBIST_STATUS`` and shift 31 bits: bit 0 is done, bits 30 to 1 the
   fail flags of macros 0 to 29.
5. Load ``MBIST_FAILADDR`` and shift 240 bits: macro ``m``'s first failing
   address is in bits ``8*m+7`` to ``8*m``.
6. Apply a core reset and write the group table again, because the run
   leaves test patterns in every macro.

The macro numbers are listed in the following table.

=========  =============================================  ================
Macro      Instance                                       Macro type
=========  =============================================  ================
7t + 0..3  ``u_tile<t>`` cell-buffer banks 0 to 3         fakeram7_64x256
7t + 4, 5  ``u_tile<t>`` reorder-buffer banks 0 and 1     fakeram7_64x256
7t + 6     ``u_tile<t>`` residue table                    fakeregfile_128x64
28, 29     ``u_group_table`` copies 0 and 1               fakeram7_256x32
=========  =============================================  ================

The results stay valid until the next start or ``trst_n``. A core reset
does not clear them.
