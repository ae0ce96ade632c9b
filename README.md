# Barranca-LBS

Barranca-LBS is the multicast load-balanced two-stage switch of a
video-distribution router, built in ASAP7 at 1.0 GHz. Four 100G ingress ports
feed sixteen egress channels. Each of four hardened tiles (`lbs_tile`) holds
one ingress, intermediate and egress port. The top level (`lbs_top`) holds the
two rotating crossbars, the group table, the AXI4-Lite registers, memory BIST
and the IEEE 1149.1 test access port. The block has 30 SRAM macros.

![Top level after placement, cell density](runs/pictures/lbs_top_place.png)

The specification is in `doc/`: the Design Plan (`doc/plan.rst`), the
Interface Specification (`doc/interface.rst`) and the plan review
(`doc/design_review.rst`).

## Targets and results

The status of each target is listed in the following table. Every figure names
the run that produced it; the runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, worst egress | at most 2.56 cycles per cell | 2.56 | bench `+test=workload`, 945244f |
| BIST run length | under 5,000 core cycles | 4,614 | bench `+test=bist`, 945244f |
| Planned size | about 112,000 placed cells | 191,513 (4 x 38,826 + 36,209), at `QUEUE_DEPTH` 16, the smallest allowed | runs 3 and 8, 8814895 |
| Tile placed setup WNS, SS, ideal clocks | at least -50 ps | +5.8 ps | run 3, c9311b7 |
| Top placed setup WNS, SS, ideal clocks | at least -50 ps | 0.0 ps (worst path +1.6 ps) | run 8, 8814895 |
| Top bands, global-route overflow | 0 | 0 | run 8, 8814895 |
| Tile utilization (cells, taps, macros over core) | 52% after the tree | 48.2% at placement | run 3, c9311b7 |
| SLVT share per level | at most 25% | 7.4% (tile), 11.1% (top) at placement | runs 3 and 8 |
| Every mode closed at SS and FF | sign-off | not run: no routed database yet | |
| Chain balance, lockup latches | 48 chains within 2% | not run: chains not stitched yet | |
| Static IR drop at 1.25 times the higher load | 3% per rail | not run | |
| Hold buffers | under 10% of cell area | not run | |

## State

Closed: the specification, the protocol models (`make model`), the full RTL
at `QUEUE_DEPTH` 16, the top-level testbench with its reference model (eleven
runs, all passing, mutant bars met at both levels), the constraints of all
four modes at both levels, and placement of both levels at the real clock.

Open, with their figures in `runs/` and `doc/plan.rst` section 10:

- The placed size is 191,513 cells against the planned 112,000, even at the
  smallest queue depth (run 1 explains why).
- The memory BIST of the 32-bit group tables cannot read every bit pair of a
  word both as 01 and as 10 within the 5,000-cycle limit, so some one-way
  couplings inside a word escape there (Design Plan section 6.3).
- The design is not signed off. Scan stitching, clock trees, routing, GDS,
  the hand-off views, the whole `signoff run` at both levels and the
  project's own sign-off scripts (chain flush and balance, lockup latches,
  flat timing, IR drop, SLVT share on the final layout, hold-buffer area,
  BIST netlist simulation) are not done. Run 7 is a trial of the tile's
  clock tree and routing, stopped in detailed routing. The RTL is not frozen.

`make ci` took 24 minutes on a clean clone, against an aim of 20.

## Use

The tools on the machine are needed: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, rumur (for the models)
and the sign-off command `signoff`, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutant checks of both levels, the tile's flow through global placement with its checks, `signoff run --early` on both levels |
| `make place` | Synthesis, floorplan, power grid and placement of both levels |
| `make model` | The Murphi models (outside CI, about five minutes) |
| `make xreset` | Four-state reset simulation of both levels in Icarus |
| `tests/run_bench.sh` | All bench runs in Verilator |

`build/` holds every result and is rebuilt from the committed files. A stage
is redone when the content of its inputs changes.
