.. ============================================================================
.. test_access.rst
.. Scan chains, memory BIST and TAP for chip integration
.. ============================================================================

=====================================
Barranca-LBS Test Access Integration
=====================================

1 Design
========

Barranca-LBS is tested by full scan and by memory BIST. The scan chains are
reached through the ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
pins on the west edge. The 30 SRAM macros are tested at speed by march
engines, one in each tile and one in the top, which are started and read
through the IEEE 1149.1 test access port (TAP) on the same edge. Tester
patterns for both can be written from this document. Port timing is given in
the Barranca-LBS Integration Notes, and the functional effect of a BIST run
on the switch in the Barranca-LBS Interface Specification, section 8.2.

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

Every ``scan_in`` and ``scan_out`` pin of the top is gated by ``test_mode``
with an AND gate beside the pin. ``test_mode`` must therefore be 1 for
``scan_in`` to reach its chain and for ``scan_out`` to show the chain's
last flop. While ``test_mode`` is 0, ``scan_out`` reads 0.

There are 48 chains. Chain ``i`` runs from ``scan_in[i]`` through a segment of
the top's flops and a lockup latch into chain ``i mod 12`` of tile
``i / 12`` (rounded down), and leaves on ``scan_out[i]``. A second lockup
latch in chain 0 separates the ``lite_clk`` flops from the ``core_clk``
flops. Every scan flop is an ``SDFH`` cell with an inverting output, so a
chain inverts its data once per flop. Whether a chain inverts as a whole is
given by its ``inversion`` field.

The synchronizer stages, the reset synchronizers, the ``lite_clk`` divider
and the TAP are not scanned.

2.2 Scan hand-off file
----------------------

The chains of each level are given by its scan hand-off file, which
``flow/scripts/scan_handoff.py`` traces from the routed database and writes
beside it (``make scan-handoff``). The file comes in two forms with the same
content, ``scan_handoff.json`` for the pattern tools and ``scan_handoff.txt``
for reading. The top's file (``build/lbs_top/scan_handoff.json``) traces the
tile's routed database too and lists each tile chain cell by cell under its
tile instance, so it alone defines all 48 chains from ``scan_in`` to
``scan_out``. The tile's file (``build/lbs_tile/scan_handoff.json``) gives
the tile's 12 chains alone. The trace passes through buffers, inverters and
the ``test_mode`` gates of section 2.1, and it fails on a chain that forks,
ends inside the block or leaves on the wrong ``scan_out``. The chain check
(``make scan-check``) holds each file to the chains that it traces itself,
and the shift simulation (``make scan-sim``) shifts every chain of the
routed netlists as the file gives it.

The chains are stitched in placement order and then reordered by clock-tree
leaf after the tree, within the same flops, ports and lockup latches. Each
cell is named as it stands in the routed database, since repair resizes
some scan flops after the tree. The top-level keys of the JSON file are
listed in the following table.

================  ==============================================================
Key               Content
================  ==============================================================
``generated``     The script and the databases and constraints it read
``generator``     ``flow/scripts/scan_handoff.py``
``format``        ``scan hand-off 1``
``design``        ``lbs_tile`` or ``lbs_top``
``databases``     The routed databases that were traced
``names``         The naming rule given below
``shift_clock``   Shift clock port, its clock and period (10,000 ps)
``modes``         For shift and capture, the pins that the tester holds and the
                  case values of the constraints
``clocks``        The clocks of the constraints in shift mode
``chain_count``   12 for the tile, 48 for the top
``chains``        One entry for each chain, with the keys of the next table
================  ==============================================================

The keys of each chain are listed in the following table.

==================  ==============================================================
Key                 Content
==================  ==============================================================
``name``            ``chain0`` to ``chain47``
``scan_in``         Input port, for example ``scan_in[0]``
``scan_out``        Output port
``length``          Flops in the chain, lockup latches not counted
``inversion``       1 if ``scan_out`` carries the complement of the bit shifted in
``lockups``         Number of lockup latches
``segments``        Runs of flops on one clock branch: ``partition`` (``lbs_top``
                    or the tile instance), ``root`` and ``clock``, the
                    positions ``first`` and ``last``, and the clock ``leaves``
``lockup_latches``  Instance, cell, ``after_position``, clock net and location
``cells``           Every flop and lockup latch in shift order
==================  ==============================================================

Each entry of ``cells`` gives the ``position`` (1 for the flop nearest
``scan_in``, and a lockup latch takes the position of the flop before it),
the ``kind`` (``flop`` or ``lockup``), the ``instance`` and its ``cell``,
the scan input ``in_pin`` (``SI`` for a flop) and output ``out_pin``
(``QN`` for a flop), the ``inversion`` of ``out_pin`` against the bit
shifted in at ``scan_in``, the ``clock_net`` and the ``location`` of the
cell's centre in um, in the level's own coordinates. The text form holds
the same protocol, a table of the chains, a table of the lockup latches and
one table of cells for each chain.

Names follow DEF. At the top, a ``/`` separates the tile instance from its
cell, as in
``u_tile0/u_intermediate.queue\[1\].u_queue.head_index\[1\]$_DFFE_PP_``. A
``/``, ``[`` or ``]`` inside a flat name is escaped with a backslash, as
in ``u_clock_reset.column_tree\[0\].u_root\/q$_DFF_P_``, whose ``\/`` is
part of one instance name and no hierarchy. In the routed netlists that
name is one escaped identifier without these backslashes
(``\u_clock_reset.column_tree[0].u_root/q$_DFF_P_``).

The chain lengths are listed in the following table, read from the
hand-off files of the routed tile of run 12 and the routed top of run 13.

=====================  ==============  ==============  ===========
Level                  Chains          Flops a chain   Lockups
=====================  ==============  ==============  ===========
Tile                   12              731 to 732      0
Top, tile included     48              878 to 879      49
=====================  ==============  ==============  ===========

3 Test access port
==================

3.1 Pins and reset
------------------

The TAP runs on ``tck`` in all modes, asynchronous to ``core_clk``, at up to
50 MHz. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``.
``tdo`` changes on the falling edge in Shift-IR and Shift-DR and holds its
value in the other states. It is a plain output, not tri-stated. It reads 0
after ``trst_n``, and keeps its value over a reset by ``tms``.

``trst_n`` is asynchronous. It reaches the TAP through a reset synchronizer
on ``tck`` and the BIST result registers through a second one on
``core_clk``. Both synchronizers assert at once, but the registers behind
them are reset on clock edges, and ``tck`` and ``core_clk`` must therefore
run while ``trst_n`` is low. It must stay low for at least two rising
``tck`` edges and four rising ``core_clk`` edges. The TAP then stays in
Test-Logic-Reset for the first two rising ``tck`` edges after ``trst_n``
rises, whatever ``tms`` holds. Five ``tck`` cycles with ``tms`` at 1 also
reset the state machine, but they leave the BIST results alone. While
``test_mode`` is 1 both synchronizers pass ``trst_n`` straight through.

3.2 Instructions
----------------

The instruction register is 4 bits long and captures ``0001`` in Capture-IR.
The first four bits on ``tdo`` in Shift-IR are therefore 1, 0, 0 and 0. A
TAP reset and the Test-Logic-Reset state load IDCODE. The TAP has no
boundary-scan register, and the codes that the following table does not
list, 0000 included, select the bypass register.

=========  ======  ==================  ======  ========================  ===========================
Code       Hex     Instruction         Length  Captured                  Action at Update-DR
=========  ======  ==================  ======  ========================  ===========================
``0001``   0x1     IDCODE              32      0x1B5A0001                None
``1000``   0x8     MBIST_CTRL          2       0                         Starts BIST if bit 0 is 1
``1001``   0x9     MBIST_STATUS        31      Done and fail flags       None
``1010``   0xA     MBIST_FAILADDR      240     First failing addresses   None
``1111``   0xF     BYPASS              1       0                         None
=========  ======  ==================  ======  ========================  ===========================

All registers, the instruction register included, are shifted least
significant bit first. Bit 0 leaves on ``tdo`` first, and the first bit
shifted in from ``tdi`` ends in bit 0 once the whole length has been
shifted. The code of MBIST_CTRL is therefore shifted in as 0, 0, 0 and 1.

3.3 Data registers
------------------

The IDCODE value 0x1B5A0001 holds the fields in the following table.

========  =======================  =========
Bits      Field                    Value
========  =======================  =========
31:28     Version                  0x1
27:12     Part number              0xB5A0
11:1      Manufacturer identity    0x000
0         Fixed by IEEE 1149.1     1
========  =======================  =========

The BIST registers hold the fields in the following table. MBIST_STATUS and
MBIST_FAILADDR capture the results only while done is 1. Before that, all
their bits read 0, the fail flags and addresses included.

==================  ===============  ===================================================
Register            Bits             Content
==================  ===============  ===================================================
MBIST_CTRL          0                Start, a run starts at Update-DR if it holds 1
MBIST_CTRL          1                No function, captures 0
MBIST_STATUS        0                Done, 1 once the last run has finished
MBIST_STATUS        ``m+1``          Fail flag of macro ``m`` (0 to 29), 1 if it failed
MBIST_FAILADDR      ``8*m+7:8*m``    First failing address of macro ``m``, zero-extended
==================  ===============  ===================================================

A run starts at the rising ``tck`` edge that leaves Update-DR while
MBIST_CTRL holds 1 in bit 0. The data scan therefore shifts 1 and then 0,
bit 0 first. A pass through Update-DR without a shift leaves the captured 0
in bit 0 and starts nothing. A start that arrives while a run is in progress
is ignored. A start while the core is in reset starts no run and only clears
the results. Scans of any instruction during a run do not disturb it.

The AXI4-Lite register at 0x004 shows the same run (bit 0) and done (bit 1)
in the core domain, as given in the Interface Specification, section 7.

4 Memory BIST
=============

4.1 Macros
----------

Macro ``m`` of the result registers is the instance given in the following
table. An instance path names the tile instance and, after the ``/``, the
instance inside the tile. In the routed netlists ``lbs_top.v`` and
``lbs_tile.v`` each dotted name is one escaped identifier, for example
``\u_intermediate.u_cell_buffer_0.u_macro`` in module ``lbs_tile``. The
tile instance names were read from the routed netlists of runs 12 and 13.

=====  ==================================================  ==================  =======  ======  ========
Macro  Instance                                            Type                Address  Status  FAILADDR
                                                                               bits     bit     bits
=====  ==================================================  ==================  =======  ======  ========
0      ``u_tile0/u_intermediate.u_cell_buffer_0.u_macro``  fakeram7_64x256     6        1       7:0
1      ``u_tile0/u_intermediate.u_cell_buffer_1.u_macro``  fakeram7_64x256     6        2       15:8
2      ``u_tile0/u_intermediate.u_cell_buffer_2.u_macro``  fakeram7_64x256     6        3       23:16
3      ``u_tile0/u_intermediate.u_cell_buffer_3.u_macro``  fakeram7_64x256     6        4       31:24
4      ``u_tile0/u_egress.u_rob_bank0.u_macro``            fakeram7_64x256     6        5       39:32
5      ``u_tile0/u_egress.u_rob_bank1.u_macro``            fakeram7_64x256     6        6       47:40
6      ``u_tile0/u_intermediate.u_residue.u_macro``        fakeregfile_128x64  7        7       55:48
7      ``u_tile1/u_intermediate.u_cell_buffer_0.u_macro``  fakeram7_64x256     6        8       63:56
8      ``u_tile1/u_intermediate.u_cell_buffer_1.u_macro``  fakeram7_64x256     6        9       71:64
9      ``u_tile1/u_intermediate.u_cell_buffer_2.u_macro``  fakeram7_64x256     6        10      79:72
10     ``u_tile1/u_intermediate.u_cell_buffer_3.u_macro``  fakeram7_64x256     6        11      87:80
11     ``u_tile1/u_egress.u_rob_bank0.u_macro``            fakeram7_64x256     6        12      95:88
12     ``u_tile1/u_egress.u_rob_bank1.u_macro``            fakeram7_64x256     6        13      103:96
13     ``u_tile1/u_intermediate.u_residue.u_macro``        fakeregfile_128x64  7        14      111:104
14     ``u_tile2/u_intermediate.u_cell_buffer_0.u_macro``  fakeram7_64x256     6        15      119:112
15     ``u_tile2/u_intermediate.u_cell_buffer_1.u_macro``  fakeram7_64x256     6        16      127:120
16     ``u_tile2/u_intermediate.u_cell_buffer_2.u_macro``  fakeram7_64x256     6        17      135:128
17     ``u_tile2/u_intermediate.u_cell_buffer_3.u_macro``  fakeram7_64x256     6        18      143:136
18     ``u_tile2/u_egress.u_rob_bank0.u_macro``            fakeram7_64x256     6        19      151:144
19     ``u_tile2/u_egress.u_rob_bank1.u_macro``            fakeram7_64x256     6        20      159:152
20     ``u_tile2/u_intermediate.u_residue.u_macro``        fakeregfile_128x64  7        21      167:160
21     ``u_tile3/u_intermediate.u_cell_buffer_0.u_macro``  fakeram7_64x256     6        22      175:168
22     ``u_tile3/u_intermediate.u_cell_buffer_1.u_macro``  fakeram7_64x256     6        23      183:176
23     ``u_tile3/u_intermediate.u_cell_buffer_2.u_macro``  fakeram7_64x256     6        24      191:184
24     ``u_tile3/u_intermediate.u_cell_buffer_3.u_macro``  fakeram7_64x256     6        25      199:192
25     ``u_tile3/u_egress.u_rob_bank0.u_macro``            fakeram7_64x256     6        26      207:200
26     ``u_tile3/u_egress.u_rob_bank1.u_macro``            fakeram7_64x256     6        27      215:208
27     ``u_tile3/u_intermediate.u_residue.u_macro``        fakeregfile_128x64  7        28      223:216
28     ``u_group_table.u_group_copy0.u_macro``             fakeram7_256x32     8        29      231:224
29     ``u_group_table.u_group_copy1.u_macro``             fakeram7_256x32     8        30      239:232
=====  ==================================================  ==================  =======  ======  ========

4.2 Results
-----------

A macro's fail flag is set by the first read that returns a word other than
the expected background, and it stays set for the rest of the run. The
first failing address is the address of that read, in the order in which
the march visits the words. Later failures change neither. For a coupling
or an address decoder fault the first failing address can therefore be the
word of the aggressor rather than that of the victim. The address is
zero-extended to 8 bits from the address width of its macro. It is
meaningful only where the fail flag is 1, and it reads 0 otherwise.

A chip whose 30 macros all pass reads MBIST_STATUS as 0x00000001 and
MBIST_FAILADDR as 240 zeros.

4.3 Run sequence and cycle counts
---------------------------------

One run tests all 30 macros at once, one operation per cycle in each
macro. The events of a run are listed in the following table, counted in
rising ``core_clk`` edges after the rising ``tck`` edge that leaves
Update-DR. The start crosses a two-flop synchronizer, and each count can be
one edge later, depending on the phase between the clocks.

======  ==========================================================================
Edge    Event
======  ==========================================================================
1 to 2  The start passes the two-flop synchronizer into ``core_clk``
3       The controller detects the start
4       The run is accepted, ``bist_mode`` rises and the group-table engine starts
5       Done and the result registers are cleared
6       ``bist_mode`` and the start pulse reach the tile pins
8       The tile engines start, and all ``ing<i>_tready`` are 0
2,701   The 64x256 engines are done (2,688 operations)
4,365   The register-file engines are done (4,352 operations)
4,617   The group-table engine is done (4,608 operations)
4,618   ``bist_mode`` falls, 4,614 cycles after it rose
4,619   Done rises, and the results are final
4,622   ``ing<i>_tready`` returns to 1
======  ==========================================================================

The counts are derived from the RTL. Each engine issues its operations on
consecutive cycles from the edge at which it starts. After its last
operation, the last read passes the engine's drive registers, the macro,
the collar's compare register and the engine's two fail registers in five
cycles, and the engine's done rises one cycle later. The group-table engine
starts at edge 4 and is the longest, so ``bist_mode`` is 1 for
4,608 + 5 + 1 = 4,614 cycles, and done follows one cycle after ``bist_mode``
falls, when the result registers are final. The BIST netlist simulation through the TAP
measured 4,614 cycles of ``ing<i>_tready`` at 0 on the routed netlists of
run 13, and the bench run ``bist`` measured the same.

Done is 1 in the ``tck`` domain from the second rising ``tck`` edge after
core edge 4,619. A status read therefore sees the run's results if its
Capture-DR edge comes at least 4,620 ``core_clk`` cycles and three ``tck``
cycles after the Update-DR edge of the start. At 1.0 GHz and 50 MHz this is
234 ``tck`` cycles, and a pattern that spends 250 ``tck`` cycles in
Run-Test/Idle before the status scan meets it with margin. Done of the
previous run falls in the ``tck`` domain within three ``tck`` cycles after
the start. The instruction scan that selects MBIST_STATUS takes at least ten
cycles, and a status read after a start therefore never sees the old done.

4.4 Tester procedure
--------------------

A BIST run needs ``core_clk`` at 1.0 GHz, ``test_mode`` and ``scan_en`` at
0, and ``core_rst_n`` high for at least 16 ``core_clk`` cycles before the
start. A start that reaches the tiles while their reset is still in its
pipeline is lost there, and the run then ends only with the next core reset
(case C3 of the Barranca-LBS Design Review, open).
The scans of a run are listed in the following table, each one from
Run-Test/Idle back to Run-Test/Idle.

=====================  =============================  ==================  ===========================================
Step                   Scan                           Bits in on ``tdi``  Bits out on ``tdo``
=====================  =============================  ==================  ===========================================
IDCODE                 DR, 32 bits after a TAP reset  Any                 0x1B5A0001
Select MBIST_CTRL      IR, 4 bits                     0, 0, 0, 1          1, 0, 0, 0
Start                  DR, 2 bits                     1, 0                0, 0
Select MBIST_STATUS    IR, 4 bits                     1, 0, 0, 1          1, 0, 0, 0
Read status            DR, 31 bits                    Any                 Done, then the fail flags of macros 0 to 29
Select MBIST_FAILADDR  IR, 4 bits                     0, 1, 0, 1          1, 0, 0, 0
Read addresses         DR, 240 bits                   Any                 Macro 0 bits 0 to 7, then macros 1 to 29
=====================  =============================  ==================  ===========================================

The steps of a pattern are the following.

1. Reset the TAP with ``trst_n`` as in section 3.1, with ``tms`` at 1.
2. Read IDCODE, if wanted, and select MBIST_CTRL.
3. Shift the start. The run begins at Update-DR.
4. Wait in Run-Test/Idle as given in section 4.3, or poll MBIST_STATUS until
   done reads 1. A poll that reads done as 0 also reads all fail flags as 0.
5. Read MBIST_STATUS and then MBIST_FAILADDR.
6. Apply a core reset and write the group table again, because the run
   leaves test patterns in all macros.

4.5 Resets and the results
--------------------------

What each reset and start does to the TAP, to done and the results, and to a
run in progress is listed in the following table.

===========================  ========================  =================  =======================
Event                        TAP                       Done and results   Run in progress
===========================  ========================  =================  =======================
``core_rst_n``               Unchanged                 Kept               Aborted, done stays 0
``lite_rst_n``               Unchanged                 Kept               Continues
``trst_n``                   Test-Logic-Reset, IDCODE  Cleared            Continues
Five ``tck`` with ``tms`` 1  Test-Logic-Reset, IDCODE  Kept               Continues
Accepted start               Unchanged                 Cleared at edge 5  None can be in progress
Start during core reset      Unchanged                 Cleared            No run starts
===========================  ========================  =================  =======================

A core reset does not clear done or the results, because the usual step
after a run is a core reset. A core reset during a run stops the engines,
and done stays 0 until the next start. A core reset whose pin falls in the
last four ``core_clk`` cycles of a run can let the run finish, with done set
and the results final. A TAP reset clears done and the
results but does not stop a run. Done then rises at the end of that run only
if ``trst_n`` has been released by then.

4.6 Algorithm
-------------

Bit ``b`` of the word at address ``a`` of a ``W``-bit macro takes one of the
following backgrounds:

* the checkerboard ``CB = (a + b) mod 2``,
* the column stripe ``S_w = floor(b / w) mod 2``, for ``w`` = 2, 4 and so on
  up to ``W/2``,
* the complements of these, written ``~CB`` and ``~S_w``,
* all zeros (``Z``) and all ones (``O``).

Each macro runs a March part of 9N operations and then a chain over a list
``L`` of backgrounds that starts with ``CB``. The March part is March C-
on the checkerboard without its final read:

``up(w CB); up(r CB, w ~CB); up(r ~CB, w CB); down(r CB, w ~CB);
down(r ~CB, w CB)``

The chain has one element ``up(r L[i], w L[i+1])`` for each consecutive pair
of the list, and a final ``up(r L[last])``. Each read compares the whole
word with the background that was written there. The list and the length
for each macro type are given in the following table.

==================  ===  ====================================================================  ======  ==========
Macro               N    List ``L``                                                            Length  Operations
==================  ===  ====================================================================  ======  ==========
fakeram7_256x32     256  ``CB``, ``S2``, ``S4``, ``S8``, ``S16``                               18N     4,608
fakeregfile_128x64  128  ``CB``, then ``S_w`` and ``~S_w`` for ``w`` = 2 to 32, ``Z``, ``O``   34N     4,352
fakeram7_64x256     64   ``CB``, then ``S_w`` and ``~S_w`` for ``w`` = 2 to 128, ``Z``, ``O``  42N     2,688
==================  ===  ====================================================================  ======  ==========

In each tile one engine drives the six 64x256 macros in step and another
drives the register file. One engine in the top drives both group-table
copies.

4.7 Fault coverage
------------------

The fault classes are listed in the following table with the part of the
algorithm that detects them and the number of fault cases that the BIST
netlist simulation through the TAP ran on the routed netlists of run 13.
Each case places one fault in one macro model and checks the fail flag and
the first failing address of all 30 macros. All 81 cases, one fault-free run
included, passed.

======================================================  ===========================================  ======================
Fault class                                             Detected by                                  Netlist cases
======================================================  ===========================================  ======================
Stuck-at                                                March part                                   8
Transition, up and down                                 March part                                   6
Inversion, idempotent and state coupling between words  March part                                   18
No access, wrong address and multiple addressing        March part                                   13
AND and OR short between two bits of a word             Chain, every pair read with opposite values  8
One-way coupling between two bits of a word             Chain, every pair read as 00, 01, 10 and 11  23 detected, 4 escapes
======================================================  ===========================================  ======================

Any two columns of a word differ in ``CB`` or in some stripe. Each pair of
bits in each macro is therefore read with opposite values, and shorts within
a word are detected. With the complements and the solid backgrounds, each
pair in a 64-bit or 256-bit word is also read as 00, 01, 10 and 11, so
one-way state couplings within a word are detected in both directions on the
cell buffers, the reorder buffers and the residue tables. Some idempotent
couplings within a word still escape on these macros, as case C1 of the
Barranca-LBS Design Review records.

The group tables keep the 18N list without complements and solid
backgrounds, because reading all pairs of a 32-bit word in both orders, with
the March part kept whole, needs at least 20N, 5,120 cycles, above the run
limit of 5,000 (Barranca-LBS Design Plan, section 6.3). Their pairs are not
read in all combinations. Bits 0 and 2 are read only as 00, 11 and 01 (bit 0
first), and bits 0 and 1 never as 11. A one-way coupling within a
group-table word that needs a missing combination escapes. The four escapes
in the following list were confirmed on the routed netlists of run 13, each
in word 201 of one copy:

* bit 0 at 1 forcing bit 2 to 1 (state coupling),
* bit 2 at 0 forcing bit 0 to 0 (state coupling),
* bit 0 at 1 forcing bit 1 to 0 (state coupling),
* bit 0 rising forcing bit 2 to 1 (idempotent coupling).

These couplings are case C1 of the Barranca-LBS Design Review, which is open
for the group tables. Data-retention faults are not targeted,
because the algorithm has no pause element.
