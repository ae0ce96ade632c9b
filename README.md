# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level routed, run 46: cell density over the four tiles and the bands](runs/pictures/lbs_top_run46.png)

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
finished to GDS. The sign-off command then ran on both levels (run 48,
the tile; run 49, the top; `runs/r32_rebuilt_signoff.rst`): the tile is
OPEN with run 12's figures, and the top is OPEN with setup -182.5 ps at SS,
hold -8.3 ps at FF, 634 pins over the slew limit, 1.94% of static drop
and the tile's OPEN run under its levels check; its 25 other checks pass,
DRC and LVS included. The project's own checks, the top's views and the
integration trial ran on the same databases; of the own checks, the top's
hold cells and flat timing miss.

Release 1.0 is commit 076cb52, tagged `release-1.0`, with views written
from the routed databases of run 12 (tile) and run 22 (top). It is not
signed off (`doc/release.rst`).

## Targets and results

The status of each target is listed in the following table. Every figure
names the run that produced it. Figures that rest on the SRAMs'
typical-only views or on the tile's timing views are estimates. Die area
and planned size come from earlier runs of the same floorplans.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 8814895 |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 8814895 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% of lines and branches at both levels | runs 50 and 51 |
| Planned size | about 112,000 placed cells (corrected estimate about 191,500, Design Plan section 8.1) | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Die area | tile at most 34,000 um2, top at most 285,000 um2 | 33,868 and 276,443 um2 | runs 12 and 19 |
| Tile, every mode at SS and FF, routed | sign-off | missed: setup -15.3 ps (36 endpoints), hold -41.5 ps in capture (67 scan enables), port skew 85.4 ps, slew 0.350 ns on 22 pins | run 48 on run 45's database (equal to run 12), fcde702 |
| Tile DRC, LVS, routing, equivalence, netlist simulation, crossings | sign-off | pass | run 48, fcde702 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.70% VDD, 0.88% VSS | run 48, fcde702 |
| Top, every mode at SS and FF, routed | sign-off | missed: setup -182.5 ps at SS in func (87 endpoints) and bist (85), -150.2 ps in the scan modes (5), -10.4 ps at TT (1), met at FF; hold met at SS and TT, -8.3 ps at FF (2 endpoints); removal, clock slew and port-register skew met; slew over 0.32 ns on 634 pins at SS (worst 0.968 ns) | run 49 on run 46's database, fcde702 |
| Top static IR at the workload | 1.8% (the top's share) | missed: 1.94% VDD, 1.81% VSS | run 49 |
| Top equivalence, RTL match, netlist simulation, crossings, grid, power, constraints and exceptions | sign-off | pass | run 49, fcde702 |
| Top routing, DRC, LVS | sign-off | pass; DRC on the command's draw of 564 of 2,816 windows | run 49, fcde702 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches at most 2.4 um from their flops; trace, hand-off file and shift simulation pass on both routed netlists | runs 45 and 46 |
| Tile utilization (cells, taps, macros over core) | 52% | 51.1% routed | run 45 |
| SLVT share per level | at most 25% | tile 6.4%, top 10.3% routed | runs 45 and 46 |
| Hold and removal repair cells | under 10% of cell area at each level | tile 7.49%; top missed, 18.87% (14,984 cells); at both levels every such cell is a `repair_timing` buffer, with no delay cell | runs 45 and 46 |
| Static IR drop at 1.25 times the higher load | 3% per rail | all-broadcast 2.32% VDD, 2.54% VSS; all-BIST 2.84% VDD, 2.62% VSS (top and tile added) | runs 45 and 46 |
| Flat timing across the hierarchy, every mode at SS and FF | met | missed, with one SPEF stitched from both levels: setup -182.5 ps at SS in func and bist, -150.2 ps in shift and capture, met at FF; hold -14.8 ps at SS and -49.3 ps at FF, on `egr0_tready` into a top register and on input ports into tile registers | runs 45 and 46 |
| BIST through the TAP on the routed netlists | every macro and fault class | 81 fault cases pass on both routed netlists and on the handed-off views; couplings inside a word escape (design review C1) | runs 45 and 46 |
| Integration trial on the views | views agree, trial passes | all 11 parts pass | run 46's views |

## Open items

- Top timing: setup misses by 182.5 ps at SS (run 49). Four endpoints
  miss by more than 100 ps, each on a register pair placed far apart: a
  credit-return hop of 934 um in one cycle (-182.5 ps), two BIST result
  registers of tile 3 into the TAP's data register, 940 um away
  (-150.2 ps), and the core reset pipe, whose second stage stands 634 um
  from its first (-109.2 ps). 40 of the 87 are crossbar-A stages into
  tile 0's inputs. Hold misses by 8.3 ps at FF on `egr0_tready`
  into the first egress-count stage (`runs/r32_rebuilt_signoff.rst`).
- Top electrical: slew over 0.32 ns on 634 pins, on repeated wires whose
  route is longer than the repair's estimate.
- Hold and removal repair cells take 18.87% of the top's cell area (run
  46), against 10%, from the per-mode hold repair with a 40 ps margin on
  placement parasitics.
- Static IR of both levels over their shares at the workload; the drop at
  1.25 times the load, with both levels added, is met.
- Flat timing across both levels misses with the top's own worst path and,
  for hold, on input ports into tile registers.
- The tile misses setup by 15 ps, hold by 42 ps in capture, port-register
  skew and slew on 22 pins (run 48, as run 12).
- Mutants of the sign-off command's draw survive the bench within the
  check's bars: three at the top and six at the tile (runs 50 and 51,
  `runs/r33_bench_faults.rst`). By a reading of the RTL none of the top's
  three changes the pins for inputs that the Interface Specification
  allows (`runs/r32_rebuilt_signoff.rst`, section 5); no tool has proved
  it. The tile's six have no test and have not been read.
- The bench runs changed at runs 50 to 55 (two more memory faults in
  `bist_fault`, core resets around framing errors in `resets`) pass in
  netlist simulation on both of the tile's netlists and on the top's
  synthesis netlist; they have not run on the top's routed netlist
  (`runs/r33_bench_faults.rst`).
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

The top's sign-off counts each tile with the power of the tile's own
sign-off run in `build/signoff/lbs_tile`, and its levels check reads that
run, so `make signoff` runs the tile first; a top run without it gives the
tiles no power (run 47). The scan and own-check targets read the flow's
results as they stand and build none: on the routed levels, `scan-check`
needs `build/lbs_top/final_chains.json`, which `make signoff` writes.

`build/` holds every result and is rebuilt from the committed files. A
stage is redone when the content of its inputs changes, and the thread
count of every stage is pinned in the Makefile, so a rebuild repeats the
recorded runs. A build of both levels from an empty folder with sign-off
takes more than one working session on a 15-core machine with 47 GB. Two
detailed routes of the tile's and the top's size do not fit in that memory
together.

`make ci` took 15.4 minutes on a clean clone of c2474c0 with an empty home
folder, 15 steps passing, on an otherwise idle machine.
