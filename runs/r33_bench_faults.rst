.. ============================================================================
.. r33_bench_faults.rst
.. Bench tests for a BIST background fault and a lost counter-stage reset
.. ============================================================================

===================================================================
Runs 50 to 55: Bench Tests for Two Faults That Passed Every Check
===================================================================

Two one-line faults in the RTL passed every bench run, the coverage check
and the mutant check of the sign-off command. This record gives the test
that each lacked, what the bench gives on the RTL and on each fault, and
the function checks and netlist simulations that ran with the new bench.
The RTL did not change; the tile was built again only because the build
folder of this machine was empty (section 5).

1. The faults
-------------

===========================  ============================================  ============================================
Place                        RTL                                           Fault
===========================  ============================================  ============================================
``lbs_sram_256x32.v``,       ``pattern_bit = code[4] ^ (~code[3] &         ``pattern_bit = code[4] ^ (~code[3] |
line 32                      stripe);``                                    stripe);``
``lbs_top.v``, line 525      ``ing_framing_stage_3 <= 4'd0;`` under        the assignment removed
                             ``link_rst_west``
===========================  ============================================  ============================================

**Background expansion of the group-table collars.** The two group-table
copies (macros 28 and 29) run the list ``CB``, ``S2`` to ``S16`` with no
solid background (Design Plan, section 6.2), so ``code[3]`` is 0 in every
code that they use. With the fault every such code expands to a solid
word, ``CB`` to all ones and ``~CB`` to all zeros, in the written pattern
and in the expected word alike. A fault-free macro still passes, and a
stuck-at bit is still found at its own address, because the March part
reads both values at every address. The bench's faults were all single
stuck-at bits per macro, so the results did not change.

**Framing stage reset.** The third stage of the framing pulses, on the way
from the tiles to the counters, is cleared by ``link_rst_west``, which
trails ``core_rst`` by two cycles. With the fault the stage keeps its value
through the reset. A framing pulse that enters the first stage at the edge
at which ``core_rst`` rises is in the third stage when ``link_rst_west``
rises, and it then stays there until two cycles after ``core_rst`` falls.
The counters are out of reset from the first of those cycles, so
``ING_FRAMING`` counts three errors that no port took after the reset. The
Interface Specification (section 7) has the counters cleared by the core
reset. No run had a framing error within a cycle of a core reset: the
resets test sends no framing errors, and the random test has no reset.

2. The tests
------------

- **bist_fault**: two more stuck-at bits in macro 28, bit 0 of word 0 at 0
  and bit 0 of word 1 at 0 (``28:0:0:0,28:1:0:0`` in ``+mem_faults``). The
  first read of ``CB`` expects 0 at word 0 and 1 at word 1, so the first
  failing address is 1. If the collar writes and compares any other
  background there, word 0 fails first. The run keeps its earlier ten
  faults, so the sign-off's twelve runs stay twelve.
- **resets** (seeds 1 and 2): a last part sends one cell on every port
  with ``tlast`` wrong on all four beats and asserts ``core_rst_n`` 0 to 9
  cycles after the cells are queued, one offset at a time, with the random
  phase of every core reset. After each reset the bench drains the ports
  and reads all 16 counters against its model, which counts only what the
  ports took after the reset (a cell cut by the reset is sent again whole).
  Offsets 0 to 3 bring the first edge of the reset on each of the four
  beats, so one of them puts a framing pulse and a cell-end pulse into the
  counter pipes at the edge at which ``core_rst`` rises.

3. Results
----------

The bench was built in Verilator, as ``tests/run_bench.sh`` builds it, on
the RTL and on copies of it with each fault.

==========================================  ==========================================================
Run                                         Result
==========================================  ==========================================================
RTL, all 12 runs (``tests/run_bench.sh``)   12 passed, 28.6 s of simulation (27.4 s before the
                                            change, on the same machine); resets 4.5 s and 4.4 s
                                            (3.8 s each before)
Background fault, former ``bist_fault``     BENCH PASS
Background fault, new ``bist_fault``        BENCH FAIL: ``MBIST_FAILADDR`` of macro 28 is 0 after
                                            the run and after a core reset, expected 1
Framing fault, new ``resets``, seeds 1, 2   BENCH FAIL, 16 errors each: ``ING_FRAMING[0]`` to ``[3]``
                                            read 7 where 4 are expected at offsets 0 to 2, and 3
                                            where 0 are expected at offset 3
==========================================  ==========================================================

At offsets 0 to 2 the cell is cut by the reset and sent again, and its
four framing errors count after the reset; at offset 3 the whole cell was
taken before the reset and is lost with it.

4. Runs 50 to 52: the function checks
-------------------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
(4 jobs, as ``make ci`` runs it), ``signoff 1.6d``:

====================  ================================  ================================
Check                 Run 50, top                       Run 51, tile
====================  ================================  ================================
lock, design          pass                              pass
bench                 16 of 16 items, 136 s             15 of 15 items, 137 s
coverage              100% lines (977), 100% branches   100% lines (602), 100% branches
                      (508)                             (296)
mutants, all          28 of 30 caught (bar 26)          28 of 30 caught (bar 26)
mutants, control      19 of 20 caught, 1 proved         16 of 20 caught, 1 proved
                      equivalent (bar 14)               equivalent (bar 14)
Verdict               SIGNOFF PARTIAL, 5 passed         SIGNOFF PARTIAL, 5 passed
====================  ================================  ================================

Neither fault of section 1 is in the command's draw, which comes from the
text of each expression. The top's three survivors are those of
``runs/r32_rebuilt_signoff.rst``, section 5. The tile's six survivors are
``lbs_clock_gate.v`` line 24 (``clk`` stuck at 1 in the gate of egress
FIFO 0), ``lbs_pointer_queue.v`` line 80 (``accept`` stuck at 1 in queue
2), ``lbs_intermediate.v`` line 478 (``send0_valid || send1_valid`` stuck
at 1 into ``xb_out_data``), ``lbs_intermediate.v`` line 157 (``arrive``
stuck at 1), ``lbs_tile.v`` line 138 (``rot[1]`` inverted) and
``lbs_ingress.v`` line 266 (``bist_mode`` stuck at 0 in ``launch``). They
have no test and were not read against the RTL in this record.

Run 52, ``signoff run signoff/lbs_tile.toml --only gatesim`` (4 jobs),
after ``make synth-tile synth-top``: all 12 runs pass on the tile's
synthesis netlist from three random starts and from all ones (171 s); the
check ended in ERROR on its final-netlist item, because the build folder
held no routed tile.

5. Runs 53 to 55: the routed tile and the netlist simulations
-------------------------------------------------------------

Run 53, ``make views-tile`` from an empty build folder (8 threads, 90
minutes): the tile came out as runs 12 and 45, with detailed-route
violations 16,751, 2,326, 1,504, 3 and 0 by iteration, and its views
were written.

``signoff run signoff/NAME.toml --only gatesim`` (6 jobs each, side by
side) then ran on it:

- Run 54, the tile: PASS, 24 of 24 items in 297 s; all 12 runs pass on
  the synthesis netlist and on the routed netlist of run 53, from three
  random starts and from all ones.
- Run 55, the top: all 12 runs pass on the top's synthesis netlist with
  the tile's views of run 53 (129 s). The final-netlist item ended in
  ERROR, because the build folder held no routed top.

6. Not run
----------

- The netlist simulation of the changed runs on the top's routed netlist
  (run 55). Building the top again takes about five hours.
- The full sign-off of either level with the new bench.
