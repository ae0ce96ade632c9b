# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level after placement, cell density](runs/pictures/lbs_top_place.png)

The specification is in `doc/`: the Design Plan (`doc/plan.rst`), the
Interface Specification (`doc/interface.rst`), the plan review
(`doc/design_review.rst`) and the test access integration document
(`doc/test_access.rst`).

## Targets and results

The status of each target is listed in the following table. Every figure names
the run that produced it; the runs are described in `runs/`. Figures that rest
on the SRAMs' typical-only views or on the tile's timing views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 8814895 |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 8814895 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage`, 8814895 |
| Planned size | about 112,000 placed cells | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Tile placed setup WNS, SS, ideal clocks | at least -50 ps | +5.8 ps | run 3, c9311b7 |
| Top placed setup WNS, SS, ideal clocks | at least -50 ps | 0.0 ps (worst path +1.6 ps) | run 8, 8814895 |
| Tile, every mode at SS and FF, routed | sign-off | missed: setup -55.7 ps (24 endpoints), hold -32.4 ps | run 10, 8342d33 |
| Tile DRC, LVS, routing, equivalence, netlist simulation | sign-off | pass | run 10, 8342d33 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.68% VDD, 0.88% VSS | run 10, 8342d33 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches | runs 9 and 11 |
| Tile utilization (cells, taps, macros over core) | 52% | 52.7% routed | run 10, 8342d33 |
| SLVT share per level | at most 25% | tile 5.6% routed | run 10, 8342d33 |
| Hold buffers | under 10% of cell area | missed: tile 13.85% | run 10, 8342d33 |
| Static IR drop at 1.25 times the higher load | 3% per rail | not measured: no netlist activity for the two loads yet | |
| Top clock tree: tile pins ahead of the registers by the tile's insertion delay | within 30 ps | 757 to 782 ps against 758 ps | run 11, 54608fc |
| Top routing and sign-off | sign-off | not done in this pass (run 11) | |

## State

Closed: the specification, the protocol models (`make model`), the full RTL
at `QUEUE_DEPTH` 16, the top-level testbench with its reference model (eleven
runs, all passing, 100% line and branch coverage, mutant bars met at both
levels), the constraints of all four modes at both levels, placement of both
levels at the real clock, scan stitching of both levels (48 chains, lockup
latches), the tile through clock tree, routing, GDS, hand-off views and a
whole `signoff run` (picture in `runs/pictures/lbs_tile_route.png`), and
the project's own checks, each seen to fail on a bad input: `make xreset`
(pass), `make bist-netlist` (81 fault cases pass on the routed tile's
netlist within the synthesized top, four group-table escapes listed),
`scan-sim` (passes on the routed tile), `scan-check` (the routed tile's
chains trace correctly, but its chain file names the pre-repair cell of two
flops, a listed miss), and the utilization, SLVT and hold-buffer scripts
(run on the routed tile). The IR and flat-timing scripts have run only in their development
mode, on placed databases.

RTL freeze: the RTL is frozen at commit 8814895. Later RTL changes need a
reason from a report, a review or a failing test.

Open, with their figures in `runs/`, `signoff/pending` and `doc/plan.rst`
section 10:

- The tile is not signed off (run 10): setup -55.7 ps and hold -32.4 ps,
  port-register skew 76.5 ps against 50 ps, slew on 11 pins, static IR 0.88%
  against 0.6%, and hold buffers at 13.85% of cell area against 10%. A
  chain order by clock leaf (`flow/scan/scan_reorder.tcl`) took the tree
  stage to 6.26% in a separate run and is in the flow for the next run.
- The top has not been routed to GDS or run through `signoff run` in this
  pass. Its clock tree is built and balanced to the tiles (run 11); its
  global route needed band-crossing nets led through the channels, and its
  repair after global routing is skipped. The `lite_clk` registers stay
  269 ps after the `core_clk` registers in the functional modes.
- The IR requirement at 1.25 times the higher load has no netlist activity
  for the all-broadcast and all-BIST loads yet; an estimate from placement
  read 5.0% against 3%.
- Flat timing across the hierarchy has run only on placed netlists without
  parasitics.
- The placed size is 191,513 cells against the planned 112,000, even at the
  smallest queue depth (run 1 explains why).
- The memory BIST of the 32-bit group tables cannot read every bit pair of a
  word both as 01 and as 10 within the 5,000-cycle limit, so some one-way
  couplings inside a word escape there (Design Plan section 6.3).

`make ci` took 22 to 25 minutes on clean clones (commits c4b375a and
00be1a9), against an aim of 20.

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
| `make cts route final views` | Scan, clock tree, routing, GDS and the tile's hand-off views |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and the top, and the project's own checks |
| `make xreset` | Four-state reset simulation of both levels in Icarus |
| `make scan-check scan-sim` | Chain trace, balance and lockup latches; shift simulation of every chain |
| `make bist-netlist` | BIST through the TAP on the netlists, with faulty memory models |
| `make own-signoff` | Utilization, SLVT share, hold-buffer area, IR at 1.25 times the load, flat timing |
| `tests/run_bench.sh` | All bench runs in Verilator |

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes.
