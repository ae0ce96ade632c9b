# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level routed, run 22: cell density over the four tiles and the bands](runs/pictures/lbs_top_run22.png)

The specification is in `doc/`: the Design Plan (`doc/plan.rst`), the
Interface Specification (`doc/interface.rst`), the plan review
(`doc/design_review.rst`) and the test access integration document
(`doc/test_access.rst`). The hand-off is described in the Integration Notes
(`doc/integration.rst`), the power and IR results in `doc/power.rst`, and the
release in `doc/release.rst`. The runs are recorded in `runs/`.

## Status

Neither level is signed off. Every miss stands in `signoff/pending` with its
figure and cause.

The RTL was frozen at commit 8814895. One change was made after it, at
commit 21d8a21: a `GROUP` write that has updated one copy of the group
table finishes the other copy through a core reset, so that an AXI4-Lite
reset that withdraws the request during the core reset no longer leaves the
two copies different. The group table is part of `lbs_top`, so the tile is
built from unchanged RTL.

Both levels were built again from an empty build folder with the changed
RTL (runs 45 and 46, `runs/r31_group_table_resets.rst`). The tile came out
as run 12, with the same detailed-route iterations and cell area, since
neither its RTL nor its scripts changed. The top (run 46) was placed, routed
with no violation, repaired on its routed database, routed again and
finished to GDS. On the repair stage's own extraction it reads setup
-182.5 ps at SS in func and bist and -150.2 ps in the scan modes, hold
+9.6 ps at SS, and 634 pins over the slew limit (run 41 on the same
report: -192.5 ps in func, 706 pins). The sign-off command has not run on
run 46, so the top's sign-off figures below are those of run 44, on run
41's database, built from the RTL before commit 21d8a21.

Release 1.0 is commit 076cb52, tagged `release-1.0`, with views written
from the routed databases of run 12 (tile) and run 22 (top). It is not
signed off (`doc/release.rst`).

## Targets and results

The status of each target is listed in the following table. Every figure
names the run that produced it. Figures that rest on the SRAMs'
typical-only views or on the tile's timing views are estimates. The top's
layout figures, except those of run 46, come from databases built from the
RTL before commit 21d8a21.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 8814895 |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 8814895 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% of lines and branches at both levels; the top again at 21d8a21 | e987ec6 and 21d8a21 |
| Planned size | about 112,000 placed cells (corrected estimate about 191,500, Design Plan section 8.1) | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Die area | tile at most 34,000 um2, top at most 285,000 um2 | 33,868 and 276,443 um2 | runs 12 and 19 |
| Tile, every mode at SS and FF, routed | sign-off | missed: setup -15.3 ps (36 endpoints), hold -41.5 ps in capture (67 scan enables), port skew 85.4 ps, slew 0.350 ns on 22 pins | run 12, 7d71a37 |
| Tile DRC, LVS, routing, equivalence, netlist simulation, crossings | sign-off | pass | run 12, 7d71a37 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.70% VDD, 0.88% VSS | run 12, 7d71a37 |
| Top, every mode at SS and FF, routed | sign-off | missed: setup -192.5 ps at SS in func (73 endpoints), -126.6 ps in bist, -57.8 ps in the scan modes, -74.1 ps at TT, met at FF; hold met at SS, -23.4 ps at FF (2 endpoints); removal, clock slew and port-register skew met; slew over 0.32 ns on 706 pins (worst 1.161 ns) | run 44, the sign-off without DRC of run 41's database, 943f10f |
| Top static IR at the workload | 1.8% (the top's share) | missed: 1.94% VDD, 1.80% VSS | run 44 |
| Top equivalence, RTL match, netlist simulation, crossings, grid, power, constraints and exceptions | sign-off | pass | run 44, 943f10f |
| Top routing, DRC, LVS | sign-off | routing and LVS pass (run 44, DRC not run); DRC passed on run 29's database | runs 44 and 30 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches at most 3.0 um from their flops; trace, hand-off file and shift simulation pass on both routed netlists | runs 12 and 22 |
| Tile utilization (cells, taps, macros over core) | 52% | 51.1% routed | run 12 |
| SLVT share per level | at most 25% | tile 6.4%, top 9.2% routed | runs 12 and 41 |
| Hold and removal repair cells | under 10% of cell area at each level | tile 7.49%; top missed, 18.87% (14,984 cells); at both levels every such cell is a `repair_timing` buffer, with no delay cell | runs 45 and 46 |
| Static IR drop at 1.25 times the higher load | 3% per rail | all-broadcast 2.41% VDD, 2.56% VSS; all-BIST 2.84% VDD, 2.52% VSS (top and tile added) | runs 12 and 41 |
| Flat timing across the hierarchy, every mode at SS and FF | met | missed, with one SPEF stitched from both levels: setup -192.5 ps at SS in func, -128.3 ps in bist, -57.8 ps in shift and capture, met at FF; hold -13.4 ps at SS and -46.7 ps at FF, on input ports into tile registers | run 41's netlists with run 12's tile |
| BIST through the TAP on the routed netlists | every macro and fault class | 81 fault cases pass on both routed netlists and on the handed-off views; couplings inside a word escape (design review C1) | run 22 |
| Integration trial on the views | views agree, trial passes | all 11 parts pass | run 41's views |

## Open items

- Top timing: setup misses by 192.5 ps at SS (run 44). A third of the
  failing paths cross the 1,275 um strip in one cycle, and most of the
  worst end at registers clocked 100 to 190 ps before their launching
  register (`runs/r30_top_second_round.rst`). The best figure so far is
  run 29's -164.4 ps.
- Top electrical: slew over 0.32 ns on 706 pins, on repeated wires whose
  route is longer than the repair's estimate.
- Hold and removal repair cells take 18.87% of the top's cell area (run
  46), against 10%, from the per-mode hold repair with a 40 ps margin on
  placement parasitics.
- Static IR of both levels over their shares at the workload; the drop at
  1.25 times the load, with both levels added, is met.
- Flat timing across both levels misses with the top's own worst path and,
  for hold, on input ports into tile registers.
- The tile misses setup by 15 ps, hold by 42 ps in capture, port-register
  skew and slew on 22 pins (run 12).
- The memory BIST misses some couplings inside a word (design review C1),
  and a BIST start right after a core reset can be lost (C3).
- The Liberty views give no arc for the AXI4-Lite side and the scan ports;
  the integration trial times those ports with the handed-off netlist,
  SPEF and mode constraints.

## Kept patches

The patches below hold stage changes that were tried and not adopted. They
stay out of the build and CI. Each applies, with `git apply`, to the commit
that the table names (checked at that commit), and its run record tells
what it gave.

| Patch | Change | Applies at | Record |
|---|---|---|---|
| `runs/r21_top_eco_incremental.patch` | Top repair with an incremental route of the changed nets | 076cb52 | `runs/r21_top_eco_incremental.rst` |
| `runs/r24_tile_run28.patch` | Tile grid at 2.7 um, capture-mode hold repair, 20% slew margin (run 28) | 680a335 | `runs/r24_tile_grid_capture.rst` |
| `runs/r24_tile_late_leaves.patch` | Late tile clock leaves moved at the tree stage | 680a335 with `r24_tile_run28.patch` | `runs/r24_tile_grid_capture.rst` |
| `runs/r28_moved_pins_guides.patch` | Guides of moved pins kept in the held route | 935f14e with `r24_tile_run28.patch` | `runs/r28_input_slew_and_rounds.rst` |
| `runs/r30_stage_relocation.patch` | BIST stages of tile 3 moved to the middle of their hop by ECO | 943f10f | `runs/r30_top_second_round.rst` |

## Use

The tools on the machine are needed: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, rumur (for the models)
and the sign-off command `signoff`, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutant checks of both levels, the tile's flow through global placement with its checks, the views' slew-limit and hold-buffer checks on small inputs, `signoff run --early` on both levels |
| `make place` | Synthesis, floorplan, power grid and placement of both levels |
| `make model` | The Murphi models (outside CI, about five minutes) |
| `make cts route final` | Scan, clock tree, routing and GDS of both levels |
| `make views` | Hand-off views of both levels and their manifest |
| `make integration` | The integration trial on the hand-off views |
| `make eco-top` | Repair on the routed top with extracted parasitics, three sessions of one corner and a new route of every net (in the main flow) |
| `make eco-tile` | Repair on the routed tile by corner with a held route (not in the main flow) |
| `make eco2-top` | A second repair round on the repaired top (not in the main flow) |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and the top, and the project's own checks |
| `make xreset` | Four-state reset simulation of both levels in Icarus |
| `make scan-handoff scan-check scan-sim` | Scan hand-off file, chain trace, balance and lockup latches; shift simulation of every chain |
| `make bist-netlist` | BIST through the TAP on the netlists, with faulty memory models |
| `make activity` | Netlist activity of the all-broadcast and all-BIST loads for the IR script |
| `make own-signoff` | Utilization, SLVT share, hold and removal repair cell area, IR at 1.25 times the load, flat timing |
| `make ir-maps` | IR map pictures of both rails at both levels from the last sign-off runs |
| `make bump-sources` | The bump feed points of the top's IR check, from its power grid |
| `tests/run_bench.sh` | All bench runs in Verilator |

`build/` holds every result and is rebuilt from the committed files. A
stage is redone when the content of its inputs changes, and the thread
count of every stage is pinned in the Makefile, so a rebuild repeats the
recorded runs. A build of both levels from an empty folder with sign-off
takes more than one working session on a 15-core machine with 47 GB. Two
detailed routes of the tile's and the top's size do not fit in that memory
together.

`make ci` took 14.0 and 14.6 minutes on clean clones of 1338618 and
68e6936 with an empty home folder, 15 steps passing each time, beside the
top's repair on its routed database.
