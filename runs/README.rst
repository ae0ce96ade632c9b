.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====================
Barranca-LBS Runs
====================

Every run that decided something is listed in the following table, failed
ones included. Timing is in ps with 5% OCV and the specification's
uncertainty: up to placement at the slow corner with ideal clocks, at the
tree stage at the slow corner with propagated clocks and placement
parasitics, and for a sign-off run the worst over all modes and corners
with extracted parasitics. Area is standard-cell area without taps and
macros. Overflow is global-route overflow. A dash means the stage did not
produce the figure. Router violations are those of the last detailed-route
iteration reached; the sign-off DRC result is in the run's record.

====  =============================  ============  =======  =========  ======  ========  ==========  ==========  ======================
Run   Level and change               Stage         WNS      TNS        Hold    Overflow  Router      Area (um2)  Record
                                                                                         violations
====  =============================  ============  =======  =========  ======  ========  ==========  ==========  ======================
1     tile, ``QUEUE_DEPTH`` 32       synthesis     --       --         --      --        --          --          r01_first_synthesis
2     top, first RTL                 synthesis     --       --         --      --        --          --          r01_first_synthesis
3     tile, ``QUEUE_DEPTH`` 16       placement     +5.8     0          0       0         --          6,183       r02_tile_place
4     top, first RTL                 placement     -462.0   -57,663    0       0         --          4,819       r03_top_reset_tree
5     top, reset tree, kept regs     placement     -171.6   -19,076    0       0         --          5,166       r03_top_reset_tree
6     top, per-column reset trees    placement     -71.1    -5,120     0       199       --          5,265       r04_top_column_resets
7     tile, trial tree and route     route, stop   -13.0    --         --      0         17,131      --          r05_tile_trial_route
8     top, staged BIST control       placement     0.0      0          0       0         --          5,294       r06_top_bist_staging
9     tile, scan and clock tree      tree          -37.0    --         +8.1    --        --          7,443       r07_tile_scan_tree
10    tile, route, GDS, sign-off     sign-off      -55.7    --         -32.4   0         0           7,651       r08_tile_route
11    top, scan, tree, global route  global route  --       --         -11.1   404       --          --          r09_top_scan_tree
12    tile, chains by clock leaf     sign-off      -15.3    -159       -41.5   0         0           7,125       r10_tile_scan_order
13    top, channel leads, GDS        sign-off      -775.4   -85,480    -313.6  0         0           6,369       r11_top_route
14    top, grid trial                floorplan     --       --         --      --        --          --          r12_top_power_grid
15    top, IR solves on run 13       IR solve      --       --         --      --        --          --          r12_top_power_grid
16    top, route over tiles trial    global route  --       --         --      0         --          --          r13_top_m7_trial
17    top, trunk and H-tree trial    tree          -546.4   --         +10.0   0         --          --          r14_top_clock_trunk
18    tile, routed-database repair   route         -70.1    --         +3.8    --        0           --          r15_tile_eco
19    top, trunk, gates, new grid    sign-off      -398.6   -59,370    -246.1  0         0           7,348       r17_top_run19
20    top, band usage of run 13      measurement   --       --         --      --        --          --          r16_top_bands
21    top, repair on routed DB       sign-off      -238.2   -9,106     -128.3  0         0           7,463       r18_top_eco
22    top, repair, every net's RC    sign-off      -198.3   -6,895     -31.2   0         0           7,658       r19_top_eco_estimates
23    both, ``make signoff`` of      sign-off      -198.3   -6,895     -31.2   0         0           7,658       r20_release_signoff
      076cb52 (release 1.0)
24    top, repair, changed nets      route, stop   --       --         --      --        50          --          r21_top_eco_incremental
      routed globally again
25    top, repair, changed nets      route         -164.4   --         +3.1    --        0           --          r22_top_eco_guides
      cleared and made again
26    both, rebuilt from an empty    repair,       --       --         --      0         --          --          r23_rebuild
      build folder                   stopped
27    tile, M5 strap pitch trial     IR solve      --       --         --      --        --          --          r24_tile_grid_capture
      on run 12
28    tile, M5 at 2.7 um, capture    four checks   -20.2    -288       -25.6   0         0           --          r24_tile_grid_capture
      hold, slew margin
29    top, run 26's repair, final    sign-off,     -164.4   -2,419     -12.2   --        0           7,658       r25_top_signoff
                                     stopped
30    top, run 29's database, the    sign-off      -164.4   -2,419     -12.2   --        0           7,658       r25_top_signoff
      whole sign-off alone
31    top, integration trial on      trial         +5.9     --         +35.0   --        --          --          r25_top_signoff
      run 29's views
32    tile, held route of 200 nets   route         --       --         --      --        0           --          r27_held_route
      on run 12
33    tile, repair with held         route         -64.8    --         +4.7    --        0           --          r27_held_route
      route, five passes
34    top, repair with held route    route,        --       --         --      --        475         --          r27_held_route
                                     stopped
35    top, slew at tile inputs of    probe         --       --         --      --        --          --          r28_input_slew_and_rounds
      run 29
36    top, repair on views with      route,        --       --         --      --        309         --          r28_input_slew_and_rounds
      input slew limits              stopped
37    tile, repair again, second     route,        -64.8    --         +4.7    --        0           --          r28_input_slew_and_rounds
      pass                           repair stop
38    tile, run 28 with the repair   route,        --       --         --      --        86          --          r28_input_slew_and_rounds
                                     stopped
39    top, integration trial with    trial         -164.4   --         -21.1   --        --          --          r29_top_route_choice
      netlist timing, run 29 views
40    top, held route with channel   sign-off,     -193.2   -2,766     -25.0   --        0           --          r29_top_route_choice
      mouths                         stopped
41    top, repair with every net     route         -192.5   --         +5.5    --        0           --          r29_top_route_choice
      routed again
42    top, second repair round on    route,        -164.3   --         +15.2   --        10,121      --          r30_top_second_round
      run 41 (estimate)              stopped
43    tile, repair by corner, held   sign-off,     +2.0     0          +5.7    --        0           --          r30_top_second_round
      route, routed wires kept       partial
44    top, run 41's database, every  sign-off      -192.5   -2,436     -23.4   --        0           --          r30_top_second_round
      check but DRC
45    tile, rebuilt from an empty    views         --       --         --      --        0           7,125       r31_group_table_resets
      build folder (run 12 again)
46    top, mended group table,       final         -182.5   --         +9.6    0         0           7,738       r31_group_table_resets
      rebuilt, repaired, routed
47    top, run 46's database,        sign-off      -182.5   -2,706     -8.3    --        0           7,738       r32_rebuilt_signoff
      before the tile's own run
48    tile, run 45's database        sign-off      -15.3    -159       -41.5   --        0           7,125       r32_rebuilt_signoff
49    top, run 46's database, after  sign-off      -182.5   -2,706     -8.3    --        0           7,738       r32_rebuilt_signoff
      the tile's own run
50    top, bench tests for two       function      --       --         --      --        --          --          r33_bench_faults
      faults, function checks
51    tile, the same                 function      --       --         --      --        --          --          r33_bench_faults
52    tile, netlist simulation of    gatesim,      --       --         --      --        --          --          r33_bench_faults
      the synthesis netlist          partial
53    tile, rebuilt from an empty    views         --       --         --      --        0           --          r33_bench_faults
      build folder (run 45 again)
54    tile, netlist simulation of    gatesim       --       --         --      --        --          --          r33_bench_faults
      both netlists (run 53)
55    top, netlist simulation of     gatesim,      --       --         --      --        --          --          r33_bench_faults
      the synthesis netlist          partial
====  =============================  ============  =======  =========  ======  ========  ==========  ==========  ======================
