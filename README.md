# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level routed, run 21: cell density over the four tiles and the bands](runs/pictures/lbs_top_run21.png)

The specification is in `doc/`: the Design Plan (`doc/plan.rst`), the
Interface Specification (`doc/interface.rst`), the plan review
(`doc/design_review.rst`) and the test access integration document
(`doc/test_access.rst`). The hand-off is described in the Integration Notes
(`doc/integration.rst`), the power and IR results in `doc/power.rst`, and the
release in `doc/release.rst`.

## Release 1.0

Release 1.0 is commit b63a21e, tagged `release-1.0`. Its flow is that of
commit e3e4dd6, at which run 19 was built. It is **not signed off**: it is cut
from the best routed databases at the time, run 12 for the tile and run 19 for
the top, and the misses then listed in `signoff/pending` stand. `make views`
builds the hand-off views of both levels (GDS with the tiles merged, LEF
abstract, Liberty per corner, netlists, SPEF, constraints per mode, scan
hand-off file and a manifest), and `make integration` plays the chip's top
level with them. `make signoff` was not run at the release commit.

After the release, the top's repair on the routed database (`make eco-top`,
run 21) entered the main flow, and `make signoff` ran end to end at commit
421fac8, in the working checkout with no local change, on the build folder of
runs 12 and 21 (no stage was built again, their stamps matching by content).
It ended with SIGNOFF OPEN on the tile and SIGNOFF FAIL on the top (routing,
DRC and LVS failed on run 21's database, which had lost the router's patches
to an extraction before it was written; see State). The figures below come
from that run unless they name another.

## Targets and results

The status of each target is listed in the following table. Every figure names
the run that produced it; the runs are described in `runs/`. Figures that rest
on the SRAMs' typical-only views or on the tile's timing views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 8814895 |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 8814895 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% at both levels | 421fac8 |
| Planned size | about 112,000 placed cells (corrected estimate about 191,500, Design Plan section 8.1) | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Die area | tile at most 34,000 um2, top at most 285,000 um2 | 33,868 and 276,443 um2 | runs 12 and 19 |
| Tile, every mode at SS and FF, routed | sign-off (again at 421fac8, same figures) | missed: setup -15.3 ps (36 endpoints), hold -41.5 ps in capture (67 scan enables), port skew 85.4 ps, slew 0.350 ns on 22 pins | run 12, 7d71a37 |
| Tile DRC, LVS, routing, equivalence, netlist simulation, crossings | sign-off | pass | run 12, 7d71a37 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.70% VDD, 0.88% VSS | run 12, 7d71a37 |
| Top, every mode at SS and FF, routed | sign-off | missed: setup -238.2 ps (164 endpoints), hold -16.9 ps at SS and -38.5 ps at FF, in shift setup -139.7 ps, hold -64.1 ps and removal -128.3 ps on `core_rst_n`; clock slew 180.3 ps (42 leaf pins); slew over 0.32 ns on 1,868 pins (worst 1.02 ns); port skew 35.7 ps met (run 19: -398.6, -246.1 ps, 61.4 ps) | run 21, 421fac8 |
| Top static IR at the workload | 1.8% (the top's share) | missed: 1.94% VDD, 1.80% VSS (run 13: 5.78% and 12.9%) | runs 19 and 21 |
| Top equivalence, RTL match, netlist simulation, crossings, constraints, grid, power | sign-off | pass | run 21, 421fac8 |
| Top routing, DRC, LVS | sign-off | run 21 failed: the router's patches were lost to an extraction before the database was written (61,846 minimum-area misses, 35,849 V1 enclosure markers, 4 M2 ends missing from the GDS); the stage is corrected (eeda5d7) and not yet run again. Run 19 passed all three | run 21, 421fac8; run 19 |
| Top goals (die area) | sign-off | pass | run 21, 421fac8 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches; trace, hand-off file and shift simulation pass on both routed netlists; missed on run 21: two lockup latches that the repair resized and legalization moved lie 5.9 and 6.5 um from their flops (limit 5 um; run 19 passed) | runs 12 and 21 |
| Tile utilization (cells, taps, macros over core) | 52% | 51.1% routed | run 12 |
| SLVT share per level | at most 25% | tile 6.4%, top 9.8% routed | runs 12 and 21 |
| Hold buffers | under 10% of cell area | tile 7.49%; top missed, 18.94% (run 19: 18.99%) | runs 12 and 21 |
| Static IR drop at 1.25 times the higher load | 3% per rail | all-broadcast 2.45% VDD, 2.64% VSS; all-BIST 2.84% VDD, 2.53% VSS (top and tile added) | runs 12 and 21 |
| Flat timing across the hierarchy, every mode at SS and FF | met | missed: setup -238.2 ps at SS in func and -225.4 ps in bist, -27.3 ps at FF; hold -25.0 ps at SS and -43.4 ps at FF in func, -170.7 ps at SS and -144.2 ps at FF in capture, -161.0 ps and -132.1 ps in shift (run 19: setup -360.9 ps, hold -255.5 ps) | run 21 |
| BIST through the TAP on the routed netlists | every macro and fault class | 81 fault cases pass on both routed netlists and on the handed-off views; couplings inside a word listed under C1 escape | run 21 |
| Integration trial on the views | views agree, trial passes | 6 of 8 parts pass; timing through the Liberty views misses (setup -77.8 ps at SS; run 19: -287.6 ps), 204 ports have no Liberty arc | run 21 |

## State

Closed: the specification, the protocol models (`make model`), the full RTL
at `QUEUE_DEPTH` 16, the top-level testbench with its reference model (eleven
runs, all passing, 100% line and branch coverage, mutant bars met at both
levels), the constraints of all four modes at both levels, scan stitching of
both levels with the scan hand-off file written from the routed databases,
both levels through clock tree, routing with no router violation and GDS,
the hand-off views of both levels (`make views`) with the integration trial
(`make integration`), the test-access description, the integration notes,
the power and IR document, and the project's own checks, each seen to fail
on a bad input.

RTL freeze: the RTL is frozen at commit 8814895. No RTL change was made
after it.

Neither level is signed off. The tile's sign-off figures are those of run
12, confirmed by the sign-off run of `make signoff` at 421fac8; its repair on
the routed database (run 18) met hold in every mode but its reroute of the
whole tile left setup at -70 ps, so run 12 stays. The top was implemented
again in run 19 with a planned clock trunk and H-tree (run 17 and
`runs/r14_top_clock_trunk.rst`), scan ports and tile scan inputs gated by
`test_mode`, channel leads before placement repair, repair in every mode
ahead of the global route, and a power grid with M8 and M9 straps astride the
bumps and M7 over the tiles (runs 14 and 15). Run 21 repaired the routed top
of run 19 with its extracted parasitics (`flow/eco/top_eco.tcl`, in three
sessions of one corner each): pads that bring the `lite_clk` registers to the
mean arrival of the `core_clk` registers, pads on the port registers, splits
on the `tck` tree, design repair with `test_mode` and `scan_en` free, hold
buffers taken out of paths that miss setup, setup repair, hold repair in
every mode at FF and then at SS, and a new route of the whole top. The open
items, with their figures, stand in `signoff/pending` and in the Integration
Notes, section 10:

- Top routing, DRC and LVS (run 21): the repair stage extracted parasitics
  before it wrote its database, and extraction drops the router's patches,
  so the routing check read 61,846 minimum-area misses and the DRC windows
  35,849 V1 enclosure markers; four M2 ends of the database are missing from
  the GDS. The stage now writes first (eeda5d7); it has not been run again.
  Run 19's routing, DRC and LVS passed.
- Top timing (run 21): setup -238.2 ps at SS (164 endpoints) on BIST result
  stages and register stages across the strip, which the new route of the
  whole top worsened by about 130 ps; hold -16.9 ps at SS and -38.5 ps at FF;
  in the scan modes setup -139.7 ps (BIST results to the TAP), hold -64.1 ps
  and removal -128.3 ps on `core_rst_n`, which the flow's timer does not see
  since OpenSTA leaves recovery and removal checks out by default. Run 19
  read -398.6 ps and -246.1 ps.
- Top electrical and clocks (run 21): slew over 0.32 ns on 1,868 pins (worst
  1.02 ns, run 19: 4,146 pins and 10.45 ns); clock slew 180 ps on 42 pins of
  tree leaf nets that the new route lengthened; port-register skew is met
  (35.7 ps).
- Top hold buffers take 18.94% of cell area against 10% (run 21), from the
  per-mode hold repair with a 40 ps margin on placement parasitics; the
  repair on the routed database does not yet take out what is more than
  needed.
- Scan: on run 21 two lockup latches that the repair resized lie 5.9 and
  6.5 um from their flops, over the 5 um of the chain check.
- Static IR: the top reads 1.94% and 1.80% against 1.8% (runs 19 and 21),
  the tile 0.70% and 0.88% against 0.6% (run 12). At 1.25 times the higher
  load, with both levels added, the project's check is met (2.84% worst, run
  21).
- Flat timing across both routed netlists (run 21): setup -238.2 ps at SS in func and -225.4 ps in bist, -27.3 ps at FF; hold -25.0 ps at SS and -43.4 ps at FF in func, -170.7 ps at SS and -144.2 ps at FF in capture, -161.0 ps and -132.1 ps in shift (run 19: setup -360.9 ps, hold -255.5 ps).
- The tile misses setup by 15 ps, hold by 42 ps in capture, port-register
  skew and slew on 22 pins (run 12). Its repair on the routed database met
  hold but left setup at -70 ps after rerouting (run 18).
- The memory BIST misses some couplings inside a word (design review C1),
  and a BIST start right after a core reset can be lost (C3).
- Test pins that face a channel (`test_mode`) stay on the tile's west edge;
  moving them needs the tile implemented again.

Size: the Requirements estimate about 112,000 placed cells, 24,000 a tile
and 16,000 in the top. The Design Plan, section 8.1, derives the size from
the flops that each unit needs at 1.0 GHz, 8,782 in a tile and 7,304 in the
top at `QUEUE_DEPTH` 16, the smallest depth allowed, and from the placed
cells per flop of runs 3 and 8. The corrected estimate is about 191,500
placed cells, and the placed design holds 191,513 (4 x 38,826 + 36,209).
The cell buffers of the ingress and the egress and the 256-bit data stages
alone take 5,504 flops a tile, so no setting within the Requirements brings
the design near 112,000.

The global router reads M7 over a tile as full, because the tile's
obstructions reach M6, the layer below the top's highest routing layer (run
16). M7 over the tiles therefore carries the top's power straps, and every
net across a tile is led through the channels. The bands of 50.76 um keep
their 20% spare at every cut of the routed top (run 20). Two detailed routes
of the tile's and the top's size do not fit in 47 GB of memory together.

`make signoff` ran end to end at commit 421fac8 (see Release 1.0): the tile
SIGNOFF OPEN, the top SIGNOFF FAIL, and the own checks as listed in the
table. `make ci` took 11.7, 15, 11.5 and 14.5 minutes on clean clones of 89d9d42,
e3e4dd6, 9a0809e and 3333b2a with an empty home folder (13
steps passed each time), against an aim of 20.

## Use

The tools on the machine are needed: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, rumur (for the models)
and the sign-off command `signoff`, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutant checks of both levels, the tile's flow through global placement with its checks, `signoff run --early` on both levels |
| `make place` | Synthesis, floorplan, power grid and placement of both levels |
| `make model` | The Murphi models (outside CI, about five minutes) |
| `make cts route final` | Scan, clock tree, routing and GDS of both levels |
| `make views` | Hand-off views of both levels and their manifest |
| `make integration` | The integration trial on the hand-off views |
| `make eco-tile` | Repair on the routed tile with extracted parasitics (not in the main flow, run 18) |
| `make eco-top` | Repair on the routed top with extracted parasitics, three sessions of one corner and a new route (in the main flow, run 21) |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and the top, and the project's own checks |
| `make xreset` | Four-state reset simulation of both levels in Icarus |
| `make scan-handoff scan-check scan-sim` | Scan hand-off file, chain trace, balance and lockup latches; shift simulation of every chain |
| `make bist-netlist` | BIST through the TAP on the netlists, with faulty memory models |
| `make activity` | Netlist activity of the all-broadcast and all-BIST loads for the IR script |
| `make own-signoff` | Utilization, SLVT share, hold-buffer area, IR at 1.25 times the load, flat timing |
| `make ir-maps` | IR map pictures of both rails at both levels from the last sign-off runs |
| `make bump-sources` | The bump feed points of the top's IR check, from its power grid |
| `tests/run_bench.sh` | All bench runs in Verilator |

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes.
