# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level routed, run 13](runs/pictures/lbs_top_route.png)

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
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 100% at both levels | runs 12 and 13 |
| Planned size | about 112,000 placed cells | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Tile, every mode at SS and FF, routed | sign-off | missed: setup -15.3 ps (36 endpoints), hold -41.5 ps in capture (67 scan enables) | run 12, 7d71a37 |
| Tile DRC, LVS, routing, equivalence, netlist simulation, crossings | sign-off | pass | run 12, 7d71a37 |
| Tile static IR at the workload | 0.6% (the tile's share) | missed: 0.70% VDD, 0.88% VSS | run 12, 7d71a37 |
| Top, every mode at SS and FF, routed | sign-off | missed: setup -775 ps, hold -314 ps, port skew 252 ps, slew, IR 12.9% | run 13, eea0f08 |
| Top LVS, equivalence, netlist simulation, crossings, constraints | sign-off | pass (equivalence, crossings and netlist simulation after the fixes of run 13) | run 13 |
| Scan chains | 48 within 2%, lockup latches | 48 of 878 to 879 flops (0.11%), 49 lockup latches; trace and shift simulation pass on both routed netlists | run 13 |
| Tile utilization (cells, taps, macros over core) | 52% | 51.1% routed | run 12 |
| SLVT share per level | at most 25% | tile 6.4%, top 10.7% routed | runs 12 and 13 |
| Hold buffers | under 10% of cell area | tile 7.49%, top 7.80% | runs 12 and 13 |
| Static IR drop at 1.25 times the higher load | 3% per rail | missed: all-broadcast 4.04% VDD, 4.60% VSS; all-BIST 4.49% VDD, 4.13% VSS (top and tile added) | runs 12 and 13 |
| Flat timing across the hierarchy, every mode at SS and FF | met | missed: setup -711 ps, hold -314 ps | run 13 |
| BIST through the TAP on the routed netlists | every macro and fault class | 81 fault cases pass on both routed netlists; four one-way couplings inside a group-table word escape as stated in Design Plan section 6.3 | run 13 |

## State

Closed: the specification, the protocol models (`make model`), the full RTL
at `QUEUE_DEPTH` 16, the top-level testbench with its reference model (eleven
runs, all passing, 100% line and branch coverage, mutant bars met at both
levels), the constraints of all four modes at both levels, scan stitching
of both levels, both levels through clock tree, routing with no router
violation and GDS (pictures in `runs/pictures/`), the tile's hand-off views,
a whole `signoff run` of each level (runs 12 and 13), and the project's own
checks, each seen to fail on a bad input: `make xreset`, `make scan-check
scan-sim`, `make bist-netlist`, `make activity` and the utilization, SLVT,
hold-buffer, IR and flat-timing scripts of `make own-signoff`.

RTL freeze: the RTL is frozen at commit 8814895. Later RTL changes need a
reason from a report, a review or a failing test.

Neither level is signed off. The open items, with their figures in `runs/`,
`signoff/pending` and `doc/plan.rst` section 10, are:

- The tile misses setup by 15 ps on boundary paths, hold by 42 ps in the
  capture mode from `scan_en`, port-register skew (85 ps against 50 ps),
  slew on 22 pins and its 0.6% IR share (0.88%). A repair on the routed
  database (`make eco-tile`) reads the same misses and repairs them, but its
  detailed route of the touched nets failed (run 12), so it is not in the
  main flow.
- The top's clock tree spreads its registers over 440 ps at SS, which with
  the long wires that got no repair after the global route gives setup
  misses up to 775 ps and hold misses up to 314 ps, port-register skew of
  252 ps and slew misses on long nets. The tile pins arrive 308 ps apart
  from tile 0 to tile 3. The `lite_clk` divider's clock pins miss the clock
  slew limit.
- Static IR: the top's check reads 12.9% on VSS at tile 1 against 1.8%, and
  the project's check at 1.25 times the higher load reads 4.6% against 3%.
- Flat timing across both routed netlists with their SPEF shows the top's
  misses (setup -711 ps, hold -314 ps).
- The whole sign-off run of the top (run 13) also failed crossings,
  equivalence, RTL match and netlist simulation on its configuration and
  bench. Those were mended, and the four checks pass in runs of their own.
- The placed size is 191,513 cells against the planned 112,000, even at the
  smallest queue depth (run 1 explains why).
- The memory BIST of the 32-bit group tables cannot read every bit pair of a
  word both as 01 and as 10 within the 5,000-cycle limit, so some one-way
  couplings inside a word escape there (Design Plan section 6.3).

The global router's grid has no free track over a tile on any layer, M7
included, so the top leads every net across a tile through the channels
(run 13). Two detailed routes of the tile's and the top's size do not fit
in 47 GB of memory together.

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
| `make eco-tile` | Repair on the routed tile with extracted parasitics (not yet in the main flow) |
| `make signoff` | Both levels to GDS, `signoff run` on the tile and the top, and the project's own checks |
| `make xreset` | Four-state reset simulation of both levels in Icarus |
| `make scan-check scan-sim` | Chain trace, balance and lockup latches; shift simulation of every chain |
| `make bist-netlist` | BIST through the TAP on the netlists, with faulty memory models |
| `make activity` | Netlist activity of the all-broadcast and all-BIST loads for the IR script |
| `make own-signoff` | Utilization, SLVT share, hold-buffer area, IR at 1.25 times the load, flat timing |
| `tests/run_bench.sh` | All bench runs in Verilator |

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes.
