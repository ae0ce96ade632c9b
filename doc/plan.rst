.. ============================================================================
.. plan.rst
.. Specification, floorplan and clocking of Barranca-LBS
.. ============================================================================

==========================
Barranca-LBS Design Plan
==========================

1 Design
========

Barranca-LBS is the multicast switch of the video-distribution router. It is
a two-stage load-balanced switch with four 100G ingress ports and sixteen
egress channels, built in ASAP7 at 1.0 GHz as four identical hardened tiles
(``lbs_tile``) and a top level (``lbs_top``). Tile ``t`` holds ingress port
``t``, intermediate port ``t`` and egress port ``t``. The top holds the two
rotating crossbars, the group table, the AXI4-Lite registers, memory BIST and
the IEEE 1149.1 test access port. Ports, registers and link timing are given
in the Barranca-LBS Interface Specification. Figures that are not derived
here come from the Barranca-LBS Requirements.

A cell is 64 bytes. It enters as four 128-bit beats and crosses the switch as
two 256-bit beats. A slot is two core cycles and carries one cell per link.
Crossbar A connects ingress ``t`` to intermediate ``(t + s) mod 4`` in slot
``s``, and crossbar B connects intermediate ``t`` to egress ``(t + s) mod 4``.
The rotation period is four slots.

The path of a cell is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Function
   * - Ingress port
     - tile
     - Registers the stream, looks up the group ID, holds up to four cells
       while the lookup and a send slot are pending, packs the two 256-bit
       beats and tags the cell with one 4-bit sequence number per destination
       tile.
   * - Crossbar A
     - top
     - Source stage, 4:1 select and destination stage between the tiles'
       output and input registers, three cycles for every pair of tiles.
   * - Intermediate port
     - tile
     - Stores the cell once in a 128-entry cell buffer, writes its residue
       entry and queues its index for every destination tile. Sends one copy
       per slot to the egress that crossbar B connects and frees the cell
       after its last copy.
   * - Crossbar B
     - top
     - Same structure as crossbar A, intermediate to egress.
   * - Egress port
     - tile
     - Files each copy in the reorder buffer at ``{source, sequence}``,
       releases cells in order per source and round-robin between sources,
       drives the 256-bit stream with the channel mask and returns one
       credit per released cell.

2 Rotation and pipelines
========================

2.1 Rotation
------------

The top keeps the only rotation count ``rot[2:0]``, and ``slot`` is
``rot[2:1]``. The count is held at 0 during the core reset and is 0 in the
first cycle in which ``tile_rst`` is low at the tiles. Each tile keeps a local
copy, loaded with 2 when its registered ``slot_sync`` is 1 (``rot`` is 1 in
that cycle). The load takes precedence over the tile reset, so the local copy
is aligned when the reset ends. Every stage below uses the rotation with a
fixed offset, and every destination is computed for the slot in which the
beat passes its crossbar's select stage.

2.2 Stage offsets
-----------------

Offsets are written as ``slot.cycle`` relative to the select slot ``S`` of
the crossbar that the cell or copy passes. Cycle 0 has ``rot`` even. The
stages of one cell from ingress ``t`` over crossbar A are listed in the
following table. The cell goes to intermediate ``m = (t + S) mod 4`` and
arrives there in slot ``A = S + 1``.

==============================================================  ==========  =========
Step                                                            Offset      Unit
==============================================================  ==========  =========
Head cell complete, looked up, credits checked                  S-2.1       ingress
Send decision with the flags of intermediate ``m``              S-1.0       ingress
Beat 0 in ``xa_out``                                            S-1.1       ingress
Beat 1 in ``xa_out``, beat 0 in the source stage                S.0         top
Beat 1 in the source stage, beat 0 in the destination stage     S.1         top
Beat 0 in ``xa_in``, index allocated                            A.0         interm.
Beat 0 written to bank ``{index[6], 0}``                        A.1         interm.
Beat 1 written to bank ``{index[6], 1}``, residue entry         A+1.0       interm.
Index pushed into the queue of each destination tile            A+1.1       interm.
==============================================================  ==========  =========

The stages of one copy from intermediate ``t`` over crossbar B are listed in
the following table. The copy goes to egress ``d = (t + S) mod 4``.

==============================================================  ==========  =========
Step                                                            Offset      Unit
==============================================================  ==========  =========
Pop of queue ``d`` decided and registered                       S-4.1       interm.
Pop, residue read                                               S-3.0       interm.
Bit ``d`` cleared, last-copy test, entry written back           S-3.1       interm.
Beat 0 read from bank ``{index[6], 0}``                         S-2.0       interm.
Beat 1 read from bank ``{index[6], 1}``                         S-2.1       interm.
Beat 0 in the read data register                                S-1.0       interm.
Beat 0 in ``xb_out``, index freed after the last copy           S-1.1       interm.
Beat 1 in ``xb_out``, beat 0 in the source stage                S.0         top
Beat 1 in the source stage, beat 0 in the destination stage     S.1         top
Beat 0 in ``xb_in``, written to reorder bank 0                  S+1.0       egress
Beat 1 in ``xb_in``, written to reorder bank 1                  S+1.1       egress
Earliest release decision                                       S+3.0       egress
==============================================================  ==========  =========

2.3 Ingress send decision
-------------------------

The head cell is sent in slot ``S`` when its four beats and its lookup have
arrived, when every destination tile in its fanout has a credit, and when
intermediate ``m`` shows its buffer flag clear and the queue flag clear for
every destination tile of the cell. Readiness and credits are registered in
cycle S-2.1, and the flags are taken from the tile's input register in the
decision cycle S-1.0. On a send, the sequence number of every destination
tile is used and incremented, and one credit of each is taken. A cell whose
bitmap is zero is dropped without a sequence number or a credit.

2.4 Intermediate port
---------------------

The index is taken from a fresh counter (0 to 127) after reset, and then from
the FIFO of freed indices. The residue entry holds the remaining tile bitmap,
the copy count, the source, and per destination tile the sequence number and
the channel mask. It is written before the index enters any queue.

One queue is popped per slot, the queue of the tile that crossbar B will
connect three slots later. The residue read in cycle 0 and the write-back at
the end of cycle 1 fall in one slot, so the next slot reads the updated
entry. The new-cell residue write uses cycle 0 and the write-back uses cycle
1, so the two writers of the 1R1W register file never meet, and a cell is
never popped in the cycle of its own residue write.

The cell buffer has four single-port banks, ``{index[6], beat}``. In even
cycles beat 1 of a new cell is written and beat 0 of a copy is read. In odd
cycles beat 0 is written and beat 1 is read. A bank therefore never sees a
read and a write in one cycle. Reads of a cell begin at least two slots after
its last write, and its index is freed only after both reads of its last
copy have been issued.

2.5 Egress release
------------------

The egress writes beat 0 into reorder bank 0 in even cycles and beat 1 into
bank 1 in odd cycles, at address ``{source, sequence}``, and keeps a valid bit
and the channel mask per entry in flops. A copy whose ``dest`` differs from
``tile_id`` is discarded and an assertion fires. A source is ready when the
entry of its expected sequence number is valid. At most one cell is released
per slot, in cycle 0, chosen round-robin among the ready sources, and only
if the three-cell output FIFO has room for the whole cell, counting cells
still being read. A cell leaves the FIFO when its last beat moves into the
output register. Beat 0 is read in the odd cycle and beat 1 in the next even
cycle, opposite to the writes. A release clears the valid bit, increments the
expected sequence number and pulses ``credit_out[source]``. No release starts
while ``bist_mode`` is 1.

3 Flow control
==============

3.1 Credits and sequence numbers
--------------------------------

Each ingress holds 16 credits per destination tile, and each egress has 16
reorder entries per source, addressed by the 4-bit sequence number. A source
can therefore never have two copies with one sequence number outstanding at
one egress. The credit returns at the release, before the cell leaves the
output FIFO, because the reorder entry is free from then on. A multicast cell
waits until every one of its destination tiles has a credit.

3.2 Almost-full flags
---------------------

Each intermediate registers five flags together with the counters that they
come from: bit ``d`` is 1 while queue ``d`` holds at least
``QUEUE_DEPTH - 6`` pointers, and bit 4 is 1 while at least 122 of the 128
cell-buffer entries are allocated. The flags cross the strip like a crossbar
link. The loop for a queue, from a push to the decisions that cannot see it,
is listed in the following table.

==========  ==================================================================
Cycle       Event
==========  ==================================================================
p           Push (odd cycle), count and flag registers updated at its end
p+1         Flag in ``mid_full_out``
p+2         Flag in the top's source stage
p+3         Flag in the top's destination stage, last decision without it
p+4         Flag in every tile's ``peer_full`` input register, launch of the
            last cell sent without it
p+5         First decision that sees the push
==========  ==================================================================

A decision in cycle ``D`` therefore sees the pushes up to cycle ``D-5``. Its
own cell is pushed in cycle ``D+7``, and one cell per slot can reach the
queue, so six pushes (cycles ``D-3`` to ``D+7``) are unseen when it decides.
The queue is popped once per rotation while it holds a pointer, and the
12-cycle window from ``D-4`` to ``D+7`` always contains one such pop. With the
flag clear, the count seen is at most ``T - 1`` for threshold ``T``, so the
queue can reach ``T - 1 + 6 - 1 = T + 4``. The threshold must be at most
``QUEUE_DEPTH - 4``. The design sets it at ``QUEUE_DEPTH - 6`` and keeps two
entries for register stages that placement may add to the flag or crossbar
path. At the planned depth of 16 the flag is set at 10 pointers and a queue
holds at most 14.

An allocation is made in cycle 0 of the arrival slot (``D+4`` for a decision
in ``D``), and the buffer flag follows the same four registers. A decision
sees the allocations up to ``D-4``, so four are unseen, its own included.
Nothing bounds the frees in that window, so at most ``T + 3`` entries are in
use, and the threshold must be at most 125. The design sets it at 122, six
below the size like the queues, so three entries are spare.

3.3 Egress back-pressure
------------------------

An egress whose ``egr_tready`` stays 0 fills its output FIFO and stops
releasing. Its sources run out of credits for that tile, and an ingress
whose head cell needs the tile stops sending and accepting. The
intermediates never stall, because crossbar B always has room at the reorder
buffer. Cells for other tiles continue until their own sources block behind
the stopped head cells.

4 Memories
==========

The 30 macros are the platform's fakeram and fakeregfile views, each in a
wrapper with its BIST collar. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 17 20 11 14 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - Cell buffer
     - ``fakeram7_64x256``
     - 4 per tile
     - 33.25 x 46.8
     - Bank ``{index[6], beat}``, address ``index[5:0]``
   * - Reorder buffer
     - ``fakeram7_64x256``
     - 2 per tile
     - 33.25 x 46.8
     - Bank = beat, address ``{source, sequence}``
   * - Residue table
     - ``fakeregfile_128x64``
     - 1 per tile
     - 8.36 x 33.6
     - 1R1W, one entry per cell index
   * - Group table
     - ``fakeram7_256x32``
     - 2 in the top
     - 8.36 x 42.0
     - Copy 0 serves tiles 0 and 1, copy 1 serves tiles 2 and 3

The collar adds a 2:1 mux at each macro input and a registered compare at
the output. The macros need 50 ps of hold at every input, 1,728 inputs per
tile (six times 264 and 144 on the register file). Their clock pins are
planned to arrive about 50 ps ahead of the flops that drive them, which the
write side's setup slack allows, and any remaining hold delay goes on the
shared nets ahead of the collar fan-out.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

``core_clk`` enters on the west edge. ``lite_clk`` is made in the top by a
divide-by-2 flop and the ``lbs_clock_mux`` wrapper. The generated clock is
defined on the mux output, because a generated clock on the divider's own
output stops the tree builder. The divided clock is forwarded on
``lite_clk_out``, which clocks the chip's AXI4-Lite master, and the
AXI4-Lite port delays count from that pin. In ``shift`` and ``capture``,
``test_mode`` selects ``core_clk`` through the mux. The TAP runs on ``tck``
in every mode.

The clock trees are built at each level by the tree builder with clock
wires estimated on M5, and then adjusted by the flow's post-tree script.
Every SRAM's clock pin is taken off the tree before it is built and hung
afterwards on the branch that arrives about 50 ps ahead of the mean
register arrival, because every SRAM input needs 50 ps of hold (design
review R7). The tree builder would put the SRAMs and the tiles on a macro
tree of their own, which clocked the tiles 500 to 700 ps after the top's
registers in a trial.

A tile's registers see its clock pin's arrival plus the tile tree's own
insertion delay (384 ps at the slow corner after the tile's tree, run 9 of
the run records). At the top, each tile pin therefore gets a buffer chain
of its own from the ``core_clk`` port, a driver every 150 um along the
south band and up the channel west of the tile, and the rest of the top's
tree is delayed by a delay line after the port until the farthest tile's
chain leads the top's registers by exactly that insertion delay. The nearer
tiles' chains end in delay buffers. Placement models the lead by a negative
ideal latency at the tile pins, which the tree replaces.

The port buffer of ``lite_clk_out`` is taken off the mux output while the
tree is built, because the tree builder skips a clock net that drives a
buffer, and the ``lite_clk`` registers would be left without a tree.

5.2 Resets
----------

``core_rst_n``, ``lite_rst_n`` and ``trst_n`` each pass through a reset
synchronizer in their own domain, which asserts at once and releases on the
second edge. Every other flop has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The synchronized core reset passes through two
plain ``core_clk`` flops before it resets the ``lite_clk`` divider and
anything else. The synchronizer asserts asynchronously, and without the two
flops its assertion could reach the divider's synchronous reset in the
middle of a ``lite_clk`` phase and cut a runt pulse into the running
AXI4-Lite clock. After the two flops both edges of the reset follow
``core_clk``, and the divider stops cleanly at 0. Three more stages per tile
give ``tile_rst`` equal latency at every tile.

What each reset does alone, and its minimum length, are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Reset
     - Effect alone
     - Minimum low time and reason
   * - ``core_rst_n``
     - Clears every cell in flight, the sequence numbers, credits, queues,
       counters and the rotation, and holds ``lite_clk`` at 0. Keeps the
       group table, the AXI4-Lite registers and the BIST results. A group
       write accepted before the reset is completed after it. A group write
       that has written one copy when the reset comes writes the other in
       the reset's first cycles, so that the copies agree whether or not
       ``lite_rst_n`` withdraws the request.
     - 16 ``core_clk`` cycles. The release reaches the tiles seven cycles
       after the pin (synchronizer, two plain flops, three tile stages),
       and the margin lets the rotation reference settle at every tile.
   * - ``lite_rst_n``
     - Returns the AXI4-Lite interface to idle and abandons an access in
       progress without a response. Traffic goes on.
     - 8 ``lite_clk`` cycles with ``lite_clk`` running, for the synchronizer
       and the register handshakes behind it.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset and clears the BIST done flag and
       results.
     - 2 ``tck`` cycles and 4 ``core_clk`` cycles, for the TAP and for the
       reset synchronizer that carries ``trst_n`` into ``core_clk``.

When the core and AXI4-Lite resets are asserted together, the AXI4-Lite
registers are still reset. ``lite_clk`` is held, but the AXI4-Lite
synchronizer asserts asynchronously and stays asserted until the second
``lite_clk`` edge after both resets are released. No port accepts a transfer
while the logic behind it is in reset.

5.3 Modes and crossings
-----------------------

The four modes are listed in the following table.

==========  =========  ===========  ==========================================
Mode        Clock      ``scan_en``  Timed paths
==========  =========  ===========  ==========================================
func        1.0 ns     0            Functional paths
bist        1.0 ns     0            Collars and engines, ``bist_mode`` at 1
shift       10 ns      1            Scan shift, ``test_mode`` at 1
capture     10 ns      free         Capture and the ``scan_en`` network
==========  =========  ===========  ==========================================

The only clock-domain crossings are the BIST start from ``tck`` to
``core_clk`` and done back, each through a two-flop synchronizer, and the
results, which are held static after done and captured into the TAP data
registers on the synchronized done. ``lite_clk`` is synchronous to
``core_clk``. The done flag and the results are cleared by the synchronized
start and by ``trst_n``, never by the core reset, because the usual step
after BIST is a core reset.

6 Test
======

6.1 Scan
--------

Full scan uses 48 chains. Each chain has a top segment and a tile segment,
12 chains per tile, joined by a lockup latch (``DLLx1``) where it passes from
the top's clock tree to the tile's. A lockup latch also stands where a chain
passes between the ``lite_clk`` and ``core_clk`` branches. Every chain holds
one 48th of the top's flops and one twelfth of one tile's, so the lengths
agree to within two flops, well under the 2% limit. Chains are stitched in
placement order after placement: the top's flops are shared among the
tiles by position, the west region going with tile 0, and each share is cut
into chain segments in snake order that end beside the tile's scan pin. At
``QUEUE_DEPTH`` 16 a tile has 8,782 scan flops and the top 7,025, so the
chains hold 878 or 879 flops and a load takes about 8.8 us at 100 MHz (run 9
of the run records). The integration view is in the test access document.

The following flops are not scanned: the ``lbs_sync`` and ``lbs_reset_sync``
stages, the ``lite_clk`` divider and the TAP.

6.2 Memory BIST
---------------

Memory BIST tests all 30 macros at once, one operation per cycle per macro.
Bit ``b`` of the word at address ``a`` of a ``W``-bit macro takes one of the
following backgrounds: the checkerboard ``CB = (a + b) mod 2``, the column
stripe ``S_w = floor(b / w) mod 2`` for ``w`` from 2 to ``W/2``, the
complements of these, all zeros (``Z``) and all ones (``O``). Every macro
runs the March part (9N) and then a chain over a list ``L`` that starts with
``CB``: one element ``up(r L[i], w L[i+1])`` per consecutive pair and a final
``up(r L[last])``. The March part is:

``up-or-down(w CB); up(r CB, w ~CB); up(r ~CB, w CB); down(r CB, w ~CB);
down(r ~CB, w CB)``

The list and the length for each macro are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 42 10 20

   * - Macro
     - N
     - List ``L``
     - Length
     - Operations
   * - ``fakeram7_256x32``
     - 256
     - ``CB``, ``S2``, ``S4``, ``S8``, ``S16``
     - 18N
     - 4,608
   * - ``fakeregfile_128x64``
     - 128
     - ``CB``, then ``S_w`` and ``~S_w`` for ``w`` = 2 to 32, ``Z``, ``O``
     - 34N
     - 4,352
   * - ``fakeram7_64x256``
     - 64
     - ``CB``, then ``S_w`` and ``~S_w`` for ``w`` = 2 to 128, ``Z``, ``O``
     - 42N
     - 2,688

The March part detects stuck-at, transition and address decoder faults (no,
wrong and multiple addressing) and coupling between words. Any two columns
differ in some stripe or in ``CB``, so every pair of bits in a word is read
with opposite values, and shorts within a word are detected. With the
complements and the solid backgrounds, every pair in a 64-bit or 256-bit word
is read as 00, 01, 10 and 11, so one-way couplings within a word are detected
in both directions. The run ends with the group table after 4,608 operations
and takes about 4,650 core cycles with start, turnaround and done, under the
limit of 5,000.

Each tile has one march engine for its seven macros, with one sequencer for
the six 64x256 macros and one for the register file. The top has the BIST
controller, one engine for both group-table copies and the result registers.
Each collar keeps a sticky fail flag and the first failing address, delayed
to line up with the compare. While the run is active, ``bist_mode`` is 1 at
every tile and collar, ingress ``tready`` is 0 and no egress starts a cell. A
core reset during a run aborts it, and done stays 0 until the next start.

6.3 Couplings within a group-table word
---------------------------------------

The group tables cannot be given the same coverage within the run limit.
For each bit column ``i``, let its code be the set of backgrounds, among
those read at one address, in which the column is 1. A pair ``(i, j)`` is
read as 10 only if the code of ``i`` is not contained in that of ``j``, and
as 01 only in the reverse case. Reading every pair both ways therefore needs
the 32 codes to form an antichain. ``CB`` and ``~CB`` separate the even
columns from the odd ones, but give all 16 even columns the same two values.
Those 16 columns need an antichain over the other backgrounds, and by
Sperner's theorem ``k`` backgrounds give at most ``C(k, k/2)`` codes, 10 for
five and 20 for six. Six backgrounds besides ``CB`` and ``~CB`` are needed.

Each of them must be written into every word and read from every word, 2N
operations. The March part must stay whole for the faults between words, and
only its last write, which nothing reads, can write the first of the six.
The least is 9N + 12N - 1N = 20N, 5,120 operations, above the 5,000-cycle
limit and above any test of 19N. The group tables therefore keep 18N, which
reads every pair with opposite values (shorts detected) but not every pair
both ways. One-way couplings that need the missing order escape, for example
bit 0 at 1 forcing bit 2 while bit 2 is 0, because bits 0 and 2 are read only
as 00, 11 and 01. This weakness is open.

6.4 Test access port
--------------------

The TAP starts BIST and reads its results with the instructions
``MBIST_CTRL``, ``MBIST_STATUS`` (done and 30 fail flags) and
``MBIST_FAILADDR`` (first failing address of each macro), besides BYPASS and
IDCODE. Codes and register layouts are given in the Barranca-LBS Interface
Specification, section 8.

7 Floorplan
===========

7.1 Strip and tiles
-------------------

The block is a strip of about 6:1 running east-west between the ingress
packet processor to the north and the video output block to the south. From
west to east it holds the west region and the four tiles in a row, with
channels of 11.664 um between tiles. Ingress pins lie on the north edge above
each tile, egress pins on the south edge below it, and control, scan and test
access on the west edge. A north band above the tiles carries crossbar A, the
lookups, the flag broadcast and the scan chains. A south band below them
carries crossbar B, the credits, the BIST results and the counter pulses.
The bands hold no macro. The west region holds the clock and reset logic,
both group-table copies, the AXI4-Lite registers, the BIST controller, the
TAP and the scan fan-out, and is 40.4 um wide. Lookups are pipelined to the
group tables in three stages each way.

A tile is planned at 7,300 um2 of standard cells (5,680 um2 from the first
synthesis at ``QUEUE_DEPTH`` 32, plus scan flops, repair and clock tree),
170 um2 of taps and 9,618 um2 of macros. At 52% utilization it needs a core
of 32,900 um2. Inside the tile, data flows from north to south. Ingress
logic lies along the north edge with the ingress, lookup and crossbar A pins,
and egress logic along the south edge with the crossbar B, egress and credit
pins. The register file and three mirrored pairs of 64x256 macros form one
row across the middle, each pair facing its pin edges across a 19.44 um
channel that holds the collar muxes and hold buffers. The row is 279 um long.

7.2 Bands
---------

East-west nets can run only in the bands, on the horizontal layers M2, M4
and M6, because tiles route M1 to M6 and M7 is vertical. A crossbar link is
292 wires for crossbar A (256 data, valid, last and 34 sideband) and 270 for
crossbar B (12 sideband). The stages and selects of both crossbars are
placed in the middle of the strip, mostly between 400 and 1,000 um from the
west edge, so each tile's source and destination links run to the centre.
The cuts between tiles 0 and 1 and between tiles 2 and 3 therefore carry two
links per crossbar, and the centre cut four. The flag broadcast (5 bits from
each of four intermediates) and the credit return (4 bits from each egress)
cross every cut whole. The nets between the west region and a tile cross
every cut west of that tile, 28 per tile in the north band (lookup request
and response, ``tile_rst`` and ``slot_sync``) and 93 per tile in the south
band (BIST control, done, fail flags and all 56 address bits, 24 scan ends
and three counter pulses), with ``scan_en`` and ``test_mode`` once.

The band usage of the routed top of run 13 is listed in the following table,
as measured by ``flow/scripts/band_usage.tcl``. The planned columns assume
four links per crossbar at every cut, which a select at each destination
would give. Tracks are those crossed by routed wires, out of 2,871 to 2,875
free tracks in the north band and 2,858 to 2,862 in the south band after the
M2 rails and M6 straps, or 56.6 per um over M2, M4 and M6. The last row is
the worst 1 um cut of each band, at x = 650.5 um next to channel 2, where
crossing segments are counted. They equal the tracks at every named cut.

=========  =======  =======  =======  =======  =======  =======  ========  ========
Cut        Planned  Planned  Nets N   Nets S   Tracks   Tracks   Height N  Height S
           nets N   nets S                     N        S        (um)      (um)
=========  =======  =======  =======  =======  =======  =======  ========  ========
West|0     210      276      118      124      124      124      3.5       3.5
0|1        1,346    1,303    625      596      626      596      17.7      16.9
1|2        1,294    1,234    1,194    1,130    1,242    1,170    35.1      33.2
2|3        1,242    1,165    617      564      617      564      17.4      16.0
Worst      --       --       --       --       1,352    1,301    38.2      36.9
=========  =======  =======  =======  =======  =======  =======  ========  ========

The global router takes 75% of each layer's tracks as its capacity (layer
adjustment 0.25), which is 42.5 usable tracks per um in the north band and
42.3 in the south band. With 20% spare the worst cut needs 1,352 x 1.2 /
42.5 = 38.2 um in the north band and 1,301 x 1.2 / 42.3 = 36.9 um in the
south band, as listed in the last two columns. Bands of 50.76 um (188 rows)
therefore hold with margin at every cut. The planned 1,346 nets of the north
band between tiles 0 and 1 would need 39.5 um by the same rule, at the 1.04
tracks per net measured at the centre cut. The 30 usable tracks per um
assumed before routing, about half of the free tracks, would call for 54.1
um at the worst cut. Note that the routed top fills at most 47% of the free
tracks on any cut with a clean route, so it does not show how close to the
router's 75% a band can be filled. The core is 1,272.9 x 214.7 um and the
die 1,275.0 x 216.8 um.

7.3 Power grid
--------------

Tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The tile's grid ends in M6 straps, which are its supply pins. The
top's grid has M7 straps onto the tiles' M6, M8 horizontal and M9 vertical
straps, fed at a VDD and VSS bump array of 50 um pitch.

8 Budgets
=========

The main budgets are derived in the following table. Estimates are marked
and are replaced by synthesis and placement.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Budget
     - Derivation
     - Value
   * - Egress load
     - 4 ingress x 2 tiles / 5.12 cycles / 4 egress
     - One cell per 2.56 cycles, 78% of one per slot
   * - Intermediate output
     - 4 / 5.12 x 2 copies / 4 intermediates
     - 0.78 copies per slot
   * - Ingress link use
     - One cell per 5.12 cycles against one per slot
     - 39%
   * - Crossbar hop
     - Source stage over tile 0 to destination stage over tile 3, 933 um
       now (965 um with 310 um tiles). 1,000 ps less 30 ps uncertainty,
       about 45 ps clock-to-output, 20 ps setup and 40 ps for the select
     - About 865 ps for the wire, 0.9 ps per um with repeaters (estimate)
   * - BIST length
     - 18N at N = 256 for the group tables, plus start, turnaround and done
     - About 4,650 cycles, under 5,000
   * - Static IR drop
     - 3% at 1.25 times the load is 2.4% at the load, shared out between the
       levels, whose drops add. Most of the path is the top's M9 to M7 grid
     - Tile 0.6%, top 1.8% at the workload's power
   * - SLVT
     - Per level, for the leakage budget
     - At most 25% of cells
   * - Hold buffers
     - 1,728 macro inputs per tile with early macro clocks, shift paths
       across five clock trees
     - Under 10% of cell area per level, 730 um2 per tile (estimate)
   * - Planned size
     - Flops that each unit needs at 1.0 GHz times the placed cells per
       flop of the runs, 8,782 x 4.42 for a tile and 7,304 x 4.96 for the
       top at ``QUEUE_DEPTH`` 16 (section 8.1)
     - About 191,500 placed cells, against about 112,000 in the
       Requirements

The signed-off IR limits are the levels' shares at the measured workload. A
project script checks the requirement itself: tile and top drops added, at
1.25 times the higher of the all-broadcast and all-macro BIST loads, with
active macros counted at 6, 3 and 2 mW.

8.1 Planned size
----------------

The Requirements estimate about 112,000 placed cells, 24,000 for a tile and
16,000 for the top. That estimate did not allow for the data stages that
the pipeline needs at 1.0 GHz or for the cells that the ingress and the
egress hold in flops. The first synthesis at ``QUEUE_DEPTH`` 32 gave 40,132
cells a tile and 19,622 in the top, about 180,000 in all, so the depth was
set to 16, the smallest value allowed (run 1). The estimate does not hold
there either. The size is therefore derived here from the flops that each
unit needs and from the cells per flop that the runs show.

The flops of a tile at ``QUEUE_DEPTH`` 16 are listed in the following table,
counted by instance name in the synthesized netlist of run 9. The data
stages are the registers of the crossbar links, the cell-buffer write and
read paths and the two streams, which the stage offsets of section 2.2 need.
Together with the cells held in flops at the ingress and the egress, they
take 5,504 of the 8,782 flops.

======================================================  =====
Group                                                   Flops
======================================================  =====
Ingress cell buffer, four cells of 512 bits             2,048
Egress output buffer, three cells of 512 bits           1,536
Data stages, the 128-bit input and seven of 256 bits    1,920
Free list of 128 indices with its fetch stage           1,011
Four pointer queues of 16 entries, heads and counts     480
Reorder-buffer valid bits and channel masks             320
BIST engines, result registers and collars              266
Sidebands, credits, sequence numbers, lookups, control  570
Left unnamed by synthesis, mostly two 256-bit stages    631
Tile                                                    8,782
======================================================  =====

The flops of the top are listed in the following table, counted the same way
in the synthesized netlist of run 11. The source and destination stages of
the crossbars, four links of 290 bits for crossbar A and 268 bits for
crossbar B, take 4,464 of them.

===================================================  =====
Group                                                Flops
===================================================  =====
Crossbars A and B, stages, selects and control       4,656
BIST controller, result registers and result stages  913
AXI4-Lite registers, 16 counters of 32 bits          672
Group-table lookup pipelines and access              453
TAP with its 240-bit shift register                  268
Flag broadcast and credit return                     192
Clock, resets, counter pulses and unnamed flops      150
Top                                                  7,304
===================================================  =====

The cells per flop at each stage are listed in the following table, with
the cell counts of the run that produced them. Placement adds the buffers
and the repair of the strip's long wires, and the routed counts also hold
the clock trees and the hold buffers.

=====  =====  =====================  ====================  =====================
Level  Flops  Synthesized            Placed                Routed
=====  =====  =====================  ====================  =====================
Tile   8,782  36,837 (4.19), run 1   38,826 (4.42), run 3  47,033 (5.36), run 12
Top    7,304  25,796 (3.53), run 11  36,209 (4.96), run 8  45,584 (6.24), run 13
=====  =====  =====================  ====================  =====================

At the placed ratios a tile comes to 8,782 x 4.42 = 38,816 cells and the
top to 7,304 x 4.96 = 36,228. The block therefore holds 4 x 38,816 +
36,228 = 191,492, about 191,500 placed cells, 1.71 times the 112,000 of the
Requirements. The top's placement of run 11, which was routed, holds 37,455
cells (5.13 a flop), which gives about 192,800.

No setting within the Requirements brings the size near 112,000. Each
pointer-queue entry costs about 175 cells a tile (run 1), and 16 is already
the smallest queue depth allowed. With the top at 36,228 cells, 112,000
would leave 18,943 cells for a tile, about 4,300 flops at 4.42 cells a flop,
fewer than the two cell buffers and the data stages hold on their own.

9 Protocol models
=================

9.1 Models
----------

The cell protocol and the intermediate copy pipeline are model-checked in
Murphi (rumur) at the smallest sizes at which requests collide. ``make model`` builds and runs both and four variants,
each of which breaks one rule of the design and must be caught. It runs
outside CI.

The message model has two tiles, so that two sources meet at one egress and
one source spreads its cells over two intermediates. Each source has two
credits per destination and two reorder entries at each egress (a 1-bit
sequence number), and each intermediate has two cell-buffer entries and
queues of two. A copy that lands on a full reorder entry, a copy of a free
or already served entry and a credit at a full counter are errors. It checks
buffer ownership, credit conservation, the delivered data and per-source
order at every egress, no loss or duplication, and that the switch can
always drain with any egress back-pressure.

The copy pipeline model runs one intermediate (tile 1) cycle by cycle in the
four-tile rotation, with the stage offsets of section 2.2, the pointer
queues, residue table, cell-buffer banks, free list, new-cell writes, both
flag loops and no other stall or bypass. It has six cell-buffer entries in
two halves and queues of five, with the flags at ``QUEUE_DEPTH - 4`` and 3
below the buffer size, the highest safe values. It checks that no entry is
allocated twice or freed twice or before its last copy's reads, that every
read returns a beat that its cell wrote, that each residue read sees the
previous slot's update, that no bank is read and written in one cycle, that
every copy passes crossbar B's select in one slot and to the tile connected
then, that no queue or buffer overflows, and that a queue holding a pointer
is served within one rotation.

The sizes, results and run times (two threads) are listed in the following
table.

==========================  ==========  ========  ==============================
Run                         States      Time      Result
==========================  ==========  ========  ==============================
Message model               675,217     98 s      No error
Copy pipeline model         482,217     58 s      No error
Credits above entries       6,807       0 s       Copy lands on a full entry
Destination one slot late   34,045      2 s       Copy to an unconnected tile
Queue flag one entry late   142,299     26 s      Push into a full queue
Buffer flag one entry late  911,779     89 s      Allocation from an empty list
==========================  ==========  ========  ==============================

9.2 What the models leave out
-----------------------------

The message model lets an ingress send to any intermediate at any time,
which covers every rotation order. Its flags are exact, and the flag loop is
checked in the copy pipeline model. A credit returns to the ingress at the
release, the earliest time and the worst case for aliasing. It leaves out
the egress output FIFO, cells with an empty bitmap and tiles 2 and 3.

The copy pipeline model sends only cells for tiles 0 and 1 and broadcast
cells, whose copies leave in two and in four consecutive slots. It lets an
arriving cell take any free index, which covers the fresh counter and the
FIFO of freed indices. It models the presence of each beat, not its data,
and leaves out the sequence numbers, masks, reset, BIST and the flush.
Deadlock freedom is checked as the bound on a queue's wait, because the
liveness search of the full state space did not finish within the run limit.

9.3 Findings
------------

No error was found in the design as specified. The model runs led to the
following decisions, each kept by its variant.

* Credits per destination tile never exceed the reorder entries per source
  (16 and 16). With three credits and two entries a source sends sequence
  numbers 0, 1 and 0 to one egress over intermediates 1, 0 and 1, and
  intermediate 1 delivers both of its copies first, so the third copy lands
  on an occupied entry.
* The destination is computed for the slot three slots after the pop (R1 of
  the plan review). Computed one slot later, a copy for tile 0 popped in
  slot 1 passes the select in slot 0, when intermediate 1 is connected to
  egress 1.
* The queue loop is tight at ``QUEUE_DEPTH - 4``, one entry better than a
  count without pops gives. At ``QUEUE_DEPTH - 3`` broadcast cells sent in
  six consecutive slots from a count of one overflow the queue. The design
  keeps ``QUEUE_DEPTH - 6``, and every register stage later added to the
  flag path or to crossbar A uses up one of the two spare entries.
* The buffer loop is tight at 125 of 128, because frees are not bounded
  within the window. At one entry more the free list runs empty. The design
  keeps 122.
* The flags are registered with their counters, which is assumed in the
  derivation of section 3.2. A flag registered one cycle after its counter
  costs one further buffer entry, and no queue entry because pushes fall in
  odd cycles only.

10 Open items
=============

The group-table BIST misses one-way couplings within a word that need the
pair order it never reads (section 6.3). It cannot be closed within the run
limit while the March part stays whole.

The bands of 50.76 um hold with 20% spare at every cut of the routed top
of run 13, measured in run 20 (section 7.2), so they do not grow. The
measurement covers one placement, and the crossbar selects are not
constrained to their place.

The placed design holds about 191,500 cells at ``QUEUE_DEPTH`` 16, against
the planned 112,000 (runs 1 and 8 of the run records). Both levels meet the
placed-timing target at the slow corner with ideal clocks: the tile with
+5.8 ps (run 3) and the top with +1.6 ps on its worst path (run 8), after
the BIST run flag, start pulse and result controls were staged per column.

Both levels have been routed to GDS (runs 12 and 19 of the run records).
The tile misses setup by 15 ps on boundary paths and hold by 42 ps in the
capture mode, from ``scan_en`` to the scan enables, and misses
port-register skew, slew on 22 pins and its 0.6% IR share (run 12). A
repair on the routed database met hold in every mode, but routing the
whole tile again left setup at -70 ps (run 18), so the routed tile of run
12 stays.

The top's clock is a planned trunk and H-tree of 16 leaves, balanced at
the slow corner (run 19). At the tree stage its leaves and the tile pins
with their insertion delay lie within 14 ps of their mean at SS and 21 ps
at FF, against 500 ps in run 13. The scan ports and the tiles' scan inputs
are gated by ``test_mode``, so the functional and BIST modes time no path
from the west edge to a chain end. Routed and extracted, the spread grew
to 74 ps at SS, because the H-tree's routed arms do not follow the wire
estimate that the balance used. The top misses setup by 399 ps, on paths
across the strip between pipeline stages placed far apart and on the
``lite_clk`` divider's reset input, whose clock hangs 364 ps early, and
hold by 246 ps on the lockup latch into the ``lite_clk`` scan segment. Its
per-mode hold repair with a 40 ps margin took the hold buffers to 19% of
cell area.

The global router reads M7 over a tile as full, because the tile's
obstructions reach M6, the layer below the top's highest routing layer
(run 16). M7 over the tiles carries the top's power straps, and every net
across a tile is led through the channels.

Static IR: with M8 and M9 astride the bumps and M7 over the tiles, the
top reads 1.94% on VDD and 1.80% on VSS against its 1.8% share (run 19,
against 12.9% in run 13). The tile reads 0.88% against 0.6% (run 12), and
its proposed M5 straps at 2.7 um were not built.
