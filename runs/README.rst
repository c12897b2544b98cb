Runs
====

Each row is one run of the flow or the sign-off command that decided something. Timing is the worst slack at the slow corner in mode ``func`` unless the row says otherwise; before the clock tree it uses ideal clocks. Overflow is global-route overflow and DRC the detailed router's violation count. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 14 8 10 8 8 6 14

   * - Run
     - Level
     - Commit (RTL, flow)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - lane
     - 064e59a
     - synthesis, depth 96
     - -
     - -
     - -
     - -
     - -
     - 17,593 logic cells
   * - r01
     - lane
     - d8615f1
     - synthesis, depth 128
     - -
     - -
     - -
     - -
     - -
     - 19,036 logic cells
   * - r01
     - top
     - 064e59a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 48,627 logic cells
   * - r01
     - top
     - dbddbf1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 42,306 logic cells
   * - r02
     - top
     - 2255955, no repair
     - placement
     - -568.9
     - -515,665
     - -
     - -
     - -
     - 51.7%
   * - r02
     - lane
     - dbddbf1, 43fef23
     - placement
     - +266.2
     - 0
     - -
     - -
     - -
     - 53.4%
   * - r02
     - top
     - dbddbf1, 43fef23
     - placement
     - -0.3
     - -0.3
     - -
     - -
     - -
     - 50.1%
   * - r03
     - lane
     - d34d6cc
     - placement, test pins in one cycle
     - +7.0
     - 0
     - -
     - -
     - -
     - 54.0%
   * - r03
     - top
     - d34d6cc
     - placement, test pins in one cycle
     - -391.9
     - -1,339,402
     - -
     - -
     - -
     - 50.3%
   * - r04
     - top
     - 11f18a5
     - placement
     - -0.0
     - -0.0
     - -
     - -
     - -
     - 50.3%
   * - r05
     - lane
     - lane RTL cd96dcb, flow 12d09ee
     - global route
     - +6.9
     - 0
     - +10.0 (fast)
     - 0
     - -
     - 60.0%
   * - r06
     - top
     - netlist of r04, floorplan of this record
     - placement
     - -0.3
     - -0.3
     - -
     - -
     - -
     - 50.2%
   * - r07
     - lane
     - lane RTL cd96dcb, flow of r05
     - detailed route, fourth pass, not finished
     - +6.9 (global route)
     - 0
     - +10.0 (fast)
     - 0
     - about 2,200
     - 60.0%
   * - r08
     - lane
     - RTL 10cb2c9, flow 9dec348
     - global route
     - +45.0
     - 0
     - +7.5 (fast)
     - 0
     - -
     - 53.2%
   * - r09
     - top
     - RTL 10cb2c9, flow b29a4ee
     - clock tree (early lane views)
     - -116.1
     - -192.4
     - +4.6 (fast)
     - -
     - -
     - 49.5%
   * - r10
     - top
     - RTL 10cb2c9, flow 820e0cf
     - global route, stopped unconverged
     - -
     - -
     - -
     - 136,038 (one pass)
     - -
     - 49.5%
   * - r11
     - lane
     - RTL 10cb2c9, flow b29a4ee
     - detailed route, fifth iteration, not finished
     - +104.6 (global route)
     - 0
     - +6.9 (fast)
     - 0
     - about 1,400
     - 53.2%

   * - r12
     - lane
     - RTL 10cb2c9, flow 9b6821c
     - detailed route, 0 violations (database lost, rerun in r13)
     - +288.1 (extracted)
     - 0
     - -13.9 (fast)
     - 0
     - 0
     - 53.2%
   * - r12
     - top
     - RTL 10cb2c9, flow d73a616
     - global route of the placed top (trial and committed floorplan)
     - 0.0 (placed)
     - 0
     - -
     - 0 after 12 extra iterations
     - -
     - 49.2%
   * - r13
     - lane
     - RTL 10cb2c9, flow d73a616
     - finished (fill, GDS), full signoff run, before the ECO stage
     - +288.1 (extracted)
     - 0
     - -13.9 (fast, flow); sign-off slack check passed
     - 0
     - 0; sign-off DRC passed
     - 53.2%
   * - r14
     - lane
     - RTL 10cb2c9, flow 77d87ef
     - ECO stage, stopped (route converging slowly after a restart); second full signoff run on the finished layout
     - +288.1 (extracted, as r13)
     - 0
     - sign-off slack check passed
     - -
     - 607 in the ECO's route when stopped; sign-off DRC of the finished layout: see r14
     - 53.2%
   * - r15
     - top
     - RTL 10cb2c9, flow 82f447c
     - detailed route (six iterations), finish, GDS, first full signoff run
     - +66.6 (extracted)
     - 0
     - -40.0 (fast), -61.7 (slow), with the finished lane's views
     - 0 (global route of r13)
     - 39 (Rect Only on the trunk's M5)
     - 49.6%
   * - r16
     - top
     - RTL 10cb2c9, flow a3f1dcd
     - second pass from synthesis: tree, global route, detailed route (seven passes), finish, GDS, full signoff run
     - +62.5 (extracted)
     - 0
     - -47.9 (fast), -74.9 (slow), flow's extracted figures
     - 0
     - 0
     - 49.7%
   * - r17
     - lane
     - RTL 10cb2c9, flow a3f1dcd
     - ECO stage, third attempt, stopped (router lost every wire on a pin without access)
     - -
     - -
     - -
     - -
     - 12 after six passes, then stopped
     - 53.2%
   * - r18
     - top
     - RTL 10cb2c9, layout of r16, flow c783d33
     - ECO stage on the finished layout (tree mended, ports, ties, slew, hold), detailed route (seven passes), GDS, full signoff run
     - -181.0 (SPEF read back)
     - -14,955
     - -20.3 (fast), -11.9 (typical), SPEF read back
     - -
     - 0
     - 49.7%
   * - r18
     - lane
     - RTL 10cb2c9, flow c783d33
     - ECO stage, fourth attempt, stopped for memory beside the top's ECO
     - -
     - -
     - -
     - -
     - 747 after three passes, then stopped
     - 53.2%
   * - r19
     - lane
     - RTL 10cb2c9, flow bffcd8a (ECO split into shared files in 1aaae5a, same effect)
     - ECO stage, fifth attempt, to the end (six passes), GDS, views, full signoff run: PASS
     - +67.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - -
     - 0
     - 53.3%
   * - r20
     - lane
     - RTL f283d7e, flow 8f3b62b (same flow as r19)
     - rebuilt from synthesis on the fixed control: route (seven passes), finish, ECO (five passes), GDS, views, full signoff run: PASS
     - +32.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 53.3%
   * - r20
     - top
     - RTL f283d7e, flow 8f3b62b and 578a0ca
     - placement on the lane's finish views, then tree stage and global route by hand from one placement, committed scripts against the tree-stage change of 578a0ca
     - -154.7 (578a0ca, after repair); -404.5 against -234.7 before repair
     - -
     - -8.7 fast (578a0ca)
     - 0
     - -
     - 49.3% at placement
   * - r21
     - top
     - RTL f283d7e, flow 4439210 (placement and tree), groute of ddfe542
     - trial: token registers held at their bus ends through placement, then the committed tree stage and global route
     - -210.2 (-212.4 before repair)
     - -40,132
     - -10.6 fast
     - 0
     - -
     - 49.6%
   * - r21
     - top
     - RTL f283d7e, flow 6e7beeb, ECO 896fa25 (make top, 12 threads, from global route)
     - global route with the SLVT swap on failing paths (3,253 cells, then 196), detailed route (six passes, 1 h 01 min), finish, first ECO round (896fa25, rerouted clean in five passes); the second round not finished
     - -36.2 (global route); -2.8 (finish, SPEF read back); -1.5 (first ECO round)
     - -1,167 (global route); -2.8 (finish); -1.5 (first ECO round)
     - -7.8 fast (global route); -46.4 slow, -38.1 fast (finish); -17.6 fast (first ECO round)
     - 0
     - 0
     - 49.6%
   * - r21
     - top
     - RTL f283d7e, ECO 22157b3 and 2d76233
     - second ECO round (three starts, the last rerouted clean in seven passes, 1 h 08 min), two slew pins to SLVT drivers, GDS; full sign-off: SIGNOFF FAIL, 24 passed, failed lvs (one short), macros (the lane's early view), slack (stale pending row), open clocks (port skew), electrical (reg_rst_n unbuffered)
     - +3.8 (sign-off)
     - 0
     - +3.9 fast (sign-off)
     - 0
     - 0
     - 49.6%
   * - r21
     - top
     - RTL f283d7e, flow of 6e7beeb with two changes not committed (trial)
     - SLVT trunk buffers and the clock's inner nets on M6 to M7, from r21's placement through global route
     - -1,220.4 before repair; -828.6 after
     - -99,692 before repair
     - -81.2 fast, after repair
     - 0
     - -
     - 49.6%
   * - r21
     - top
     - RTL f283d7e, ECO 90cb817 and 467e2e2
     - third ECO round (one top wire on lane metal rerouted, reg_rst_n buffered, 22 nets in seven passes, 37 min), database rebuilt with the lane's final view, GDS; full sign-off: SIGNOFF FAIL, 24 passed, lvs, macros and electrical failed only on their stale pending rows, routing (a power strap on the lane's bounding-box obstruction), open clocks (port skew 102.2 ps)
     - +3.9 (sign-off)
     - 0
     - +3.9 fast (sign-off)
     - 0
     - 0
     - 49.6%
   * - r22
     - top
     - RTL f283d7e, ECO b6de4bd (fourth and fifth rounds, by hand, not in the chain)
     - from r21's final layout: the queue's four clock gates fed from one level up with a delay cell at that driver (fourth round, third run, two passes, 21 min), then setup and hold on its SPEF (fifth round, 16 passes, 25 min); not signed off
     - -3.1 (fourth round); +29.2 (fifth round)
     - -3 (fourth round); 0 (fifth round)
     - -32.3 fast (fourth round); -24.8 fast, total -2,475 (fifth round)
     - 0
     - 0
     - 49.6%
   * - r22
     - top
     - RTL f283d7e, rebuild 6aafe64 on r21's layout (467e2e2)
     - rebuild from the DEF with the floorplan's core area and supply shapes cut off the blocks' obstructions (22 wires, 21 vias), GDS; full sign-off: SIGNOFF FAIL, 27 passed, routing failed only on its stale pending row (0 shorts), open clocks (port skew 102.2 ps); a second run with the row removed: SIGNOFF OPEN, 29 passed, open clocks
     - +3.9 (sign-off)
     - 0
     - +3.9 fast (sign-off)
     - 0
     - 0
     - 49.6%
   * - r23
     - top
     - RTL f283d7e, ECO 059ee54 with eco_open and eco_close of 059ee54 (first pass, by hand)
     - from r22's layout: the queue's two clock leaves past delaybuf_11 (fourth round, 12 nets), two hold buffers (fifth round, 60 nets), four cells to SLVT; sign-off stopped after 35 min on grid (4,404,682 filler supply pins on no net) and lvs (67 nets open, unrouted by the rounds)
     - +5.4
     - 0
     - +3.9 fast
     - 0
     - 0
     - 49.6%
   * - r23
     - top
     - RTL f283d7e, ECO 05053e0 (fourth and fifth rounds, threshold swaps, by hand as the chain runs them)
     - from r22's layout: the queue's two clock leaves past delaybuf_11 (2 nets rerouted, three passes, 26 min), two hold buffers (4 nets, two passes), 39 cells to SLVT; GDS; full sign-off: SIGNOFF PASS, 29 passed, port skew 32.4 ps at slow
     - +3.8 (sign-off)
     - 0
     - +3.9 fast (sign-off)
     - 0
     - 0
     - 49.6%
   * - r24
     - top
     - RTL f283d7e, ECO 456f717 (clock threshold step, by hand)
     - from r23's layout: 80 LVT clock buffers to RVT, no cell moved and no wire changed, GDS; full sign-off: SIGNOFF PASS, 29 passed, port skew 37.9 ps at slow; own checks 8 of 8, flat clock skew 97.7 / 86.0 / 84.1 ps
     - +9.0 (sign-off)
     - 0
     - +5.8 fast (sign-off)
     - 0
     - 0
     - 49.6%
   * - r24
     - lane
     - RTL f283d7e, flow cc5a319 (make signoff, clean clone, empty build folder)
     - synthesis to finish, then the ECO stage and views; every figure equal to r20's (finish +31.4 ps, ECO +32.1 ps and +6.7 ps fast), final netlist, DEF, LEF and Liberty views byte for byte r20's
     - +16.8 (global route); +31.4 (finish)
     - 0
     - +7.7 fast (global route); +4.2 fast (finish)
     - 0
     - 0
     - 53.2%
   * - r24
     - top
     - RTL f283d7e, flow 075c692 (make signoff, clean clone, empty build folder)
     - synthesis, floorplan, grid, placement, tree, global route, detailed route (six passes, 21,234 to 0 violations) and finish, each report equal to r21's; first ECO round (9,674 nets, six passes, 1 h 11 min), near r21's but not equal; the second round was running at the end of the session
     - -
     - -
     - -
     - -
     - -
     - 49.5%
   * - r25
     - lane
     - 024cf53 RTL, eec567f flow and sign-off
     - synthesis to ECO by ``make lane`` on an empty build folder, views, full sign-off: SIGNOFF PASS, 28 passed; detailed route 11,097 to 0 violations in ten passes
     - +57.6
     - 0.0
     - +10.1
     - 0
     - 0
     - 18,829 logic cells; 53.6%
   * - r25
     - top
     - 024cf53 RTL, 8e42786 flow
     - global route by ``make top-route``, after the SLVT swap
     - -112.6
     - -9,140
     - -39.0 (fast)
     - 0
     - -
     - 43,088 logic cells; 49.6%
   * - r25
     - top
     - 024cf53 RTL, 8e42786 flow
     - detailed route (21,314 to 0 violations in five passes) and finish by ``make top``
     - -57.3
     - -2,639
     - -39.5 (fast)
     - 0
     - 0
     - 49.6%
   * - r25
     - top
     - 024cf53 RTL, 8e42786 flow
     - first ECO round by ``make top`` (two attempts, 11,526 nets rerouted); second round started
     - -59.2
     - -2,784
     - -15.6 (fast)
     - -
     - 0
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, d956748 flow
     - register-tree round on the first round's layout (two links off bank SRAM 2, 89 nets rerouted; 899 to 0 violations in four passes)
     - -96.3
     - -750
     - -28.4 (fast)
     - -
     - 0
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, d956748 flow
     - second ECO round on the tree round's layout (5,252 nets rerouted; 13,454 to 0 violations in five passes); clock 476.1 to 616.2 ps at slow, clock-pin slew 53.8 ps
     - -47.3
     - -320
     - -23.0 (fast)
     - -
     - 0
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, 9b193c7 flow
     - slew step and rebuild from the DEF (edge and port-skew rounds out of the chain); hold round on the rebuilt database stopped at 241, 223, 223 violations; started again before the rebuild (b61d338)
     - -47.3
     - -320
     - -23.0 (fast)
     - -
     - -
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, b61d338 flow
     - hold round on the slew step's layout (13 hold buffers, 317 nets rerouted; 1,345 to 0 violations in four passes), rebuild from the DEF, setup step (104 cells to SLVT)
     - +0.3
     - 0
     - +3.1 (fast)
     - -
     - 0
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, b61d338 flow
     - clock threshold step (17 cells faster, 20 to RVT), final GDS: end of ``make top``; clock 484.3 to 582.3 ps at slow (skew 97.9 ps)
     - +0.4
     - 0
     - +3.2 (fast)
     - -
     - 0
     - 49.6%
   * - r27
     - top
     - 024cf53 RTL, b61d338 flow, 2b6977a sign-off configuration
     - ``signoff run --only`` every layout check but drc: SIGNOFF FAIL, 21 passed; crossings (reset crossings unlisted in shift) and electrical (scan_en without a port buffer) failed, goals in error for want of bench; power 150.16 mW
     - +0.4
     - 0
     - +3.2 (fast)
     - -
     - -
     - 49.6%
   * - r28
     - top
     - 024cf53 RTL, 492b51f flow and constraints
     - hold round again on r27's threshold-step layout, with ``scan_en``'s port buffer and shift hold from the test pins into ``reg_clk``'s cells (13 hold buffers, 346 nets rerouted; 1,392 to 0 violations in four passes), rebuild from the DEF
     - -48.2
     - -320
     - +3.1 (fast)
     - -
     - 0
     - 49.6%
   * - r28
     - top
     - 024cf53 RTL, 492b51f flow and constraints
     - setup step (104 cells to SLVT), clock threshold step (17 cells faster, 37 swapped in all), final GDS: end of ``make top``; clock 484.3 to 582.3 ps at slow (skew 97.9 ps)
     - +0.3
     - 0
     - +3.2 (fast)
     - -
     - 0
     - 49.6%
   * - r28
     - top
     - 024cf53 RTL, 492b51f flow, constraints and sign-off configuration
     - ``signoff run signoff/infl.toml --record``: SIGNOFF PASS, 29 passed; shift hold ``scan_en`` to ``reg_clk``'s SE pins +3.7 ps at fast; power 150.16 mW; ``make check-final`` 8 of 8 (flat, every SRAM at 10%: setup +0.3 ps, hold +3.2 ps; clock 582.3 ps insertion, 98.0 ps skew at slow)
     - +0.3
     - 0
     - +3.2 (fast)
     - -
     - 0
     - 49.6%
   * - r26
     - top
     - RTL 024cf53, generator c9bfc25, runner 5ae7324 (run from the working tree before that commit)
     - RTL bench only: ``+test=sustained`` on 22 suites of text from 2.094:1 to 6.086:1 (``scripts/ratio_sweep.sh``, Verilator); at least 3.2 bytes per cycle in every suite from 2.360:1 to 6.086:1 (3.27 to 5.72), 2.90 to 3.19 below 2.35:1; up to two restarts a job
     - -
     - -
     - -
     - -
     - -
     - -

Records: ``r01_first_synthesis.rst``, ``r02_placement.rst``, ``r03_test_pins.rst``, ``r04_top_placement.rst``, ``r05_lane_clock_tree.rst``, ``r06_channels.rst``, ``r07_lane_route.rst``, ``r08_lane_outline_and_chains.rst``, ``r09_top_clock_tree.rst``, ``r10_top_global_route.rst``, ``r11_lane_route.rst``, ``r12_gate_sites_and_corridor.rst``, ``r13_lane_signoff.rst``, ``r14_lane_eco.rst``, ``r15_top_route.rst``, ``r16_top_second_pass.rst``, ``r17_lane_eco.rst``, ``r18_top_eco.rst``, ``r19_lane_eco.rst``, ``r20_lane_rebuild.rst``, ``r21_top_rebuild.rst``, ``r22_top_port_skew.rst``, ``r23_top_port_skew_eco.rst``, ``r24_top_clock_skew_and_rebuild.rst``, ``r25_invalid_codes_rebuild.rst``, ``r26_throughput_ratio.rst``, ``r27_top_tree_crossings.rst``, ``r28_shift_hold_signoff.rst``. Pictures: ``infl_lane_place.png`` is the placed lane of r25 (110.1 x 110.2 um core, flops dark), ``infl_lane_route.png`` the lane's GDS after its ECO stage (r25, SIGNOFF PASS), ``infl_place.png`` the placed top of r25, with the corridor under the lanes and the token registers held at their bus ends, and ``infl_route.png`` the top's GDS as signed off in r28 (SIGNOFF PASS), of the RTL of 024cf53.
