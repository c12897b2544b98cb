Top rebuilt on the lane of r20: placement, tree, routes and three ECO rounds
============================================================================

The top's layout and sign-off were still r18's, built on the lane before the fix of f283d7e. r20 took the top through global route on the new lane (setup -154.7 ps at slow) and stopped there. This run reads why the top missed so far at global route, mends what the reports point at, and takes the top on from its placement with the committed scripts.

The lane is r20's (signed off, views of its finish stage for the top's stages up to detailed route, as the Makefile gives them). The top's synthesis, floorplan and grid are r20's (same RTL and scripts).

What the global route of r20 showed
-----------------------------------

Failing endpoints at slow, read from r20's global-route database on placement estimates by a one-off STA script (not kept in the repository), grouped by start and end register::

    198  u_header.table_dist -> u_header.g_cursor
     62  u_header.cl_code -> u_header.bits          (and 150 more from cl_code)
     24  tok_data_stitch_q -> u_stitcher.head_entry_select   (and 40 more into the stitcher)
     18  u_stitcher.chunk_pointer -> tok_free
      7  u_resolver.gen -> u_resolver.commit_chunk

- The header's paths are clock paths: on the worst of them the launching register is clocked 160 to 230 ps after the capturing one, and the data itself fits.
- The worst path of r20 (-154.7 ps) starts at ``tok_data_stitch_q[25]``, the stitcher-side token register of lane 0. The placer had put it at x = 118 um, beside lane 0 and next to its lane-side twin, so the 230 um to the stitcher's arrival logic (x = 336 um) fell into the stitcher's cycle: a BUFx10, a BUFx16f (98 ps) and an inverter (80 ps) on that wire. All four lanes' registers sat this way, both stages in one row under the corridor (lane 0: lane side x 99 to 270, stitcher side x 107 to 354).
- Global-route parasitics read 80 to 210 ps worse than the placement estimates that the tree stage repairs against. The groute stage at the top did not repair setup.
- Clock at global route, sink by sink (a one-off script on a fresh global route of r20's tree; not kept): the latest sinks are the stitcher's output queue, behind its clock gates (``g_queue``), up to 1,021 ps with 430 ps of clock-pin slew on a net of six sinks. The leaf buffers stand at x = 317 um and their sinks at x = 288 um, about 30 um apart, but the net's route guides add up to about 300 um: the global router takes these nets round the crowded area above history SRAMs 0 and 1. Eleven of the queue's leaf nets read 130 to 430 ps of slew this way. This run does not mend it.

Placement: the token registers at their ends
--------------------------------------------

``flow/anchor_infl.tcl`` (commit 4439210) puts each lane-side register at its lane's read data pin, below the corridor, and each stitcher-side register among the cells that it feeds (buffers and inverters looked through), and holds them there through the timing-driven placement. From the same floorplan and grid::

    anchor: 188 lane-side and 188 stitcher-side token registers held
    lane side, lane 0 to 3:  x 98-112, 220-234, 343-357, 466-479 um; y 195-196 um
    stitcher side, all four: x 324-366 um, y 185-194 um
    placed: utilization 49.2%, worst setup slack +0.2 ps   (r20: 49.3%, -1.0 ps)

The tree stage (committed scripts) then gave setup -0.7 ps at slow and a clock of 560.1 to 682.2 ps at slow (skew 122.1 ps; r20 567.5 to 668.4 ps). At global route, with the groute stage of ddfe542, setup was -212.4 ps before repair and -210.2 ps after (r20: -234.7 and -154.7 ps): the token path is gone from the top of the list, but the worst is now another stitcher path, from ``u_stitcher.head_entry_select[12]`` to ``u_stitcher.gather_valid``, with 1,366 ps of data over 36 cells and its launching clock 81 ps after the capturing one. Most of its cells were RVT. The placement change alone did not move the worst slack, and total negative slack went from -43.6 ns to -40.1 ns.

Setup at global route
---------------------

Two trials of repair_timing on the global-route parasitics, with the global route open for incremental changes as the groute stage has it, were stopped: with buffering, from r20's tree, it reported no step in 16 minutes; with sizing alone (the ECO's settings), from this run's tree, none in 21 minutes. In r13 it ran an hour without finishing a pass.

``flow/vt_swap.tcl`` instead takes the worst path to each failing endpoint and moves each of its combinational cells from RVT or LVT to its SLVT twin, which has the same footprint and pins, so nothing moves and the global route stands. A first version walked each path's pins past the launching register into the clock tree and swapped clock buffers too; its figures are not used. The corrected version stops at the first register, macro or port. On saved global-route databases, at slow::

    the anchors-only trial's finished global route:  -210.2 -> -2.9 ps in 4 rounds, 3,303 cells
    r20's finished global route:                     -154.7 -> -24.0 ps in 4 rounds, 3,189 cells

The groute stage runs the swap at the top before hold repair, and once more on the final estimates after the reroute.

The run by make
---------------

The place and tree stages above ran on four threads with the scripts of commit 4439210 (checked file by file against the commit). Their databases were put in the build folder and the stage stamps refreshed, and ``make top THREADS=12`` then ran from global route on. The lane's stamps for its place and groute stages were refreshed by hand, since its scripts' effect there is unchanged, and the top's groute stamp once more after two comment-only commits (1b393d0, 6e7beeb).

Global route (12 threads, 15 minutes), from the stage's log::

    vt swap round 1: 892 failing endpoints, 3205 cells to SLVT, worst setup slack -22.4 ps
    vt swap round 4: 2 failing endpoints, 11 cells to SLVT, worst setup slack 0.1 ps
    vt swap: 3253 cells to SLVT
    [INFO RSZ-0046] Found 383 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.      (worst hold -38.7 ps before, +5.0 ps after, on the estimates of the moment)
    vt swap round 1: 188 failing endpoints, 114 cells to SLVT, worst setup slack -38.4 ps
    vt swap round 8: 34 failing endpoints, 12 cells to SLVT, worst setup slack -26.2 ps
    vt swap: 196 cells to SLVT

The first swap and the hold repair repeat line for line a trial of the same stage on eight threads from the same tree (without the last swap, which came after it). The stage's report, on fresh estimates after the reroute::

    utilization_pct 49.6
    setup_wns_slow_ps -36.2     setup_tns_slow_ps -1166.6
    hold_wns_fast_ps -7.8       hold_tns_fast_ps -84.9
    clk      slow      8773 pins, insertion  578.5 to  764.6 ps, skew 186.1 ps, clock-pin slew  46.2 ps
    Total         15550484       1736014           11.16%             0 /  0 /  0     (no overflow)

The worst path is the header's ``cl_len[55]`` to ``cl_len[24]``: 1,131 ps of data, launched at 662.9 ps and captured at 529.6 ps. What is left is the tree's. Against r20's global route, setup went from -154.7 to -36.2 ps and total negative slack from -43.6 to -1.2 ns. The top's own cells are 8.2% SLVT (4,342 of 52,734, taps left out); with the lanes, about 3.4% of the hierarchy.

The clock at this global route, sink by sink (the same one-off script on the stage's database, global-route parasitics, slow)::

    lanes' clock pins        425.0 to 428.3 ps   (plus 218.7 to 289.0 ps inside, from the lane's views)
    top's own 8,769 sinks    578.6 to 764.7 ps, median 628.7, 5% below 601.4, 5% above 687.0
    latest                   the output queue's gated registers (g_queue[0] to [3]), 732 to 765 ps, 20 to 43 ps of slew
    earliest                 history SRAM 1's write data registers behind g_window[39]'s gate, 578.6 ps

With the anchored placement, the queue's leaf nets no longer detour (their clock-pin slew is 20 to 43 ps, against 130 to 430 ps in r20's global route), but the queue's gated trees still arrive about 135 ps after the median, through the builder's tree below each gate (its leaf nets are named at the fourth level, clknet_3_*), for 65 registers a gate. For 100 ps of skew over the whole hierarchy, every sink would have to fall within about 617 to 717 ps at slow, the lanes' window; the queue's trees and the header's late launches are the first to mend.

Detailed route and finish
-------------------------

The detailed route ran on twelve threads from this global route and reached no violations in its sixth pass, in 1 h 01 min (peak 29.4 GB)::

    violations after each pass: 21,234  3,571  2,571  113  1  0
    Total wire length = 991269 um.     Total number of vias = 645921.

r16's detailed route took seven passes and 1 h 10 min on nine threads, r15's six passes and 1 h 35 min on eight. The finish stage (fill, the lane's final views, SPEF written and read back for each corner, GDS) reads::

    setup_wns_slow_ps -2.8      setup_tns_slow_ps -2.8
    hold_wns_slow_ps -46.4      hold_wns_typical_ps -39.3      hold_wns_fast_ps -38.1      hold_tns_fast_ps -786.6
    clk      slow      8773 pins, insertion  482.4 to  682.0 ps, skew 199.6 ps, clock-pin slew  45.1 ps
    clk      typical   8773 pins, insertion  374.7 to  542.7 ps, skew 168.0 ps, clock-pin slew  37.2 ps

Setup at slow misses on one endpoint, by 2.8 ps, in the header again (``u_header.bits[1]`` to ``u_header.cl_len[39]``): launched at 543.4 ps and captured at 433.6 ps. r16's finished layout had read -172.4 ps on the same reports (the ECO's first report, SPEF read back, r18). Hold misses are clock misses as well. The worst at slow, -46.4 ps, runs from ``u_header.dist_len[83]`` to ``u_stitcher.g_recent[3].value[5]``, behind a clock gate; at fast the stitcher's ``job_skew`` registers miss by about 21 ps into the output queue's late gated registers (``g_queue[3]``). The ECO stage's hold repair comes next.

ECO stage
---------

The first ECO round stopped right after its tree rule had taken out two delay buffers (``delaybuf_9_clk``, 49.8 ps, 484 sinks, the earliest 69.0 ps after the median; ``delaybuf_6_clk``, 19.2 ps)::

    Error: eco.tcl, 11 invalid command name "NULL"

Since 578a0ca the tree stage feeds each SRAM's clock buffer from one level up itself, under the names the ECO gives such feeds (``clkbuf_sram_*_feed``), so the ECO's own feed could not be created. The round now leaves alone a buffer that a feed already drives, and the feeds themselves (896fa25), and ran again::

    eco clock: 2 delay buffers out
    eco clock: 0 SRAM clock buffers fed from one level up, 8 fed so by the tree stage
    eco: 25 port buffers
    [INFO RSZ-0042] Inserted 102 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 81 buffers in 224 nets.        (slew, on the extracted wires)
    [INFO RSZ-0038] Inserted 20 buffers in 55 nets.         (slew, on placement estimates)
    [INFO RSZ-0032] Inserted 358 hold buffers.              (456 endpoints)
    eco: 9670 nets to reroute
    violations after each pass: 20,090  1,391  871  19  0

The reroute took 1 h 02 min on twelve threads (peak 35.7 GB), against 1 h 45 min on six for r18's 11,218 nets. The round's report, SPEF read back for each corner::

    setup_wns_slow_ps -1.5      setup_tns_slow_ps -1.5
    hold_wns_slow_ps -1.3       hold_wns_typical_ps -6.1       hold_wns_fast_ps -17.6      hold_tns_fast_ps -175.4
    clk      slow      8773 pins, insertion  484.6 to  640.7 ps, skew 156.1 ps, clock-pin slew  45.4 ps
    clk      typical   8773 pins, insertion  375.3 to  512.3 ps, skew 136.9 ps, clock-pin slew  37.6 ps
    max slew: 8 pins over 320 ps at slow, the worst 349.3 ps

Setup misses at one endpoint by 1.5 ps, the same header path (launched at 543.4 ps, captured at 434.2 ps). Hold at fast misses into the output queue's gated registers (``g_partial[4]`` to ``g_queue[3]``, -17.6 ps). The round's own hold repair aimed at 10 ps on the estimates before the reroute. With ``delaybuf_9_clk`` and ``delaybuf_6_clk`` out, the latest clock pins read 640.7 ps at slow, against 682.0 ps before the round. The second round (SRAM clocks, setup by sizing, far clock sinks, hold and slew again) was stopped at the end of the first session of this run and then run on its own, as the Makefile's rule runs it after the first round (``scripts/eco_run.sh build/infl flow/eco2_infl.tcl``, twelve threads, commit 22157b3), on the first round's saved layout (``eco1.odb``, ``eco1.spef``).

.. list-table::
   :header-rows: 1

   * - Top at global route
     - r20 (ddfe542)
     - r21, anchors only (trial)
     - r21 (make, 6e7beeb)
   * - Setup at slow
     - -154.7 ps
     - -210.2 ps
     - -36.2 ps
   * - Total negative slack at slow
     - -43.6 ns
     - -40.1 ns
     - -1.2 ns
   * - Hold at fast
     - -8.7 ps
     - -10.6 ps
     - -7.8 ps
   * - Clock at slow
     - 591.7 to 754.3 ps, skew 162.5 ps
     - 578.5 to 766.2 ps, skew 187.7 ps
     - 578.5 to 764.6 ps, skew 186.1 ps
   * - Overflow
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Top on the routed layout, SPEF read back
     - r16 layout, ECO round 1 of r18 (c783d33)
     - r21 finish (6e7beeb)
     - r21, ECO round 1 (896fa25)
   * - Setup at slow
     - -181.0 ps (355 endpoints)
     - -2.8 ps (1 endpoint)
     - -1.5 ps (1 endpoint)
   * - Hold at fast
     - -20.3 ps (sign-off)
     - -38.1 ps
     - -17.6 ps
   * - Top's own clock at slow
     - 454.0 to 584.5 ps (sign-off's flat check)
     - 482.4 to 682.0 ps, skew 199.6 ps
     - 484.6 to 640.7 ps, skew 156.1 ps
   * - Detailed-route passes, time
     - 7, 1 h 45 min (6 threads)
     - 6, 1 h 01 min (12 threads)
     - 5, 1 h 02 min (12 threads)

Second ECO round
----------------

No SRAM's clock moved: each SRAM's inputs had 109 to 395 ps in hand at slow, so every shift came out negative. Setup repair by sizing took the estimate from -1.5 to +10.0 ps (78 cells resized, 64 of them to a faster threshold, and 45 pin swaps). No clock sink read over 60 ps of slew, so no leaf buffer was copied. From the round's log (``build/infl/eco2_infl.log``)::

    eco2: g_history\[3\].u_history.u_macro clock 536.7 ps, inputs 125.4 ps, outputs 27.0 ps: shift -105.4 ps
    [INFO RSZ-0038] Inserted 5 buffers in 134 nets.          (slew, on the extracted wires)
    [INFO RSZ-0051] Resized 78 instances: 14 up, 0 up match, 0 down, 64 VT
    [INFO RSZ-0032] Inserted 78 hold buffers.                (86 endpoints)
    [INFO RSZ-0038] Inserted 12 buffers in 118 nets.         (slew, on placement estimates)
    eco: 233 new or moved cells, 3846 nets beside them to reroute
    eco: 4447 nets to reroute

The detailed router's violations after each pass: 9,995, 770, 531, 13, 1, 1 and 0.

The router stopped twice on a pin without an access point (DRT-1231, ``u_header.pair_a_end[7]`` and then ``u_resolver.end_pos[56]``), each time after 20 to 25 minutes, and ``scripts/eco_run.sh`` started the round again with those cells' nets listed. The third start routed clean in 1 h 08 min on twelve threads (peak 35.8 GB). Its report, SPEF read back for each corner::

    setup_wns_slow_ps 3.8        setup_tns_slow_ps 0.0
    hold_wns_slow_ps 14.6        hold_wns_typical_ps 12.1       hold_wns_fast_ps 3.9
    clk      slow      8773 pins, insertion  485.1 to  642.5 ps, skew 157.5 ps, clock-pin slew  45.4 ps
    clk      typical   8773 pins, insertion  375.7 to  513.8 ps, skew 138.1 ps, clock-pin slew  37.6 ps
    max slew: _43211_/Y 332.2 ps, _52969_/B1 321.0 ps (limit 320)

The two pins over the slew limit were left to a step that changes no wire: ``flow/eco_vt_infl.tcl`` (2d76233) moves the driver of each pin over its limit to its SLVT twin, which has the same footprint and pins::

    eco vt round 1: 2 pins over their slew limit
    eco vt: _43211_/Y, driver _43211_ INVx5_ASAP7_75t_R to SLVT
    eco vt: _52969_/B1, driver place19379 BUFx5_ASAP7_75t_L to SLVT
    eco vt round 2: 0 pins over their slew limit

Setup and hold read as after the round (+3.8 ps and +3.9 ps at worst). The GDS was streamed from that database.

First sign-off run
------------------

``signoff run signoff/infl.toml -j 12 --record`` on that layout (scripts of 2d76233, ``signoff/pending`` still with r18's rows), in 78 minutes. It ended ``SIGNOFF FAIL infl (not signed off): 24 passed; failed: macros, lvs, slack; open: clocks, electrical``. Setup and hold pass at every corner and mode: the worst setup slack is +3.8 ps and the worst hold slack +3.9 ps (r18: -181.0 ps and -20.3 ps); ``slack`` failed only because its pending row no longer had anything to hold. drc (3 of 3), routing, placement, power, ir, parasitics, corners, crossings, rtl, gatesim, bench, mutants and levels pass. The misses::

    FAIL  lvs          fail shorts: 1 shorts: lane_bank_data[344] to res_win_rep_ptr[24]
    FAIL  macros       fail lef/infl_lane: 12 differences from the LEF that the layout was made with:
                       the obstructions on LVTN, ... (twelve layers)
    OPEN  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
    OPEN  clocks       fail port_skew/func/SS/clk: 0.10058 ns (at most 0.0625), u_stitcher.g_queue[3].word[40]$_DFF_P_/CLK
                       at 0.5913, mean 0.4907; 201 of 437 port registers over
                       (TT 89.2 ps, 134 over; FF 85.0 ps, 116 over)

- The short is a top wire inside lane 2. The lane's abstract opens a window in its obstructions over each pin on its south edge, on the pin's layer and the one below (``scripts/lef_pin_windows.py``). The top's router reached ``bank_data[88]`` (an M3 pin) with an M4 jog 0.06 um inside the lane, and the lane's own router had run an M4 wire along its edge there, to its ``res_win_rep_ptr[6]`` pin. A one-off KLayout script on the top's GDS (not kept) found this one overlap of top metal on lane metal away from the pins, on M2 to M6 of all four lanes.
- The macro difference is the lane's abstract as the top's database holds it: the early view that the top's floorplan read (from the lane's finish stage), whose obstructions end at x = 111.587 um, where the final view's reach 111.989 um (the lane's ECO added metal at its east edge). The only top shapes in that strip are the power grid's M5 and M6 straps in the channel, 0.054 um from the lane's metal; no signal wire is there.
- ``reg_rst_n`` fed its synchronizer's first flop and a buffer that the second round's slew repair put on the port's net. The first round's rule counts a flop as no logic.
- The port registers' skew is the output queue's gated clock. At slow (flow timing, SPEF read back) the queue's registers read 595 to 642 ps, against about 460 ps on the register tree: from the tap their clock passes the tap balance's delay buffer, two of the builder's delay buffers (``delaybuf_10_clk``, ``delaybuf_11_clk``, the second driving ten gate branches spread over 100 um), a leaf buffer, the gate and two levels below it, where each gate's second level takes 50 to 90 ps over sinks up to 50 um apart.

Clock trial: SLVT trunk and upper layers for the tree's inner nets
------------------------------------------------------------------

A trial beside the ECO rounds, from r21's placement, in its own worktree and build folder, on three threads, with two changes that are not committed: the trunk's, branches' and tap's buffers as ``BUFx12f_ASAP7_75t_SL`` (``flow/clock_infl.tcl``), and the global router's clock layers at the top from M6 to M7 in place of M4 to M7 (``flow/stages.tcl``). The router applies the clock range only to clock nets that drive no register clock pin, so the second change moves the trunk and the tree's inner nets up. The reason: arrivals along the trunk at r21's global route (a one-off STA script, not kept) showed the lanes' pins reached at 425.0 to 428.3 ps at slow, about 55 ps a stage for stages 100 um apart, and r21's finished DEF has the trunk on M4 and M5, where the plan puts it on M6 and M7::

    clk_trunk_0 35.6  clk_trunk_1 98.4  clk_trunk_2 154.2  clk_trunk_3 211.9  clk_trunk_4 259.8
    clk_lanes_split 291.4  clk_lanes_west 375.8  clk_lane_u_lane0 420.4  u_lane0/clk 426.4 ps

Results:

- Tree stage (placement estimates, where the layer change does not act): the top's sinks at slow 515.9 to 642.4 ps against 559.7 to 686.1 ps in r21, about 44 ps earlier from the SLVT trunk alone. Setup after the stage's repair 0.0 ps.
- Global route before repair: the top's sinks 479.0 to 647.9 ps at slow (skew 168.9 ps) against r21's 578.5 to 769.9 ps (191.4 ps). But setup read -1,220.4 ps against r21's -212.4 ps, with signal slews up to 718 ps: the router spent two rounds of 50 extra iterations on overflow and detoured signal nets. After repair and the incremental reroute the clock pins read up to 292.7 ps of slew and setup -828.6 ps.

The upper layers for every inner clock net cost the signal routes far more than they gave the clock, so neither change was committed. The plan's layers for the trunk alone need a per-net layer range, which the global router does not offer; a trunk routed by script before global routing is the next thing to try. The SLVT trunk alone is worth about 44 ps of insertion at slow.

Own checks on the first sign-off run
------------------------------------

``make check-final CHECK_JOBS=3`` on the folders of that run and of the lane's r20 sign-off: seven of eight pass::

    flat_timing: PASS worst setup 3.8 ps (func SS), worst hold 3.9 ps (func FF)
    clock_tree: FAIL insertion/skew ps SS 642/158, TT 514/138, FF 444/132 [insertion SS; skew SS; skew TT; skew FF]
    clock_slew: PASS no SDC in constraints sets set_max_transition -clock_path, so there is no limit to hold
    check_outline: PASS lane 53.28%, aspect 1.000; channels 10.08/9.94/10.08 um, 0 instances in them
    slvt_share: PASS worst 8.29% (at most 25%)          (lane 0.37%, the whole hierarchy 3.31%)
    ir_budget: PASS worst rail VSS 2.491% at 1.25x peak (at most 3%)     (VDD 2.474%)
    scan_flush: PASS 21 chains, longest 2191 flops, 2275 shifts
    XCHECK PASS: 318 clk and 79 reg_clk samples

Flat timing over both netlists and each lane's SPEF passes for the first time (r18: setup -181.0 ps, hold -20.3 ps). The clock's insertion (642.5 ps at slow, over 31,705 sinks) and skew (157.5 ps) still miss: the latest sinks are the output queue's gated registers, the same that set the port skew above.

Third ECO round: the lanes' edges and a port
--------------------------------------------

``flow/eco_edge_infl.tcl`` (90cb817, 467e2e2), run as the Makefile's rule runs it after the SLVT step, on twelve threads:

- ``scripts/lane_edge_metal.py`` reads the lane's GDS and LEF and the top's DEF. It takes the lane's metal under its pin windows that touches no pin on its layer (another net's), and lists the top's nets with a wire or via within the layer's spacing of it. On the second round's DEF it found one, the net of the short::

      lane edge: 61 keepout rectangles over 4 lanes; 1734 nets to lane pins checked, 1 on a lane's own metal: lane_bank_data\[344\]

- That net's wires come off, and the lane's metal within 3 um of it, grown by the layer's spacing, is held as 61 obstructions while it is routed again.
- ``reg_rst_n`` gets a buffer of its own (the legalizer moved it 17.8 um in from the port).
- ``flow/relink_infl.tcl`` then builds the database again from the DEF with the lane's final view (626 obstruction shapes), takes the round's 61 obstructions out and writes the DEF again.
- The final DEF is checked once more (``--expect-none``): 0 nets on a lane's own metal.

The reroute of 22 nets ran seven passes (344, 284, 277, 6, 1, 1, 0 violations), 37 min 38 s on twelve threads, peak 35.4 GB. The flow's report on the rebuilt database, SPEF read back for each corner::

    setup_wns_slow_ps 3.9        hold_wns_slow_ps 14.6       hold_wns_typical_ps 12.4       hold_wns_fast_ps 3.9
    clk      slow      8773 pins, insertion  485.1 to  644.4 ps, skew 159.3 ps, clock-pin slew  45.4 ps

The round's first run wrote its database a second time after the round's extraction, to drop the obstructions, and that database had lost the router's patch shapes. Its DEF had no RECT patch among its nets where the second round's had 94,919, and a one-off KLayout count on its GDS (not kept) found 43,440 M2 shapes under the minimum area (0.000666 um2), 3,444 on M3, 3,993 on M4, 1,666 on M5 and 111 on M6. Before this round the same count found 0 on M2, M3, M5 and M6 and 173 on M4. The sign-off run begun on that layout was stopped after a few minutes, and the round was run again from the second round's layout with the obstructions taken out by the rebuild instead (467e2e2). Its DEF has 94,932 patches, and the same count gives 0, 0, 173, 0, 0 and 0 on M2 to M7. The cause is inferred, not tested on its own: the database written before the extraction keeps the patches (the second round's, written by ``flow/eco_close.tcl`` in that order, and the same database loaded, given the 61 obstructions, cleared of them and written again in a scratch session), while the one written after it has each net as one chained path with no patch.

Final sign-off run
------------------

``signoff run signoff/infl.toml -j 14 --record`` on the third round's layout (scripts of 467e2e2, ``signoff/pending`` as after the first run), in 68 minutes. It ended ``SIGNOFF FAIL infl (not signed off): 24 passed; failed: macros, routing, lvs, electrical; open: clocks``. Setup +3.9 ps and hold +3.9 ps pass at every corner and mode; drc (3 of 3), placement, power, ir, parasitics, corners, crossings, rtl, gatesim, bench, mutants and levels pass::

    FAIL  lvs          fail pending/shorts: nothing fails under the pending row infl:lvs:shorts: remove the row
    FAIL  macros       fail pending/lef/infl_lane: nothing fails under the pending row infl:macros:lef/infl_lane: remove the row
    FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row infl:electrical:port_buffers: remove the row
    FAIL  routing      fail shorts: 1 shorts: VSS to the obstruction of u_lane2 on M5 at 361.673 210.843 um
    OPEN  clocks       fail port_skew/func/SS/clk: 0.10215 ns (at most 0.0625), u_stitcher.g_queue[3].word[40]$_DFF_P_/CLK
                       at 0.5929, mean 0.4908; 201 of 437 port registers over   (TT 90.9 ps, 137 over; FF 86.7 ps, 116 over)

- The short, the lane's early view and ``reg_rst_n`` are mended: lvs, macros and electrical failed only on their pending rows, which are now removed.
- The routing short is new, and comes from the lane's final view. Its obstructions are the bounding box of the lane's metal on each layer and reach x = 111.989 um in the lane. The top's M5 VSS strap in the channel east of lane 2 (x = 361.662 to 361.782 um, 111.966 um in the lane) overlaps them by 0.023 um. The lane's own M5 metal there ends at 111.912 um (a one-off KLayout probe of the lane's GDS, not kept), 0.054 um from the strap. The early view ended at 111.587 um, and the top's grid was laid against it. This miss is a pending row.
- Port skew is as before (102.2 ps at slow).
- The rebuild from the DEF also changed the core area that sign-off reports, from 151,961 to 92,188 um2. The DEF carries the rows but not the floorplan's core area, so the rebuilt database takes the rows' extent, and the flow's utilization figure reads 81.8% where it read 49.6%. Placement passes. The rebuild should set the floorplan's core area again; it does not yet.
- The run has not been repeated with the three rows removed.

``make check-final CHECK_JOBS=6`` on this run's folder: seven of eight pass, as on the first run::

    flat_timing: PASS worst setup 3.9 ps (func SS), worst hold 3.9 ps (func FF)
    clock_tree: FAIL insertion/skew ps SS 644/159, TT 516/140, FF 446/134 [insertion SS; skew SS; skew TT; skew FF]

The other six read as on the first run (outline, SLVT 3.31%, IR VSS 2.491%, scan flush, clock slew, four-state check).
