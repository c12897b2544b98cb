The top's register tree across bank SRAM 2, and the ECO chain on r25's layout
============================================================================

r25 built the top again on the lane of 024cf53. Its first ECO round routed clean but left setup at -59.2 ps at slow, on a path inside the header from ``u_header.cl_len[22]`` (clock at 674.4 ps) to ``u_header.bit_count[5]`` (449.0 ps), and the top's clock at 475.5 to 702.3 ps (skew 226.9 ps). This run finds where the late clock comes from, mends it in a round of its own on the routed layout, and goes on with the chain of ECO rounds from the second. Flow scripts of d956748 and later, as each section says; the RTL is that of 024cf53, and the lane is r25's, unchanged.

Where the late branch comes from
--------------------------------

A session of our own (not kept) loaded the first round's layout (``final.odb`` and ``final.spef`` of ``eco_r1``) with the flow SDC at slow, and printed for every clock buffer its input and output arrival, the latest arrival among its loads, its loads' span and the routed length of its output net (a walk of the net's wire in the database). The register tree ``clk_regs`` parts at ``clkbuf_0_clk_regs`` (254.9, 111.2 um, output at 276.1 ps). Its left-hand half reaches its leaves at 491 to 547 ps. The right-hand half lies on both sides of bank SRAM 2 (``g_bank[2].u_bank.u_macro``, x 297.6 to 314.3 um, y 100.5 to 184.5 um), and the tree builder, which places buffers by their sinks alone, crossed that SRAM three times on the way down::

    clkbuf_0_clk_regs      (254.9, 111.2)  out 276.1 ps
    clkbuf_1_1_0_clk_regs  (290.0, 111.5)  out 302.3 ps   net 158.2 um of wire for 45.8 um of span
    clkbuf_1_1_1_clk_regs  (318.1, 129.3)  in  354.3 ps
    clkbuf_2_2_0_clk_regs  (316.4, 159.0)  out 421.3 ps   net  66.4 um for 44.5 um
    clkbuf_3_5_0_clk_regs  (294.5, 137.4)  out 462.6 ps   net 154.4 um for 53.0 um
    clkbuf_3_5_1_clk_regs  (316.4, 106.4)  in  507.4 ps, leaves out at 612 to 691 ps, sinks up to 702.3 ps

The SRAM's obstruction covers M1 to M4, and the router took the two single-load links round its north end on M5 (130.6 and 132.9 um of M5, up to y 180 to 188 um and back) where 46 and 53 um would do; those two wires cost 52 and 45 ps at slow. With the extra stage of ``clkbuf_3_5_0``, the subtree under ``clkbuf_3_5_1`` (30 leaves, the header's ``cl_len`` registers and the history SRAMs' clock feeds among them) became the top's latest. No other clock net of the top has more than twice its span in wire, apart from one leaf net (``clknet_leaf_114_clk_regs``, 171.3 um for 38.8 um) whose 18 far sinks the second round splits off.

The tree round
--------------

``flow/eco_tree_infl.tcl`` (d956748) runs between the first and the second round, on the first round's layout and SPEF. It moves ``clkbuf_0_clk_regs`` north, next to its feed from the tap (to 254.9, 188.5 um), and ``clkbuf_1_1_0_clk_regs`` over the SRAM's north end, straight above ``clkbuf_1_1_1`` (318.1, 188.5 um), so that the root's net runs along the rows north of the SRAM and the link straight down its east side; and it feeds ``clkbuf_3_5_1`` from ``clkbuf_2_2_0``, which stands 53 um straight north of it on the same side, in place of ``clkbuf_3_5_0``, which it takes out. The round checks that the tree is the one it was written for (names, loads and drivers) and stops otherwise. It repairs nothing; the second round repairs on its extracted wires.

A first trial made the same edits inside the second round, with the edited nets timed on placement estimates. Those read ``clkbuf_1_0_1``'s input at 273.8 ps at slow against 306.7 ps on the routed wires before, although the edits leave that branch's wire about as it was, and the round then sized delay cells for the history SRAMs' clocks on such figures. It was stopped before its reroute, and the edits became a round of their own.

The round rerouted 89 nets (2 moved cells, 75 nets beside them). Its first start stopped on a pin without access (``u_regs.core_rdata[17]``'s SE), and the second routed clean in four passes (899, 368, 354, 0 violations), in 65 minutes on twelve threads for both starts (the first stopped after 9 minutes). The flow's report on its SPEF, read back for each corner::

    clk      slow      8773 pins, insertion  473.5 to  631.2 ps, skew 157.8 ps
    clk      typical   8773 pins, insertion  366.9 to  512.8 ps, skew 145.9 ps
    clk      fast      8773 pins, insertion  306.4 to  448.8 ps, skew 142.4 ps
    setup_wns_slow_ps -96.3   setup_tns_slow_ps -749.5   hold_wns_fast_ps -28.4   hold_tns_fast_ps -146.3

(first round: 475.5 to 702.3 ps at slow, skew 226.9 ps, setup -59.2 ps and total -2,783.5 ps.) Both halves now reach level one at the same time (``clkbuf_1_0_1`` at 315.2 ps, ``clkbuf_1_1_1`` at 316.2 ps, against 306.7 and 354.3 ps), and ``clkbuf_3_5_1``'s input comes at 378.1 ps against 507.4 ps. The latest sinks are the far sinks of leaf 114 (631.2 ps). The worst setup path is now into the history SRAMs, whose clock feeds hang under ``clkbuf_3_5_1`` and came about 200 ps earlier (history SRAM 0 at 423.7 ps against 629.9 ps), which is what the second round's SRAM clock shift is for. The header's path no longer appears among the worst.

The second round
----------------

``flow/eco2_infl.tcl`` (d956748, unchanged but for its input) then ran on the tree round's layout. On its extracted wires the history SRAMs' inputs missed setup by up to 96.3 ps, so three of the four SRAM clocks took delay cells ahead of their feed buffers (SRAM 0 from 488.2 to 602.9 ps on the round's estimates, SRAM 1 from 473.5 to 572.4 ps, SRAM 2 from 505.5 to 556.7 ps; SRAM 3 kept its clock). Sizing on the extracted wires met setup with its 20 ps in hand on the round's figures (+17.4 ps), the far sinks of leaves 114 and 116 went onto copies of their buffers (18 and 2 sinks), and 41 hold buffers went in. The round rerouted 5,252 nets (304 new or moved cells, 4,526 nets beside them) and routed clean in five passes (13,454, 961, 646, 14, 0), from 01:55 to 03:03 on twelve threads, with no pin left without access. Its report on the new SPEF::

    clk      slow      8773 pins, insertion  476.1 to  616.2 ps, skew 140.1 ps, clock-pin slew 53.8 ps
    clk      typical   8773 pins, insertion  367.2 to  478.5 ps, skew 111.4 ps, clock-pin slew 47.1 ps
    clk      fast      8773 pins, insertion  306.7 to  399.5 ps, skew  92.8 ps, clock-pin slew 45.6 ps
    setup_wns_slow_ps -47.3   setup_tns_slow_ps -320.0   hold_wns_fast_ps -23.0   hold_tns_fast_ps -202.5

The clock-pin slew is back under the limit (first round: 298.6 ps). The latest sink is now history SRAM 2's clock pin at 616.2 ps, which the round's estimates had put at 556.7 ps: routed, its new delay-cell nets came about 60 ps later than estimated, so its outputs miss setup into the stitcher's ``place`` registers (-29.6 ps) and its write enable misses hold into it at fast (-23.0 ps). The worst setup path is inside the stitcher (``head_entry_select[11]`` to ``expand_left[8]``, -47.3 ps, clocks 525.1 and 463.8 ps).

Rounds that the layout no longer needs
--------------------------------------

The edge round (``flow/eco_edge_infl.tcl``) came next in the chain. On the second round's layout it found no port whose net reaches a flop beside other loads, and ``scripts/lane_edge_metal.py`` found none of the 1,733 top nets to lane pins on a lane's own metal, so it would only have rerouted the nets of ``flow/eco_access_infl.txt`` (its first start stopped on a new pin without access, ``g_history[1].u_history.wdata[154]``, and the second was stopped). It is out of the chain from e905a6e and stays in the tree; ``make top`` at c3dafa1 runs it. The final DEF is still checked against the lanes' metal (``--expect-none``).

The port-skew round (``flow/eco_skew_infl.tcl``) took the output queue's clock one stage up the tree for sign-off's port skew, because on r22's layout the queue came 49 to 102 ps after the mean. A session of our own (not kept) on the second round's layout, at slow with the flow SDC and the SPEF, took every register of ``clk`` that an input reaches through logic, or that reaches an output, apart from the scan, test and reset ports (430 registers, against sign-off's 437 on r23), and each one's clock as the midpoint of its early and late arrival, against the mean over the top's 8,769 sinks of ``clk`` (489.3 ps). They lie from 21.4 ps before the mean (``u_stitcher.queue_read_copy[5]``) to 38.4 ps after it (``u_stitcher.g_queue[3].word[38]``), against the limit of 62.5 ps, and the queue's 264 registers from 59.8 ps before to 38.4 ps after. Moving the queue a stage earlier would take its latest registers past the limit on the other side, so the round is out of the chain too from 9b193c7; ``make top`` at c3dafa1 runs it. The session leaves out sign-off's derates, so its figures show the margin, not sign-off's value. The threshold step that followed it (``flow/eco_skew_vt_infl.tcl``) swaps on every failing path and stays, now after the hold round.

The rebuild from the DEF (``flow/relink_infl.tcl``) first stopped on its own count of the DEF's nets: the DEF lists VDD and VSS among the special nets and again among the regular ones (one buffer's supply pins, ``place15266``, are written as regular connections, as they were already after the first round), and read_def makes one net of each, so the block had 56,827 nets where the check counted 56,829. The check now counts such a net once and says so (9b193c7). Why that buffer's supply pins are written as regular connections was not traced.

The clock threshold step and its ceiling
----------------------------------------

``scripts/clock_floor.py`` on the second round's files (flat, both netlists, each lane's SPEF) puts the lanes' latest sink at 582.3 ps at slow, 455.2 ps at typical and 384.8 ps at fast (r24: 600.0 ps at slow), so the top's sinks must lie between 484.3 and 580.3 ps at slow. 157 top sinks lay over that ceiling, history SRAM 2's clock pin the latest, and the step's ceiling test would have sent every swap back. The step now first brings each such sink under its ceiling by faster thresholds on the clock cells of its path below the trunk (c3dafa1). A trial of the step on a scratch copy of the second round's layout, with those floors, swapped 17 cells to a faster threshold (the history SRAMs' feeds and delay cells, ``clkbuf_3_5_1``, ``clkbuf_1_1_1`` and a few leaves) and 20 to RVT, and left the top's sinks at 484.4 to 571.2 ps at slow, 374.0 to 450.0 ps at typical and 311.0 to 382.6 ps at fast, inside every window, with setup at -47.2 ps and hold at -14.3 ps (before: -47.3 and -23.0 ps). The chain runs the step on its last layout.

The threshold step, the rebuild and the hold round
--------------------------------------------------

After the second round, the threshold step (``flow/eco_vt_infl.tcl``) found one pin over its slew limit and gave its driver an SLVT twin (``_44320_``, AO21x2), and the next pass found none; timing stayed as the second round left it. The rebuild from the DEF then ran with the count mended (above), and its report equals the second round's (setup -47.3 ps at slow, hold -23.0 ps at fast, the same clock figures).

The hold round (``flow/eco_hold_infl.tcl``) on the rebuilt database found 23 endpoints with hold misses (the worst the write enable of history SRAM 2 into its SRAM at fast, -23.0 ps, and ``u_stitcher.track_lane[2]`` to ``track_lane[4]``, -14.1 ps) and put in 13 hold buffers. Its first two starts stopped on the SE pin of ``g_history[1].u_history.wdata[154]``, a scan flop between two hold buffers of the first round, which had no access point; the second start had that flop's nets rerouted from the beginning, as ``scripts/eco_run.sh`` does, and still stopped there, as had the edge round's first start. The round now shifts such a cell by one site before its legalization, which pads every cell that moved (76d8c11). The third start got past that pin, but the rebuilt database has no route guides, so the round rerouted only 31 nets and kept the wires of the 286 nets beside its new cells, and the detailed route read 241, 223 and 223 violations after its first three passes. It was stopped in the fourth. In r23 the same round on a rebuilt database rerouted four nets and converged. The hold round now runs before the rebuild, on the threshold step's layout, where the neighbours keep their guides (b61d338), and the chain was started again from there.

The hold round before the rebuild, the rebuild and the setup step
-----------------------------------------------------------------

Started again from the slew step's layout (b61d338), the hold round found the same 23 endpoints, put in 13 hold buffers, shifted ``wdata[154]`` by a site, and rerouted 317 nets (14 new or moved cells, 276 nets beside them, all with guides). Its single start routed clean in four passes (1,345, 296, 254, 0 violations), from 05:05 to 05:54 on twelve threads, and no pin was left without access. On its SPEF::

    setup_wns_slow_ps -48.3   setup_tns_slow_ps -321.2   hold_wns_slow_ps +18.1   hold_wns_typical_ps +13.2   hold_wns_fast_ps +3.1
    clk      slow      8773 pins, insertion  476.1 to  616.1 ps, skew 140.0 ps, clock-pin slew 53.8 ps

The rebuild from the DEF followed with the same figures, and the setup step (``flow/eco_skew_vt_infl.tcl``) swapped 104 cells on the failing paths to SLVT, with no swap sent back for hold: setup +0.3 ps at slow (total 0.0 ps), hold +3.1 ps at fast. The clock threshold step was running when this was written.

The clock threshold step
------------------------

``scripts/clock_floor.py`` on the setup step's files gave the same windows as on the second round's (lanes' latest sink 582.3, 455.2 and 384.8 ps). 154 top sinks lay over the ceiling. With setup at +0.3 ps, the faster thresholds that the first part of the step tried on the shared upper levels of the register tree (``clkbuf_regs_0_clk`` down to ``clkbuf_3_5_1``) each took setup below that and went back; 17 cells lower down stayed. The top's latest sink then still stood over the ceiling by 2.0 ps at slow, 3.5 ps at typical and 3.0 ps at fast, and the step kept it as the ceiling. 20 cells then went to RVT for the early sinks. The step's report, on the unchanged SPEF::

    setup_wns_slow_ps +0.4   hold_wns_slow_ps +18.1   hold_wns_typical_ps +13.2   hold_wns_fast_ps +3.2   (no negative slack at any corner)
    clk      slow      8773 pins, insertion  484.3 to  582.3 ps, skew  97.9 ps, clock-pin slew 52.1 ps
    clk      typical   8773 pins, insertion  374.0 to  456.7 ps, skew  82.8 ps, clock-pin slew 46.6 ps
    clk      fast      8773 pins, insertion  311.0 to  385.8 ps, skew  74.8 ps, clock-pin slew 45.9 ps

So the top's latest sink at slow equals the lanes' latest (582.3 ps), inside the flat insertion limit of 600 ps, and its earliest is 98.0 ps before it, against the skew limit of 100 ps; the flat check itself (``make check-final``, on sign-off's files) has not run. The chain ended with the final GDS streamed and the final DEF checked against the lanes' metal (``make top``, 06:14).

A partial sign-off run of the top
---------------------------------

``signoff run signoff/infl.toml -j 14 --out build/signoff/infl_r27a --only`` with every layout check but ``drc`` (and without the RTL checks design, bench, coverage and mutants, which passed on eec567f with the same RTL), on the layout that ``make top`` left (flow of b61d338), in 66 minutes. It is no sign-off, and it ended ``SIGNOFF FAIL infl (not signed off): 21 passed; failed: crossings, electrical, goals``::

    PASS  slack        36 of 36   worst setup +0.4 ps (func SS), worst hold +3.2 ps (func FF); shift: +304.5 ps, +3.2 ps
    PASS  clocks 16 of 16, ir 2 of 2, lvs 7 of 7, routing 6 of 6, grid 7 of 7, gatesim 24 of 24, rtl 7 of 7, equiv, placement,
          macros, power (150.16 mW), corners, parasitics, sdc, constrained, exceptions, structure, size, lock, levels
    FAIL  crossings    unlisted/shift: the four reset synchronizer crossings of rst_n, reg_rst_n and core_rst_n, with no entry for shift
    FAIL  electrical   port_buffers: scan_en meets logic with no buffer between (a hold buffer and 19 scan enables of reg_clk's chain)
    ERROR goals        no bench_sustained_bytes_per_cycle figure, since bench was not in the run

Both failures come from shift leaving ``scan_en`` and ``test_mode`` free since 8e42786. The reset entries now name func and shift, and the hold round now gives the test ports a buffer of their own (4ce838c); neither has run yet. The goals error is the partial run's: bench was left out.

Picture
-------

``infl_eco2_r27.png`` is the top after the second round: ``scripts/stream_gds.py`` on that round's DEF (into a scratch folder, with the lane's final GDS) and ``scripts/gds_png.py``, routing metal only. The register tree's moved links are too small to see at this scale; the picture shows the layout that the later rounds start from.

Not run yet
-----------

``make views`` ran after the chain (views in ``build/views``, not checked beyond their writing). Still to come: the hold round and the rounds after it again with the test-port buffers (4ce838c), the top's full sign-off run with drc, and ``make check-final``.
