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
release in `doc/release.rst`.

## Release 1.0

Release 1.0 is commit 076cb52, tagged `release-1.0`. `make signoff` ran on
that commit end to end (run 23, `runs/r20_release_signoff.rst`), in the
working checkout with no local change, on the build folder of runs 12 (tile)
and 22 (top); no stage was built again, every stage's stamp matching the
content of its inputs. It is **not signed off**: the tile and the top each
ended SIGNOFF OPEN, and the misses listed in `signoff/pending` stand. `make
views` (the views were up to date) and `make integration` ran on the same
checkout after it. The views are written from the routed databases of run
12 (tile) and run 22 (top): GDS with the tiles merged, LEF abstract,
Liberty per corner, netlists, SPEF, constraints per mode, scan hand-off file
and a manifest. The first cut of release 1.0, commit b63a21e (run 19), had
no `make signoff` run at its own commit; the tag was moved from it.

The figures below come from run 23 unless they name another run. They equal
those of the recorded sign-off runs at commit e987ec6 (`runs/signoff.csv`).

## Targets and results

The status of each target is listed in the following table. Every figure names
the run that produced it; the runs are described in `runs/`. Figures that rest
on the SRAMs' typical-only views or on the tile's timing views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 8814895 |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 8814895 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% at both levels | e987ec6 |
| Planned size | about 112,000 placed cells (corrected estimate about 191,500, Design Plan section 8.1) | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Die area | tile at most 34,000 um2, top at most 285,000 um2 | 33,868 and 276,443 um2 | runs 12 and 19 |
| Tile, every mode at SS and FF, routed | sign-off (again at e987ec6, same figures) | missed: setup -15.3 ps (36 endpoints), hold -41.5 ps in capture (67 scan enables), port skew 85.4 ps, slew 0.350 ns on 22 pins | run 12, 7d71a37 |
| Tile DRC, LVS, routing, equivalence, netlist simulation, crossings | sign-off | pass | run 12, 7d71a37 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.70% VDD, 0.88% VSS | run 12, 7d71a37 |
| Top, every mode at SS and FF, routed | sign-off | missed: setup -192.5 ps at SS in func (73 endpoints), -126.6 ps in bist, -57.8 ps in the scan modes, -74.1 ps at TT, met at FF; hold met at SS, -23.4 ps at FF (2 endpoints); removal met; clock slew and port-register skew met; slew over 0.32 ns on 706 pins (worst 1.161 ns); capacitance and port buffers met. Best so far, run 29 (680a335, its database no longer built): setup -164.4 ps, hold -12.2 ps, 645 slew pins, clock slew 62.9 ps on 3 pins | run 44, the sign-off without DRC of run 41's database (a8ebda9), at 943f10f |
| Top static IR at the workload | 1.8% (the top's share) | missed: 1.94% VDD, 1.80% VSS (run 13: 5.78% and 12.9%) | runs 19, 21, 22, 29 and 44 |
| Top equivalence, RTL match, netlist simulation, crossings, grid, power, constraints and exceptions | sign-off | pass | run 44 (run 41's database), 943f10f |
| Top routing, DRC, LVS | sign-off | routing and LVS pass on run 41's database (run 44, DRC not run); all three passed on run 29's (DRC on 564 drawn windows) | runs 44 and 30 |
| Top goals (die area) | sign-off | pass | run 22, e987ec6 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches at most 3.0 um from their flops; trace, hand-off file and shift simulation pass on both routed netlists | runs 12 and 22 |
| Tile utilization (cells, taps, macros over core) | 52% | 51.1% routed | run 12 |
| SLVT share per level | at most 25% | tile 6.4%, top 9.2% routed | runs 12 and 41 |
| Hold buffers | under 10% of cell area | tile 7.49%; top missed, 18.68% (run 29: 18.72%) | runs 12 and 41 |
| Static IR drop at 1.25 times the higher load | 3% per rail | all-broadcast 2.41% VDD, 2.56% VSS; all-BIST 2.84% VDD, 2.52% VSS (top and tile added), with the activity of netlist simulations of run 41's netlists | runs 12 and 41 |
| Flat timing across the hierarchy, every mode at SS and FF | met | missed, with one SPEF stitched from both levels: setup -192.5 ps at SS in func (the top's own worst path), -128.3 ps in bist, -57.8 ps in shift and capture, met at FF; hold -13.4 ps at SS and -46.7 ps at FF, on input ports into tile registers (run 29's netlists: setup -331.1 ps through a tile input at 1,470 ps of slew) | run 41's netlists with run 12's tile |
| BIST through the TAP on the routed netlists | every macro and fault class | 81 fault cases pass on both routed netlists and on the handed-off views; couplings inside a word listed under C1 escape | run 22 |
| Integration trial on the views | views agree, trial passes | all 11 parts pass; timing through the Liberty views meets setup and hold at SS and FF (setup +13.2 ps at SS, hold +24.0 ps at FF), and the 203 ports without a Liberty arc (the AXI4-Lite side and the scan ports) are timed by the trial's netlist timing with the handed-off netlist, SPEF and mode constraints, whose figures are the block's own (setup -192.5 ps at SS, hold -31.9 ps at FF) | run 41's views (run 39: run 29's views) |

## State

Closed: the specification, the protocol models (`make model`), the full RTL
at `QUEUE_DEPTH` 16, the top-level testbench with its reference model (twelve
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
12, confirmed by its recorded sign-off run at e987ec6; its repair on the
routed database (run 18) met hold in every mode but its reroute of the
whole tile left setup at -70 ps, so run 12 stays. The top was implemented
again in run 19 with a planned clock trunk and H-tree (run 17 and
`runs/r14_top_clock_trunk.rst`), scan ports and tile scan inputs gated by
`test_mode`, channel leads before placement repair, repair in every mode
ahead of the global route, and a power grid with M8 and M9 straps astride the
bumps and M7 over the tiles (runs 14 and 15). Runs 21 and 22 repaired the
routed top of run 19 with its extracted parasitics (`flow/eco/top_eco.tcl`,
three sessions of one corner each): pads that bring the `lite_clk` registers
to the mean arrival of the `core_clk` registers, pads on the port registers,
splits of slow clock nets, port buffers, a clone of the reset register that
feeds the west region and the `lite_clk` divider, design repair with
`test_mode` and `scan_en` free, setup repair, hold repair in every mode at
FF and then at SS, and a new route of the whole top. Run 22 read every net's
parasitics (the placement estimate under the extraction, where run 21 read
the nets that it added as bare pins) and kept the functional mode's reset
exceptions out of the scan modes (`runs/r19_top_eco_estimates.rst`). The
open items, with their figures, stand in `signoff/pending` and in the
Integration Notes, section 10:

- Top timing (run 41, the flow's top, in run 44's sign-off without DRC):
  setup -192.5 ps at SS in func (73 endpoints: the BIST run flag into
  tile 3's stages across the strip, tile 3's egress and ingress stages,
  second-crossbar stages, tile 0's crossbar inputs), -126.6 ps in bist,
  -57.8 ps in the scan modes, -74.1 ps at TT, met at FF; hold met at SS and
  -23.4 ps at FF (2 endpoints); removal met. The best figures so far are run
  29's (680a335, whose repair read the tile views without the input slew
  limit): -164.4 ps and -12.2 ps. Ten attempts have missed this class (runs
  19, 21, 22, 24, 25/29, 34, 36, 40, 41 and 42). A third of the failing
  paths cross the 1,275 um strip in one cycle, and 31 of the 40 worst end
  at registers clocked 100 to 190 ps before their launching register,
  derates included (`runs/r30_top_second_round.rst`).
- Top electrical and clocks (run 44): slew over 0.32 ns on 706 pins (worst
  1.161 ns at a wire repeater's input; run 29: 645); capacitance, port
  buffers, clock slew and port-register skew met (run 29's clock slew of
  62.9 ps on 3 pins is gone).
- Run 44's routing and LVS passed, and its record check failed on the wire
  length against `runs/signoff.csv`, which still holds run 22's top; DRC was
  left out for time (it passed on run 29's database in run 30).
- Top hold buffers take 18.68% of cell area against 10% (run 41; run 29:
  18.72%), from the per-mode hold repair with a 40 ps margin on placement
  parasitics; the repair on the routed database does not yet take out what
  is more than needed.
- Static IR: the top reads 1.94% and 1.80% against 1.8% (runs 19 to 44, one
  grid), the tile 0.70% and 0.88% against 0.6% (run 12). At 1.25 times the
  higher load, with both levels added, the project's check is met (2.84%
  worst, run 41's netlist activity).
- Flat timing across both routed netlists (run 41's top on run 12's tile),
  with one SPEF stitched from both levels: setup -192.5 ps at SS, the top's
  own worst path (run 29's netlists read -331.1 ps through a tile input at
  1,470 ps of slew, which the tile's views now limit to 320 ps), met at FF;
  hold -13.4 ps at SS and -46.7 ps at FF on input ports into tile
  registers, whose budgets the flat check counts from the mean latency of
  all registers (`runs/r26_flat_stitch.rst`).
- The tile misses setup by 15 ps, hold by 42 ps in capture, port-register
  skew and slew on 22 pins (run 12). Its repair by corner (run 43, not the
  flow's database) met setup (+2.0 ps), hold (+5.7 ps at FF) and slew in
  the sign-off, but its held route left 479 routing rule violations and one
  short between the held and the routed nets.
- The Liberty views give no arc for the 204 ports of the AXI4-Lite side
  and the scan ports. The integration trial times them with the handed-off
  netlist, SPEF and mode constraints (all 11 parts pass on run 41's views),
  where hold at FF reads -31.9 ps on an egress ready input against the
  top's own -23.4 ps.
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

`make signoff` ran on the release commit 076cb52 end to end (run 23): the
tile and the top SIGNOFF OPEN, and the own checks as listed in the table.
Run 26 built both levels again from an empty build folder at 694634d, with
the thread count of every stage pinned in the Makefile: the tile came out
as run 12 (its sign-off with run 12's figures), the routed top as run 19,
and the top's repair as runs 24 and 25 up to the second iteration of its
detailed route, where the run was stopped at the end of the session
(`runs/r23_rebuild.rst`). From run 26's stage times, a build of both levels
from an empty folder with sign-off takes more than one working session on
the present machine; the stages are stamped by content, so a kept build
folder resumes at the first stage whose inputs changed.

Runs 27 and 28 went after four of the tile's classes
(`runs/r24_tile_grid_capture.rst`). On run 12's routed tile, M5 straps at
2.7 um in place of 5.4 um cut the solver's drop to 0.42 times on VDD and
0.45 times on VSS (run 27). Run 28 built the tile again with that grid, a
hold repair of its own for the capture mode, and a 20% slew margin for
design repair; a step that moved late clock leaves after the tree was tried
at the tree stage and dropped, since it cost setup and hold buffers and
left port-register skew at 91 to 97 ps. Run 28 routed clean, and four of
the sign-off command's checks ran on it alone: static drop 0.55% on VDD and
0.57% on VSS, under the 0.6% share (run 12: 0.70% and 0.88%); hold in
capture -25.6 ps on 20 scan enables (run 12: -41.5 ps on 67); slew over
0.32 ns on 7 pins, all on clock-leaf inputs (run 12: 22); but setup -20.2 ps
(run 12: -15.3 ps) and functional hold -6.8 ps at FF on `egr_tready` (run
12: -0.6 ps), and port-register skew 114.1 ps (run 12: 85.4 ps). The
changes are kept as `runs/r24_tile_run28.patch`, out of
the main flow until the rest of the tile's sign-off has read them and the
top is built on that tile.

Runs 32 and 33 (`runs/r27_held_route.rst`) changed how a repair on a
routed database is routed. Every earlier repair routed the whole level
again from its guides after the repair, which cost about 70 ps of setup
at both levels on nets that the repair never touched. The repair stages
now route only the nets that they changed (`flow/eco/held_route.py`): in a
scratch session every other signal net is held as fixed special wires, the
changed nets are routed around them, and their routes are carried back
into the repaired database (`flow/eco/import_routes.py`), whose other
wires stay as they were. On 200 nets of run 12's tile this routed clean in
16 minutes with every other wire unchanged. The tile's repair with it met
hold in every mode (+4.9 ps at FF, capture included) and the slew limit,
but the few nets of many loads that the repair changed (`net8061`, 35
loads) came out slower from their new routes, and setup fell to -62 ps, so
the tile's repair stays out of the main flow. The top's repair stage uses
the held route since commit be4c940. Its first run on the top (run 34,
5,507 changed nets) ended the held route's first round with 475 violations
after 83 minutes and was stopped; the held route was then changed so that
a later round routes only the nets that the violations name, and the top's
stage has not run since. The top's database of runs 29 and 30 was made by
the stage of commit 680a335, which routed every net again.

Runs 35 to 38 (`runs/r28_input_slew_and_rounds.rst`) found why flat
timing reads the top's worst path 234 ps worse than the top does: the
tile's Liberty view, as `write_timing_model` writes it, gives its inputs
scalar constraints and no slew limit, and run 29's top brought 49 tile
inputs over 320 ps at SS (1,470 ps at `u_tile0/xa_in_data[239]`). The
routed views of both levels now give every input pin the standard cells'
320 ps limit (`flow/views/input_slew_limit.py`), and the top's repair on
the routed database mended all 63 tile pins over it in run 36. That run's
held route then ended its first round at 309 violations, and neither rule
for a later round converged on the top (1,150 and 855 violations) or on
the tile (86 after three rounds on run 28's tile), so the top's stage did
not complete and run 29's database stays the top's. The repair stage is
now two make stages (repair sessions, then the held route with import and
report), so that a change to the route restarts at the route. A second
repair pass on the tile stops in the resizer (a segmentation fault in the
global router's callback) unless a buffer has been inserted earlier in the
session (run 37).

Runs 39 to 41 (`runs/r29_top_route_choice.rst`) finished the held route on
the top and then left it. With every held net within 10 um of a channel
mouth released too (290 of run 36's 309 violations lay at one mouth), the
first round routed 23,008 nets clean after 17 iterations (run 40). The
import needed the TAPER paths of clock nets read, and the sign-off found
4 nets that the repair had left without wires and no list named; both are
fixed in the flow. Its setup read -193.2 ps at SS against run 29's
-164.4 ps, with 750 slew pins against 645. Run 41 routed every net of the
same repaired database again from the kept guides and read -192.5 ps and
706 slew pins on the stage's extraction, so the loss comes from run 36's
repair on the views with the input slew limit, not from the route. The
top's stage now routes every net again (`LBS_HELD_ALL=1`), which converged
with six iterations to spare where the held route was clean only at its
last, and the tile keeps the held route. Run 39 added netlist timing to
the integration trial, which then passed all 11 parts on run 29's views
and stopped on run 40's four unrouted nets.

Runs 42 to 44 (`runs/r30_top_second_round.rst`) went after the gap
between the repair's estimate and the routed result. The estimate that the
repair gives each net it adds or changes read the routed wires 29% light in
capacitance on run 41 (`flow/eco/wire_ratio.py`), and the later repair
sessions had timed the nets that an earlier session added as bare pins,
since a SPEF read replaces every net's parasitics. A second repair round on
the routed top (`make eco2-top`, run 42) scales the estimate by the ratios
of the round before, pads early registers at failing endpoints and reads
every changed net's estimate; its own estimate went from -192.5 to
-164.3 ps at SS, and its held route was stopped for time, so the round is
not in the main flow. A trial that moved the BIST stages of tile 3 to the
middle of their hop by ECO stopped on a dont_touch lockup latch; those
stages belong at placement. The tile's repair now runs one corner a session
with the same estimate (run 43). The held route and the import now keep the
routed database's wires for every net that they hold, since the repair
sessions' extraction had split them into ordered segments, which broke the
routing check and LVS of the tile. Run 44 signed off run 41's top without
DRC. On the tile, the repair by corner met setup, hold and slew in the
sign-off, but the held route left 479 spacing violations and a short, so
the tile stays at run 12 until a route of every net again is tried.

The flat timing check now reads one SPEF stitched from both levels
(`flow/signoff/spef_stitch.py`, `runs/r26_flat_stitch.rst`). With the two
files read apart, the 6,732 nets across a tile's edge had lost their wire
delay. Against the top's own sign-off, flat timing also counts the port
budgets from a register nearer the mean of all registers, tiles included,
and the on-chip variation inside the tile, which the tile's Liberty view
leaves out (about 17 ps at its pins).

`make ci` took 11.7, 15, 11.5, 14.5, 13.3, 14.4, 14.3, 17.6, 19.9, 20.7,
19.5, 17.2, 17.0, 12.7, 12.1, 15.0, 14 and 17.6 minutes on clean clones of
89d9d42, e3e4dd6, 9a0809e, 3333b2a, 7d6b349, 1c12718, 9b8ea31, 694634d,
8543803, a891b88, be4c940, 4b3f041, 935f14e, 2dd775f, bc1e708, 83e87b3,
8c28452 and 943f10f with an empty home folder (13 steps
passed each time, 14 from 935f14e on, which added the views' slew-limit
test), against an aim of
20; the runs from 694634d on shared the machine with a detailed route,
trial sessions, the rebuild of run 26, run 28's detailed route, a held
route, run 41's route of the whole top or run 44's sign-off.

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
| `make eco-top` | Repair on the routed top with extracted parasitics, three sessions of one corner and a new route (in the main flow since run 21; run 22) |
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
