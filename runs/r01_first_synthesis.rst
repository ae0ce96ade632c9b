.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis counts and the queue depth
.. ============================================================================

==========================================
Run 1 and 2: First Synthesis Cell Counts
==========================================

The first synthesis of both levels (``make synth``, slow corner, LVT, RVT and
SLVT cells, no adder map) was run to set ``QUEUE_DEPTH``, which the
requirements allow from 16 to 48, so that the design comes nearest 112,000
placed cells in all. The counts from ``build/<level>/cell_count.txt`` are
listed in the following table.

=======================  ========  ======  =======  ==========  ======
Synthesis                Cells     Flops   Buffers  Inverters   Logic
=======================  ========  ======  =======  ==========  ======
Tile, depth 32           40,132    9,229   3,495    3,666       23,718
Top                      19,622    5,677   1,285    2,903       9,752
Tile, depth 16           36,837    8,782   3,155    3,734       21,142
Tile, depth 48 (trial)   43,050    --      --       --          --
=======================  ========  ======  =======  ==========  ======

Each pointer-queue entry costs about 175 cells per tile. At depth 32 the
design holds about 180,000 synthesized cells, 1.6 times the plan, so depth 16,
the smallest allowed value, was chosen. The plan's estimate of 24,000 cells a
tile did not allow for the registered crossbar, staging and output-buffer
stages that 1.0 GHz needs (about 2,000 flops a tile), the four-cell ingress
buffer (2,048 flops) and the three-cell egress output buffer (1,536 flops).

After placement at depth 16 the tile holds 38,826 cells and the top 35,537
(run 5), about 190,800 in all. The difference from the plan stays open in
the README and in the Design Plan's open items. It is within the locked
synthesized-cell ceilings (48,000 a tile, 32,000 at the top).
