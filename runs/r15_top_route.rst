Top routed, finished and through its first sign-off run
=======================================================

The top (RTL 10cb2c9) went from the global route of r13 through detailed routing and finish to its first full ``signoff run``. Its ECO stage was not run. The scripts are those of commit 82f447c.

Detailed route
--------------

The first attempt stopped after its first pass (24 minutes) with ``DRT-0206 checkConnectivity error`` on ``clk`` and ``rst_n``. Both pins are placed by hand beside the southwest corner, 4.0 and 7.0 um up on M4, which is between M4 tracks, and the router had warned about both::

    [WARNING DRT-0422] No routing tracks pass through the center of Term clk.
    [WARNING DRT-0421] Term rst_n has no pins on routing grid
    Error: clk 1 pin not visited #guides = 12

``flow/droute.tcl`` now moves every port shape that is off its layer's track grid onto the nearest track before routing (0.012 um for these two). At the lane the same code moves nothing, as a run on its global route showed, so the lane's route stamp was refreshed by hand rather than routing it again. The pin placement itself (``flow/pins_infl.tcl``) is left for the next floorplan of the top, since changing it now would rebuild the top from its floorplan.

The second attempt ran its six iterations in 1 hour 35 minutes on eight threads (peak 28.8 GB)::

    violations after each iteration: 22,041  3,821  2,664  ...  60  47  39
    Total wire length = 989875 um, total number of vias = 664511

The 39 that are left are all ``Rect Only`` on M5 at corners of the clock trunk's double-width wires (``clk_lanes_split_net`` and the pair branches).

The extracted figures (``build/infl/reports/droute_summary.txt``, ``droute_clock.txt``) differ widely from the global route's estimates::

    setup_wns_slow_ps 66.6       hold_wns_slow_ps -61.7      hold_tns_slow_ps -692.0
    setup_wns_typical_ps 259.7   hold_wns_typical_ps -49.2
    setup_wns_fast_ps 345.0      hold_wns_fast_ps -40.0      hold_tns_fast_ps -677.3
    clk      slow      8788 pins, insertion  343.7 to  478.7 ps, skew 135.0 ps, clock-pin slew  36.5 ps
    clk      typical   8788 pins, insertion  254.7 to  351.1 ps, skew  96.5 ps, clock-pin slew  26.9 ps
    clk      fast      8788 pins, insertion  204.3 to  279.3 ps, skew  75.0 ps, clock-pin slew  22.6 ps
    reg_clk  slow        68 pins, insertion  121.8 to  125.0 ps, skew   3.2 ps

At global route the same tree read 575 to 795 ps and 220 ps of skew at slow, and setup -177.7 ps. The estimate from the global route's wires was pessimistic by a factor of about 1.6 on the clock (reg_clk's feed read 709 ps there and 122 ps extracted), so the decision to leave setup repair to the tree (r13) did not cost the top its setup. The lane figures in the clock lines are the early views' (from the lane's tree).

Finish
------

The lane's ECO stage did not finish (r14), so the lane's views were written from its finish stage and the top was finished against them (``make top-finish LANE_DONE=build/infl_lane/final.odb``). With the routed lane's views in place of the early ones, hold at the top read worse (``final_summary.txt``)::

    setup_wns_slow_ps 66.6    hold_wns_slow_ps -61.7   hold_tns_slow_ps -2992.9
    hold_wns_fast_ps -40.0    hold_tns_fast_ps -4494.1
    clk      slow      8788 pins, insertion  325.8 to  478.7 ps, skew 153.0 ps, clock-pin slew  36.5 ps
    clk      typical   8788 pins, insertion  237.3 to  351.1 ps, skew 113.8 ps, clock-pin slew  26.9 ps
    clk      fast      8788 pins, insertion  188.1 to  279.3 ps, skew  91.2 ps, clock-pin slew  22.6 ps

The GDS is 294 MB, and ``infl_route.png`` is drawn from it. The top's ECO stage, which repairs hold, slew and port buffers, was not run.

Sign-off
--------

``signoff run signoff/infl.toml -j 8 --record`` on commit 82f447c (``patience = 3``). Passed among others: lock, size, design, equiv, bench (16 of 16), coverage (12 of 12), gatesim (24 of 24), mutants, grid, power, ir (2 of 2, at the bumps), placement, parasitics, corners, exceptions, sdc, constrained and lvs (7 of 7). The misses::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.13288 ns, u_stitcher.head_lane_select[15]$_DFF_P_/QN to u_stitcher.gather_valid$_SDFF_PN0_/D; 523 of 20765 endpoints miss
            fail hold/func/SS: -0.098348 ns, u_lane2/res_end_pos[0] to u_resolver.end_pos[36]$_DFF_P_/D; 245 of 20759 endpoints miss
            fail hold/func/FF: -0.084767 ns, u_lane2/res_win_rep_tag[0] to u_resolver.win_rep_tag[4]$_DFF_P_/D; 400 of 20759 endpoints miss
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 192 pins over; worst tbl_data[120]$_SDFF_PP0_/D 1.158 ns (at most 0.32)
            fail port_buffers: 20 ports meet logic with no buffer or pad between: reg_req, reg_we, scan_in[12], ...
    FAIL  drc          3 of 10 items passed
            fail rule/M4.W.3: 11 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            fail rule/M5.AUX.3: 20 of 'M5 may not bend'
            fail rule/M6.S.1: 24 of 'Min. vertical spacing between M6 : 32nm' at (458.31, 208.99) ...
            note: the deck ran on 330 of the die's 1650 windows
    FAIL  macros       14 of 15 items passed
            fail lef/infl_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: core_rst_n (clk) to u_regs.u_core_reset_to_reg.stage1 (reg_clk)
            fail reset/rst_n: stage 1 of 2 (u_regs.u_reg_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[20], u_regs.reg_side_rst_n
            fail other/rst_n: matches no crossing that an earlier entry has not taken
    FAIL  rtl          5 of 6 items passed
            fail registers: 57 of 8999 registers' next states differ from the RTL: u_header.cl_len[0], ...
            note: 5 registers of the final netlist have no partner: _79485_, ...
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.091223 ns (at most 0.0625), u_stitcher.final_keep[4]$_DFFE_PP_/CLK at 0.667, mean 0.5758; 35 of 437 port registers over
            fail slew/func/TT: 77.284 ps (at most 60), lane_bank_data[304]$_DFF_P_/CLK; 7 of 8844 pins over
    FAIL  structure    5 of 6 items passed
            fail unread_input: 19 unread inputs: reg_addr[0], reg_addr[1], reg_wdata[15], ...

What they come from, and what follows:

- slack, electrical: the ECO stage, which repairs hold, slew and port buffers, has not run. The hold misses are the lanes' outputs into the resolver, which the early views had shown 40 ps better. The 1.16 ns slews are the header's table data, which fans out to the four lanes.
- drc: the trunk's non-default rule doubles the wire width, and the kit forbids widths that are an even multiple of the minimum and bends in such wires. The trunk needs a rule of spacing only, or of three times the width. The 24 M6 spacing markers beside lane 3 are not traced. The deck ran on a fifth of the die, so these counts are a sample.
- macros: the top was placed, clocked and routed with the early LEF of the lane, and finished with the final one, whose implant obstructions differ.
- crossings: the reg_clk scan chain ends on the first stage of the register port's reset synchronizer, which the stitching must avoid. The two other items were configuration: the core reset's crossing into reg_clk is now listed, and the shift-mode entry, which sign-off does not search, is removed.
- rtl: the same ROM folding as in the lane (r14), for the code-length order in the header. Listing ``u_header.cl_index`` as retimed was tried in a run of rtl alone, which gave ERROR (``nothing behind [[retimed]] changed in the random cycles``), since random inputs never reach the header's code-length state. The entry was taken out again. Synthesis with ``-nordff`` keeps the flops' names and is the fix at the top's next rebuild.
- clocks: the port registers' skew (91 ps against 62.5 ps) is part of the tree's skew above, and the seven clock pins over 60 ps at typical are input-bank registers on one leaf.
- structure: the register port's ``reg_addr[1:0]`` and ``reg_wdata[31:15]`` are unread, as the register map says; they are now listed under ``[[allow]]``, and a rerun of structure alone passed (7 of 7).

Each remaining miss is a row in ``signoff/pending``. The configuration changes for crossings were made after the run and were not rerun in the session.

The run ended ``SIGNOFF FAIL infl (not signed off): 19 passed; failed: rtl, structure, crossings, macros, routing, drc, slack, clocks, electrical, levels``. Two more misses came at its end: routing (6 ``Rect_Only`` markers at the clk pin, where the move onto the track left a jog, and 33 on the trunk's M5) and levels (the lane's own run is OPEN, and sign-off reports that no run of the lane has judged its GDS, which was not traced further).

Own checks
----------

``make check-final`` parts on the two sign-off folders (r14 for the lane, this run for the top)::

    flat_timing: FAIL worst setup -132.9 ps (func SS), worst hold -44.6 ps (func FF)
    SS: 31720 sinks, insertion 743.7 ps (at most 600), skew 266.8 ps (at most 100)
    TT: 31720 sinks, insertion 602.8 ps (at most 600), skew 236.5 ps (at most 100)
    FF: 31720 sinks, insertion 526.4 ps (at most 600), skew 220.5 ps (at most 100)
    check_outline: PASS lane 53.19%, aspect 1.000; channels 9.99/10.13/9.99 um, 0 instances in them
    slvt_share: PASS worst 0.79% (at most 25%)
    scan_flush: PASS 21 chains, longest 2194 flops, 2278 shifts
    XCHECK PASS: 318 clk and 79 reg_clk samples
    ir_budget: PASS worst rail VSS 2.397% at 1.25x peak (at most 3%)
    clock_slew: PASS no SDC in constraints sets set_max_transition -clock_path

The flat clock figures are well over the flow's own (478.7 ps, 153.0 ps skew at slow), which adds each lane's insertion from its view. Flat, the lanes' registers sit behind the top's trunk and their own tree, so both insertion and skew need the next pass of the top's tree, not only the fixes listed below.

Clock tree, what the global route showed
----------------------------------------

A check of the global-route database at slow (scripts kept in the build folder, not committed) found three causes for the skew, which hold at the extracted figures too:

- The tree stage's long-leaf split also split the trunk's two pair nets, whose only sinks are the lanes' clock pins, so the four lanes' clock pins arrived at 363, 312, 379 and 341 ps (lanes 0 to 3) instead of together.
- The 414 registers in the 50 um tiles at x = 300 to 400 um, y = 100 to 150 um (beside the stitcher, north of the history pairs) read 701 to 783 ps, against 604 to 690 ps in most other tiles, because the inputs of their leaf buffers are late (704 to 714 ps, against 575 to 587 ps at the earliest leaves).
- The clock gate of ``u_header.g_slot[1]`` is fed from a delay buffer 85 um away, and its 13 leaves are 30 ps later than ``g_slot[0]``'s.

A trial of the tree stage alone, with the pair nets left out of the split (a copy of the scripts in the build folder, on the same placed database), gave at the tree stage's placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree stage, clk
     - Committed (r13)
     - Pair nets kept whole
   * - Insertion at slow
     - 612.0 to 764.0 ps
     - 625.6 to 764.0 ps
   * - Skew slow / typical / fast
     - 152.0 / 115.3 / 101.8 ps
     - 138.4 / 103.1 / 93.4 ps
   * - Worst clock-pin slew at slow
     - 120.8 ps
     - 157.9 ps
   * - Setup at slow, hold at fast
     - +0.1 ps, -0.1 ps
     - +0.1 ps, -0.1 ps

The lanes then arrive together, but two lanes share each pair net's buffer, whose slew rose to 158 ps on the estimate. The trial is not in the committed flow, since it would rebuild the top from its tree; with a stronger pair buffer it is the first change for the next pass of the top, together with the late region and the gate's feed.
