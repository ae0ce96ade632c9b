.. ============================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. ============================================================================

==============================
Barranca-LBS Design Review
==============================

1 Findings
==========

The Barranca-LBS Design Plan was reviewed against the Barranca-LBS
Requirements before design work began. Each finding is a concrete case
worked through the plan, and only faults that could be shown are listed.
Findings R1 to R9 come from the plan review. C1 and C2 were found later,
while the BIST algorithm and the reset tree were designed, and C3 while the
test-access description was written from the RTL. All were handled the
same way.
Severity is serious where the failing case loses cells, passes a faulty chip
or blocks integration, and moderate where it breaks a sign-off limit.

The findings, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Intermediate 0 pops a cell for tile 1 in slot 1. The residue and
       cell-buffer reads take a cycle, so beat 0 reaches crossbar B's select
       in slot 2, when intermediate 0 is connected to egress 2. Egress 2
       files the copy under a foreign sequence number, egress 1 waits for
       ever and the source's credits for tile 1 drain. A select that switches
       on the tile's own slot edge also splices beat 1 of one cell onto beat
       0 of another.
     - Serious
     - One slot counter in the top, with a fixed offset for every stage
       (Design Plan section 2.2). The destination is computed for the slot in
       which the beat passes the select, the queue is popped three slots
       ahead, both beats pass in one slot, and the destination tile travels
       in the sideband.
     - Egress assertion that every copy's ``dest`` equals ``tile_id``.
       Intermediate assertion on the launch slot and destination. Bench runs
       workload and broadcast (scoreboard per copy). Copy pipeline model,
       which catches a destination computed one slot late.
   * - R2
     - The flag crosses the strip in three register stages, and launches
       that cannot see it still land: five to six cells, not four. At
       ``QUEUE_DEPTH`` 16 with the flag at 12, a queue takes 17 pointers. The
       lost pointer leaks the cell, blocks the reorder buffer and drains the
       credits.
     - Serious
     - Queue flag at ``QUEUE_DEPTH - 6`` and buffer flag at 122 of 128,
       derived cycle by cycle (Design Plan section 3.2).
     - RTL assertions against a push into a full queue and an allocation
       from an empty free list. Bench run broadcast at ``QUEUE_DEPTH`` 16 and
       48. Copy pipeline model, which overflows a queue and the cell buffer
       when either flag is set one entry later than the loop allows.
   * - R3
     - A short between bits 0 and 2 of a 256x32 macro escapes, because
       solid and checkerboard backgrounds always write those bits equal. Five
       more stripe backgrounds at 4N each would take 7,680 cycles.
     - Serious
     - March C- on a checkerboard without its final read (9N), then a chain
       of read and write elements over column stripes of width 2 up to half
       the word, and a final read. Every pair of bits in a word is read with
       opposite values at least once. C1 extends this for the 64-bit and
       256-bit macros.
     - BIST unit simulation with faulty models, shorts and couplings between
       non-adjacent bits included. Bench run bist (``FIGURE bist_cycles``
       under 5,000). Netlist simulation through the TAP (``make
       bist-netlist``): shorts between adjacent and non-adjacent bits
       flagged with the right macro and first failing address in every
       macro type.
   * - R4
     - The divider's phase is random after each reset and no port carries
       it. A master dividing on the other edge leaves 70 ps of the 1,070 ps
       budget, so the block cannot be integrated without change.
     - Serious
     - The divider is reset by the synchronized core reset (see C2), the
       divided clock is forwarded on ``lite_clk_out``, and the AXI4-Lite
       delays count from that pin.
     - Bench run axil, with the AXI4-Lite master clocked from
       ``lite_clk_out`` through core resets. Sign-off port budgets in
       ``func`` and ``bist``.
   * - R5
     - Macro 12 fails at address 0x1F and done is reached at core cycle
       3,600. A core reset at 3,610 clears the results, and the TCK side
       captures a false pass.
     - Serious
     - Done and results are cleared only by the synchronized start and by
       ``trst_n`` through its own reset synchronizer into ``core_clk``.
     - Bench run bist, which resets the core between done and the TAP read
       and then reads the failing macro and address.
   * - R6
     - Each 8.36 x 42 um group-table macro in the north band blocks M1 to
       M4 across a 48 um band. About 490 usable tracks remain at the cut
       between tiles 0 and 1, where the 1,168 wires of crossbar A must pass.
     - Serious
     - Both copies in the west region, lookups pipelined to them, and bands
       that hold no macro, sized from every east-west net (Design Plan
       section 7.2).
     - Global-route congestion map of the top after placement, with no
       overflow in the bands. Bench run workload, which measures lookup
       latency at line rate.
   * - R7
     - A tile has 1,728 macro inputs needing 50 ps of hold each. Three to
       five buffers per input take 380 to 630 um2, 8 to 13% of the tile's
       cell area before the shift paths are fixed.
     - Moderate
     - Macro clock pins are planned about 50 ps early, the remaining delay
       goes on shared nets ahead of the collar fan-out, and hold-buffer area
       is tracked as its own budget.
     - Hold-buffer area script per level after each routed run: the
       SRAM clock pins were hung 50 ps early in runs 9 and 10, and the tile
       still reached 13.85%, mostly on scan inputs (open, runs 9 and 10).
   * - R8
     - ``scan_en`` is held at 1 in ``shift`` and at 0 in every other mode,
       so its own network is never timed at 10 ns, nor for hold at FF across
       the five clock trees.
     - Moderate
     - ``capture`` leaves ``scan_en`` free.
     - Sign-off timing in ``capture`` at SS and FF.
   * - R9
     - The locked cell limits are 48,000 for the tile and 32,000 for the
       top, so the size check admits up to 1.5 times the planned 112,000
       cells.
     - Moderate
     - None. The limit is a ceiling on the synthesized netlist, set at twice
       each level's estimate because synthesis settings alone move the count
       by about half. The planned size is held by ``QUEUE_DEPTH``, chosen at
       the first synthesis, and by the recorded counts and the utilization
       check.
     - Cell count per level from every synthesis run. Tile utilization
       check at 52%.
   * - C1
     - Memory BIST passes a macro with a one-way coupling between two bits
       of one word. Detecting it in both directions needs the pair read as
       10 and as 01, and stripes without complements never write some pairs
       as 10 (bits 0 and 2 read only as 00, 11 and 01).
     - Serious
     - Fixed for state couplings on the 64-bit and 256-bit macros by adding
       the complement of every stripe and the two solid backgrounds (34N and
       42N). For the 32-bit group tables the fix cannot fit within 5,000
       cycles, because 20N is the least that reads every pair both ways
       (Sperner bound, Design Plan section 6.3). They keep 18N. A second
       attempt let every march element change the background bit by bit
       (``tests/march_c1``): each bit keeps a complete March C- and every
       ordered pair is read as 10, but with couplings between words counted
       no more than 16 such sequences exist for 32 columns, the candidate
       loses 5,825 idempotent couplings between words that the present march
       detects, and the full condition within a word needs 24N. The same
       fault simulation found that the 34N and 42N lists miss some
       idempotent couplings inside a word (560 on the 128x64 register file,
       3,732 on the 64x256 macro), while every state coupling is detected.
       Open.
     - BIST unit simulation with faulty models: intra-word couplings in both
       directions detected on the 64-bit and 256-bit macros, and the known
       group-table escapes listed as expected passes. Netlist simulation
       through the TAP confirms four such escapes on the group tables and
       their detection on the other macro types. Behavioural fault
       simulation of every one-way coupling inside a group-table word and
       every listed inter-word case for the present and the candidate march
       (``tests/march_c1/fault_sim.py``), checked against the RTL engine on
       a sample of 216 faults.
   * - C2
     - A core reset alone can put a runt pulse on the running AXI4-Lite
       clock. The synchronized reset asserts asynchronously and reaches the
       divider's synchronous reset in the middle of a ``lite_clk`` phase.
     - Serious
     - Two plain ``core_clk`` flops sit between the reset synchronizer and
       the divider, so both edges of the divider's reset follow
       ``core_clk``. Both resets together still reset the AXI4-Lite
       registers, because the AXI4-Lite synchronizer asserts asynchronously
       while ``lite_clk`` is held.
     - Bench run resets: core resets alone at random phases, mid-traffic
       and in every cycle of a group access, with ``lite_clk_out`` checked at
       every ``core_clk`` edge. Bench run resets with both resets together.
   * - C3
     - A BIST start that reaches a tile while the tile's reset is still in
       its pipeline, within the first few ``core_clk`` cycles after
       ``core_rst_n`` rises, is lost there. The controller then waits for a
       done that never comes, and the run ends only with the next core
       reset. Found by reading the RTL and shown by the bench run
       bist_early_start.
     - Moderate
     - None in the RTL, which is frozen. The test-access description
       requires ``core_rst_n`` high for at least 16 ``core_clk`` cycles
       before a start.
     - Bench run bist_early_start places the Update-DR edge of a TAP start
       at each ``k`` from 0 to 20 ``core_clk`` edges after ``core_rst_n``
       rises. On the RTL the start at ``k`` = 1 is lost with the controller
       left running, no run starts at ``k`` = 0, and every start from
       ``k`` = 2 passes. The 16-cycle rule holds with a margin of 14 cycles,
       or 13 if a synchronizer on silicon takes one edge more. The fault
       stays in the frozen RTL, and the case stays open.
