.. ============================================================================
.. interface.rst
.. Ports, registers and link protocols of Barranca-LBS
.. ============================================================================

==========================================
Barranca-LBS Interface Specification
==========================================

Barranca-LBS is the multicast switch of the video-distribution router. It
takes 64-byte cells from four 100G ingress ports and delivers a copy of each
cell to every egress channel named by the cell's group. This document gives
every port and register of the top level ``lbs_top`` and of the hardened tile
``lbs_tile``, with the timing and ordering rules that verification needs. The
architecture, floorplan and derived budgets are in the Barranca-LBS Design
Plan.

1 Conventions
=============

All ports are synchronous to ``core_clk`` unless a table says otherwise.
Signals are active high unless the name ends in ``_n``. A transfer on an
AXI4-Stream or AXI4-Lite channel happens in a cycle in which both ``valid``
and ``ready`` are high at the rising clock edge. Index ``i`` runs from 0 to 3.

The global rotation cycle ``rot`` is a 3-bit count of ``core_clk`` cycles
kept by the top. It is 0 in the first cycle after the core reset is
released inside the top and then counts 0 to 7 and wraps. The slot is
``rot[2:1]`` and a slot has cycle 0 (``rot[0]`` = 0) and cycle 1.

2 Top-level ports
=================

The ports of ``lbs_top`` are listed in the following table.

================================  =====  ======  ===========  =================================
Port                              Dir    Width   Clock        Function
================================  =====  ======  ===========  =================================
``core_clk``                      in     1                    Core clock, 1.0 GHz
``core_rst_n``                    in     1       async        Core reset
``lite_rst_n``                    in     1       async        AXI4-Lite reset
``lite_clk_out``                  out    1                    AXI4-Lite clock, core clock / 2
``ing<i>_tdata``                  in     128     core_clk     Ingress cell beat
``ing<i>_tuser``                  in     8       core_clk     Group ID, read on the first beat
``ing<i>_tlast``                  in     1       core_clk     Last (fourth) beat of a cell
``ing<i>_tvalid``                 in     1       core_clk     Beat valid
``ing<i>_tready``                 out    1       core_clk     Beat accepted
``egr<i>_tdata``                  out    256     core_clk     Egress cell beat
``egr<i>_tuser``                  out    4       core_clk     Channel mask, same on both beats
``egr<i>_tlast``                  out    1       core_clk     Second beat of a cell
``egr<i>_tvalid``                 out    1       core_clk     Beat valid
``egr<i>_tready``                 in     1       core_clk     Beat accepted
``s_axil_awaddr``                 in     12      lite_clk     Write address
``s_axil_awvalid``                in     1       lite_clk
``s_axil_awready``                out    1       lite_clk
``s_axil_wdata``                  in     32      lite_clk     Write data
``s_axil_wstrb``                  in     4       lite_clk     Byte strobes
``s_axil_wvalid``                 in     1       lite_clk
``s_axil_wready``                 out    1       lite_clk
``s_axil_bresp``                  out    2       lite_clk     OKAY (0) or SLVERR (2)
``s_axil_bvalid``                 out    1       lite_clk
``s_axil_bready``                 in     1       lite_clk
``s_axil_araddr``                 in     12      lite_clk     Read address
``s_axil_arvalid``                in     1       lite_clk
``s_axil_arready``                out    1       lite_clk
``s_axil_rdata``                  out    32      lite_clk     Read data
``s_axil_rresp``                  out    2       lite_clk     OKAY (0) or SLVERR (2)
``s_axil_rvalid``                 out    1       lite_clk
``s_axil_rready``                 in     1       lite_clk
``tck``                           in     1                    Test clock, 50 MHz, asynchronous
``trst_n``                        in     1       async        TAP reset
``tms``                           in     1       tck          Test mode select
``tdi``                           in     1       tck          Test data in
``tdo``                           out    1       tck          Test data out, changes on falling TCK
``test_mode``                     in     1       static       Scan test mode
``scan_en``                       in     1       core_clk     Scan shift enable
``scan_in``                       in     48      core_clk     Scan chain inputs
``scan_out``                      out    48      core_clk     Scan chain outputs
================================  =====  ======  ===========  =================================

``lite_clk`` is ``core_clk`` divided by two inside the top. It is forwarded on
``lite_clk_out``, and the AXI4-Lite master is clocked from that pin. The
AXI4-Lite inputs are sampled and the outputs launched on the rising edge of
``lite_clk_out``. While ``test_mode`` is 1, ``lite_clk`` is ``core_clk``.

3 Cells and ports
=================

3.1 Ingress
-----------

An ingress cell is four 128-bit beats, byte 0 of the cell in ``tdata[7:0]`` of
the first beat. ``tuser`` on the first beat is the group ID. ``tlast`` must be
1 on the fourth beat and 0 on the others. The ingress counts beats and takes
every fourth accepted beat as the end of a cell, whatever ``tlast`` says. A
beat whose ``tlast`` disagrees with that count is counted in the framing error
counter of its port (``ING_FRAMING``).

``ing<i>_tready`` is 0 while the core is in reset, while BIST runs, and while
the port's four-cell buffer has no free entry for a new cell. It may change
between beats of a cell.

The group ID indexes the group table. Bits 15:0 of the entry are the fanout
bitmap, bit ``4 * tile + channel``. A cell whose bitmap is zero is dropped and
counted in ``ING_DROPS``. Every other cell is delivered once to each egress
tile whose four bitmap bits are not all zero, and that copy carries the four
bits as its channel mask.

3.2 Egress
----------

An egress cell is two 256-bit beats, byte 0 of the cell in ``tdata[7:0]`` of
the first beat. ``tuser`` holds the channel mask on both beats. ``tlast`` is 1
on the second beat. ``tvalid`` stays 1 and the beat stays unchanged until it is
accepted. Cells from one ingress port to one egress port leave in the order in
which they entered. Cells from different ingress ports are interleaved by a
round-robin between sources and have no fixed order.

An egress that holds ``tready`` at 0 stops its own releases. Its sources then
run out of credits for that tile, and an ingress port whose head cell needs
that tile stops accepting cells. Other egress ports continue until their own
sources block.

3.3 Throughput and latency
--------------------------

With every ingress port offering a cell every 5.12 cycles and an average
fanout of two tiles spread evenly, each egress port delivers one cell every
2.56 cycles in steady state. The latency from the last ingress beat to the
first egress beat is not fixed.

4 Tile ports
============

``lbs_tile`` is one ingress, intermediate and egress port. The top instantiates
it four times as ``u_tile0`` to ``u_tile3``. The tile's ports are listed in the
following table. Every output of the tile is driven by a register, and every
input except ``tile_id``, ``test_mode``, ``scan_en``, ``scan_in`` and
``egr_tready`` goes first into a register. ``egr_tready`` enables the egress
output registers in the same cycle, as AXI4-Stream requires, and is budgeted
as an input with 400 ps of outside delay.

=========================  ====  =====  ===============================================
Port                       Dir   Width  Function
=========================  ====  =====  ===============================================
``core_clk``               in    1      Core clock
``tile_rst``               in    1      Synchronous reset, active high
``tile_id``                in    2      Tile index, constant
``slot_sync``              in    1      Rotation reference (section 5.1)
``ing_tdata``              in    128    Ingress stream, as ``ing<i>_*``
``ing_tuser``              in    8
``ing_tlast``              in    1
``ing_tvalid``             in    1
``ing_tready``             out   1
``egr_tdata``              out   256    Egress stream, as ``egr<i>_*``
``egr_tuser``              out   4
``egr_tlast``              out   1
``egr_tvalid``             out   1
``egr_tready``             in    1
``xa_out_data``            out   256    Crossbar A, ingress to intermediate
``xa_out_valid``           out   1
``xa_out_last``            out   1
``xa_out_side``            out   34     ``{source[1:0], sequence[15:0], fanout[15:0]}``
``xa_in_data``             in    256
``xa_in_valid``            in    1
``xa_in_last``             in    1
``xa_in_side``             in    34
``xb_out_data``            out   256    Crossbar B, intermediate to egress
``xb_out_valid``           out   1
``xb_out_last``            out   1
``xb_out_side``            out   12     ``{dest[1:0], source[1:0], sequence[3:0], mask[3:0]}``
``xb_in_data``             in    256
``xb_in_valid``            in    1
``xb_in_last``             in    1
``xb_in_side``             in    12
``lookup_req_valid``       out   1      Group lookup request
``lookup_req_group``       out   8
``lookup_rsp_valid``       in    1      Group lookup response
``lookup_rsp_fanout``      in    16
``mid_full_out``           out   5      Own almost-full flags: ``{buffer, queue[3:0]}``
``peer_full_in``           in    20     Flags of intermediates 3 to 0, five bits each
``credit_out``             out   4      Credit returned to ingress ``s`` (bit ``s``)
``credit_in``              in    4      Credit from egress ``d`` (bit ``d``)
``bist_mode``              in    1      Collars select the march engine
``bist_start``             in    1      One-cycle start pulse
``bist_done``              out   1      Engine finished, held until the next start
``bist_fail``              out   7      Per-macro fail flags, held
``bist_fail_addr``         out   56     First failing address per macro, 8 bits each
``ing_cells``              out   1      Pulse per accepted ingress cell
``ing_framing``            out   1      Pulse per framing error
``test_mode``              in    1      Scan test mode
``scan_en``                in    1      Scan shift enable
``scan_in``                in    12     Scan chain inputs
``scan_out``               out   12     Scan chain outputs (tied low before scan insertion)
=========================  ====  =====  ===============================================

The seven tile macros are numbered for ``bist_fail`` and ``bist_fail_addr`` as
cell-buffer banks 0 to 3 (0 to 3), reorder-buffer banks 0 and 1 (4 and 5) and
the residue table (6). ``bist_fail_addr`` holds macro ``m`` in bits
``8*m+7:8*m``, zero-extended.

5 Link protocols between tile and top
=====================================

5.1 Rotation reference
----------------------

The top drives ``slot_sync`` of every tile from registers of equal depth, so
that it is 1 at every tile's pin in exactly the cycles in which ``rot`` is 0.
The tile registers the pin and keeps a local copy of ``rot``: it loads 2 when
its registered ``slot_sync`` is 1 and counts up otherwise. The local count
then equals ``rot`` in every cycle from the tenth cycle after the tile's
reset ends. ``tile_rst`` reaches the four tiles with equal latency.

5.2 Crossbars
-------------

Each crossbar is a chain of four registers per link: the tile's output
register, the top's source stage, the top's destination stage and the tile's
input register. The 4:1 select sits between the source and destination stages.
A beat held in a tile's output register in cycle ``c`` is in the source stage
in ``c+1``, passes the select then, is in the destination stage in ``c+2`` and
in the receiving tile's input register in ``c+3``. This holds for every pair of
tiles, a tile with itself included.

In a cycle whose slot is ``s``, destination ``d`` of crossbar A selects source
``(d - s) mod 4``, so ingress ``t`` reaches intermediate ``(t + s) mod 4``.
Crossbar B does the same from intermediates to egress ports. A cell's two beats
pass the select in the same slot, beat 0 in cycle 0 and beat 1 in cycle 1. A
tile therefore holds beat 0 in its output register in a cycle with ``rot`` odd
(the last cycle of the slot before), and beat 1 in the following cycle, and it
receives beat 0 in a cycle with ``rot`` even. ``valid`` is 1 on both beats,
``last`` is 1 on beat 1 only, and ``side`` carries the same value on both
beats. A link that carries no cell in a slot has ``valid`` 0 on both beats.
A BIST start or a core reset can cut a cell after beat 0, and every receiving
tile discards that beat.

The crossbar A sideband holds the source tile, the four 4-bit sequence numbers
(destination tile ``d`` in bits ``4*d+3:4*d`` of ``sequence``) and the 16-bit
fanout bitmap. The crossbar B sideband holds the destination tile that the
intermediate computed for the select slot, the source ingress, the sequence
number for that destination and the channel mask. An egress that receives a
copy whose ``dest`` differs from its ``tile_id`` has found a rotation fault: an
assertion fires in simulation, and the copy is discarded.

5.3 Intermediate status flags
-----------------------------

Every intermediate drives ``mid_full_out`` from a register: bit ``d`` is 1 while
pointer queue ``d`` holds at least ``QUEUE_DEPTH - 6`` entries, and bit 4 is 1
while at least 122 of the 128 cell buffer entries are allocated. The top
carries the flags to every tile through a source and a destination stage, as a
crossbar link, so the flags that intermediate ``m`` holds in ``mid_full_out``
in cycle ``c`` are in ``peer_full_in[5*m+4:5*m]`` of every tile in cycle
``c+2``. An ingress may send a cell to intermediate ``m`` in a slot only
if, in the cycle in which it loads beat 0 into its output register, the
registered flags show intermediate ``m``'s buffer bit clear and the queue bit
clear for every destination tile of the cell. The Design Plan derives the
margin of six entries from this loop.

5.4 Credits
-----------

Each ingress holds a credit counter of 16 for every destination tile. Sending
a cell takes one credit from each destination tile in its fanout, and a cell
waits until all of them have a credit. Each egress pulses ``credit_out[s]`` for
one cycle when it releases a cell from source ``s``. The top carries
``credit_out[s]`` of egress ``d`` to ``credit_in[d]`` of tile ``s`` through
three registers, as a crossbar link. A pulse in ``credit_out`` in cycle ``c``
is in ``credit_in`` in cycle ``c+2``. At most 16 cells from one source are
outstanding at one egress, so the 4-bit sequence number never aliases in the
reorder buffer.

5.5 Group lookups
-----------------

An ingress requests a lookup with a one-cycle ``lookup_req_valid`` and the
group ID, at most once in four cycles. The top returns the bitmap with a
one-cycle ``lookup_rsp_valid``, in request order. ``lookup_rsp_valid`` is 1 at
the tile's pin between 6 and 16 cycles after the cycle in which
``lookup_req_valid`` is 1. Group table copy 0 serves tiles 0 and 1
and copy 1 serves tiles 2 and 3. When both tiles of a copy present a request in
the same cycle, the lower tile is served first and the other one cycle later.

6 Reset
=======

``core_rst_n``, ``lite_rst_n`` and ``trst_n`` are asynchronous. Each passes
through a reset synchronizer in its own domain, which asserts its output at
once and releases it on the second rising edge of its clock after the input
rises. While ``test_mode`` is 1, every synchronizer output follows its input
pin, so that the tester controls the resets. All other registers use
synchronous reset.

The effect and minimum length of each reset are given in the following table.

=================  =========================================================  ==========================
Reset              Effect alone                                                Minimum low time
=================  =========================================================  ==========================
``core_rst_n``     Clears every cell in flight, the sequence numbers,          16 ``core_clk`` cycles
                   credits, queues, counters and the rotation. Holds
                   ``lite_clk`` at 0 while the core is in reset. Keeps
                   the group table, the AXI4-Lite registers and the
                   BIST results.
``lite_rst_n``     Returns the AXI4-Lite interface to idle and abandons an     8 ``lite_clk`` cycles
                   access in progress, without a response. An abandoned        with ``lite_clk`` running
                   ``GROUP`` write may or may not take effect. Traffic
                   goes on.
``trst_n``         Resets the TAP to Test-Logic-Reset and clears the BIST      2 ``tck`` cycles and 4
                   done flag and results.                                       ``core_clk`` cycles
=================  =========================================================  ==========================

No port accepts a transfer while the logic behind it is in reset:
``ing<i>_tready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are 0 and ``egr<i>_tvalid``, ``s_axil_bvalid`` and
``s_axil_rvalid`` are 0 until the first cycle after the synchronized reset is
released. A group-table write accepted on AXI4-Lite before a core reset is
completed after the reset ends and then answered.

7 Registers
===========

The AXI4-Lite registers are listed in the following table. Addresses are byte
addresses. Every access is a full 32-bit word. A write to a read-only register
and an access to an unlisted address answer SLVERR and change nothing. Counters
are 32 bits wide, wrap and are cleared by the core reset.

==============  =====  =============  ================================================
Address         Type   Reset          Content
==============  =====  =============  ================================================
0x000           RO     0x4C425301     Identification
0x004           RO     0              Bit 0: BIST running. Bit 1: BIST done
0x010 + 4*i     RO     0              ``ING_CELLS``: cells accepted on ingress ``i``
0x020 + 4*i     RO     0              ``ING_DROPS``: cells of ingress ``i`` dropped for
                                      an empty bitmap
0x030 + 4*i     RO     0              ``ING_FRAMING``: framing errors of ingress ``i``
0x040 + 4*i     RO     0              ``EGR_CELLS``: cells delivered on egress ``i``
0x400 + 4*g     RW     not reset      ``GROUP[g]``, group table entry ``g``, 0 to 255.
                                      Bits 15:0 fanout bitmap, bits 31:16 stored, unused
==============  =====  =============  ================================================

A write to ``GROUP[g]`` writes both copies of the group table and is answered
once both copies hold the new value. ``wstrb`` must be 0xF for a group entry;
other values answer SLVERR. A read of ``GROUP[g]`` returns copy 0. A lookup
that reaches a copy before the write gets the old entry and one that reaches it
after gets the new entry, never a mix. Lookups issued after the write response
see the new entry. Between the two copies' updates, tiles 0 and 1 may see the
new entry while tiles 2 and 3 still see the old one, or the reverse; that
order is free. An AXI4-Lite read and write of the same register that are both
pending are served in the order in which their address handshakes completed,
the write first when both completed in the same cycle. While BIST runs, a
``GROUP`` access answers SLVERR and changes nothing. An access that meets the
start or the end of a run is served as inside or as outside it, and the run
overwrites a write served before it.

8 Memory BIST and test access port
==================================

8.1 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. The instructions are listed in the following table. Every unlisted
code selects BYPASS.

==========  ==================  =======  ================================================
Code        Instruction         Length   Data register
==========  ==================  =======  ================================================
``0001``    IDCODE              32       0x1B5A0001 (default after reset)
``1000``    MBIST_CTRL          2        Bit 0: start. Bit 1: none, reads 0
``1001``    MBIST_STATUS        31       Bit 0: done. Bits 30:1: fail flag of macro 0 to 29
``1010``    MBIST_FAILADDR      240      First failing address of macro ``m`` in bits
                                         ``8*m+7:8*m``
``1111``    BYPASS              1
==========  ==================  =======  ================================================

Shifting is least significant bit first. Writing MBIST_CTRL with bit 0 set
starts a BIST run at Update-DR. The start crosses to ``core_clk`` through a
two-stage synchronizer, and ``done`` returns the same way. The run flag
reaches every tile through two register stages, so that every
``ing<i>_tready`` is 0 no later than nine ``core_clk`` rising edges after
the rising TCK edge that leaves Update-DR: eight in the pipeline and one
for the synchronizer's uncertainty. ``done`` rises one cycle after the
last engine has finished, when the results are final. MBIST_STATUS and
MBIST_FAILADDR capture the results held in the core domain at Capture-DR.
They are valid when ``done`` reads 1. A start while a run is in progress is
ignored. TAP accesses of any instruction during a run do not disturb it.

The macros are numbered as follows: tile ``t`` macro ``k`` (section 4) is
macro ``7*t + k``, 0 to 27, and the group table copies 0 and 1 are macros 28
and 29.

8.2 BIST run
------------

A run tests all 30 macros at once and takes fewer than 5,000 core cycles. It
is destructive: every macro holds a test pattern afterwards, so the group
table must be written again, and a core reset is the usual next step.

When a run starts, every tile discards the cells that it holds, as a core
reset does: the ingress cell buffers, the intermediate cell buffers and
queues, the reorder buffers and the egress output buffer. Credits, sequence
numbers and the expected sequence numbers return to their reset values. The
counters keep counting. Two exceptions keep the streams legal. An egress cell whose first beat is offered
(``egr<i>_tvalid`` 1) when the run starts is completed. An ingress cell whose
first beat was accepted before the run is accepted to its fourth beat, during
or after the run, and discarded. Apart from those beats, every
``ing<i>_tready`` is 0 while the run is active and no egress starts a cell, so
the number of cycles for which ``ing<i>_tready`` is held low by a run from an
idle switch equals the run's length. Traffic may resume after the run, once
the group table has been written again.

The done flag and the results are cleared by the next start and by ``trst_n``
only, never by the core reset.
