Top's second pass
=================

The top (RTL 10cb2c9) was rebuilt from synthesis with the scripts of commit a3f1dcd, to mend what its first sign-off run (r15) had traced to the flow: the header ROM's folded register, the off-track clock and reset pins, the scan chain ending on a synchronizer, the trunk's double-width wires, the split lane branches, the M6 spacing at the lanes' south edges and the early lane LEF. The lane is unchanged (its finish stage of r13, since its ECO did not finish, r17).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Miss in r15
     - Cause
     - Change
   * - rtl, 57 registers
     - Yosys folded ``u_header.cl_index`` into the code-length order ROM's read port
     - the top is synthesized with ``-nordff`` (``TOP_SYNTH_ARGS``); the five ``cl_index`` flops now keep their names
   * - routing, Rect Only at ``clk``
     - ``clk`` and ``rst_n`` were placed between M4 tracks
     - placed at y = 4.044 and 6.972 um, on track
   * - crossings, reg_clk chain
     - synthesis names a synchronizer's second stage after its output net, so the stitcher found no partner for any first stage
     - the partner is found by connectivity (the flop whose D the first stage feeds); every first stage is now followed by its second in its chain
   * - drc W.3 and AUX.3, routing Rect Only on M5
     - the trunk's rule doubled the wire width
     - the trunk and branches take the layers' own width at double spacing
   * - drc M6.S.1 at lanes 0 and 3
     - the abstract LEF's pin windows were open on the layer above each pin too, which uncovered the lane's own M6 wires 0.064 um inside its south edge
     - windows only on the pin's layer and the one below
   * - macros, lane LEF
     - the top was built with views of the lane's clock tree
     - the top is built with views of the lane's finished layout, the same as the final views while the lane has no ECO
   * - clock skew between lanes
     - one buffer drove two lane pins, and the leaf split cut those nets
     - one buffer under each lane's pin, and the tap balanced to the lanes' middle insertion

The design review of the clock change (R4 in the design review) found that the branches' layers are left to the router (R4-1), that the tree stage's wire model decides the tap balance (R4-2), and that the kit's width table allows only 1, 5, 9, 13 and 17 times the minimum width (R4-3).

Tree and global route
---------------------

At the tree stage (placement parasitics, clock wires on M5)::

    setup_wns_slow_ps -0.5    hold_wns_slow_ps 5.8    hold_wns_fast_ps 4.5
    tap balance: lanes minus top -36.3 ps with 1 delay buffers
    tap balance: lanes minus top 1.4 ps with 4 delay buffers
    clk      slow      8773 pins, insertion  548.1 to  670.3 ps, skew 122.2 ps
    clk      typical   8773 pins, insertion  427.2 to  524.3 ps, skew  97.1 ps
    clk      fast      8773 pins, insertion  359.1 to  454.0 ps, skew  94.9 ps

The same stage of r13 read 612.0 to 764.0 ps and 152.0 ps of skew at slow. With the lanes counted at their middle insertion, the top's tree is now the later side, so the delay buffers went ahead of the lane split rather than the tap.

Global route had no overflow (11.6% of the resources used, M2 the fullest at 18.9%). After repair, at the global route's estimates::

    setup_wns_slow_ps -191.6     hold_wns_slow_ps 13.3
    hold_wns_fast_ps -5.3        hold_tns_fast_ps -7.9
    clk      slow      8773 pins, insertion  579.9 to  830.4 ps, skew 250.5 ps

The estimates from global-route wires read the clock pessimistically (about 1.6 times in r15), so detailed routing went ahead.

Three faults that this pass still carries
-----------------------------------------

The global route's slew report showed three faults of the tree stage, which the r15 sign-off run had already shown at 1.16, 0.53 and 0.43 ns:

- ``tbl_data[88]`` and ``tbl_data[120]`` take their D from one TIELO that also ties 100 lane inputs across the die (1.30 ns at global route). The resizer leaves tie nets alone.
- ``reg_clk``'s feed chain started by the west edge, as if the port were there, while the port is on the south edge at x = 242.9 um (0.92 ns at the first buffer).
- Each SRAM's clock buffer stood beside the SRAM on the input net of the nearest leaf. The two history SRAMs' buffers lengthened ``clknet_4_11_0_clk_regs`` by about 100 um, and the nine leaves on that net read 0.46 to 0.47 ns of input slew. These leaves clock the stitcher's region, which was the late region of r15.

The fixes (one tie for each load, the feed from the port, the SRAM buffer beside the leaf) were tried at the tree stage in a second run, together with port buffers at global route. ``buffer_ports`` crashed there (a segmentation fault in the legalizer's ``pointOffMacro``), so port buffers stay with the ECO stage. A trial of the tree and global route without them, in a build folder of its own on five threads, took the tie net and the feed off the slew report (137 violations at global route down to 90), but the leaf net under the history SRAMs got worse (0.81 ns at its nine leaves, against 0.47 ns) and the clock read 580 to 957 ps at slow. The tie and feed fixes are committed after this run (290d458) and the SRAM buffer move is not. None of them has been through detailed route.

Detailed route and finish
-------------------------

The detailed route ran from the first run's global route on nine threads (the lane's ECO had the other six) and reached no violations in its seventh pass, in 1 hour 10 minutes (peak 28.9 GB)::

    violations after each iteration: 22,679  3,904  2,755  121  4  4  0
    Total wire length = 1028816 um, total number of vias = 678764

The top was finished against the lane's finish-stage views (the lane's ECO did not finish, r17), which are now the same files as the views it was built with. Extracted (``final_summary.txt``, ``final_clock.txt``)::

    setup_wns_slow_ps 62.5       hold_wns_slow_ps -74.9      hold_tns_slow_ps -1306.9
    setup_wns_typical_ps 309.2   hold_wns_typical_ps -59.2
    setup_wns_fast_ps 380.6      hold_wns_fast_ps -47.9      hold_tns_fast_ps -7451.4
    clk      slow      8773 pins, insertion  269.2 to  389.2 ps, skew 119.9 ps, clock-pin slew  24.7 ps
    clk      typical   8773 pins, insertion  198.9 to  284.6 ps, skew  85.7 ps, clock-pin slew  17.0 ps
    clk      fast      8773 pins, insertion  159.0 to  226.1 ps, skew  67.1 ps, clock-pin slew  13.1 ps
    reg_clk  slow        68 pins, insertion  159.6 to  163.2 ps, skew   3.6 ps

.. list-table::
   :header-rows: 1

   * - Top, extracted at slow
     - r15
     - r16
   * - Detailed-route violations left
     - 39
     - 0
   * - Setup (flow)
     - +66.6 ps
     - +62.5 ps
   * - Hold slow / fast (flow, extracted after detailed route)
     - -61.7 / -40.0 ps
     - -74.9 / -47.9 ps
   * - clk insertion, skew (flow, lanes from views)
     - 325.8 to 478.7 ps, 153.0 ps
     - 269.2 to 389.2 ps, 119.9 ps
   * - Detailed route time
     - 1 h 35 min, 8 threads, 6 passes
     - 1 h 10 min, 9 threads, 7 passes

The databases between stages do not all match one commit. The detailed route started from the global route of the first tree run (scripts of a3f1dcd), while the tree database in the build folder is the second tree run's, whose global route crashed. The stage stamps of the top were not refreshed, so the next ``make top`` rebuilds it from the tree stage with 290d458.

Sign-off run
------------

``signoff run signoff/infl.toml -j 10 --record`` on commit f280730 (the layout above, ``patience = 3``), in about 68 minutes. It ended ``SIGNOFF OPEN infl (not signed off): 25 passed; open: slack, clocks, electrical, levels``. Passed: lock, size, design, equiv, structure, bench (16 of 16), coverage (12 of 12), gatesim (24 of 24), crossings (6 of 6), placement, mutants, rtl (7 of 7), lvs (7 of 7), drc (3 of 3), grid, power, parasitics, corners, macros, ir (2 of 2), constrained, sdc and exceptions. The misses, each under a row of ``signoff/pending``::

    OPEN  slack        30 of 36 items passed
            fail setup/func/SS: -0.17244 ns, u_stitcher.pos_add[0] to u_stitcher.head_lane_select[5]; 522 of 20735 endpoints
            fail output_setup/func/SS: -0.010722 ns, u_stitcher.g_queue[3].last to out_keep[2]; 2 of 129 endpoints
            fail hold/func/TT: -0.004188 ns, out_valid to u_stitcher.queue_count[0]/SI; 3 endpoints
            fail hold/func/FF: -0.018153 ns, u_stitcher.place[130] to g_history[1].u_history.wdata[249]/SI; 73 endpoints
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 210 pins over; worst tbl_data[120]$_SDFF_PP0_/D 1.154 ns (at most 0.32)
            fail port_buffers: 30 ports meet logic with no buffer or pad between
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.14684 ns (at most 0.0625), 262 of 437 port registers over
            fail slew/func/TT: 141.24 ps (at most 60), u_bankport.read_data[416]$_DFF_P_/CLK; 4 of 8829 pins over
    OPEN  levels       0 of 1 items passed
            fail infl_lane: build/signoff/infl_lane/report.json says OPEN

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - r15
     - r16
   * - Checks passed
     - 19
     - 25
   * - Setup at slow
     - -132.9 ps, 523 endpoints
     - -172.4 ps, 522 endpoints
   * - Hold, worst corner
     - -98.3 ps (slow)
     - -18.2 ps (fast); slow passes
   * - Slew pins over at slow
     - 192
     - 210
   * - Port skew at slow
     - 91.2 ps
     - 146.8 ps
   * - drc, lvs, routing, macros, crossings, rtl
     - fail, pass, fail, fail, fail, fail
     - pass, pass, pass, pass, pass, pass

Sign-off's power for the top read 150.4 mW, against 76.0 mW in r15 on the same bench, which was not traced. Setup is now decided by the top's tree: the worst path's launch flop is clocked 626.4 ps after the clock edge and its capture flop 434.3 ps, a skew of 192 ps against the path, both in the stitcher (flat timing, slow). Hold improved because the lane's views now carry its routed clock and the top's tree was balanced against them. The slews are the faults listed above, which the tree-stage fixes of 290d458 and the ECO stage are for. The port skew is the top's tree again: its port registers in the stitcher sit on the late leaves.

Own checks
----------

``make check-final`` parts on this run's and r14's sign-off folders::

    flat_timing: FAIL worst setup -172.4 ps (func SS), worst hold -30.9 ps (func FF)
    SS: 31705 sinks, insertion 748.4 ps (at most 600), skew 279.1 ps (at most 100)
    TT: 31705 sinks, insertion 598.2 ps (at most 600), skew 233.6 ps (at most 100)
    FF: 31705 sinks, insertion 512.6 ps (at most 600), skew 207.8 ps (at most 100)
    check_outline: PASS lane 53.19%, aspect 1.000; channels 9.99/10.13/9.99 um, 0 instances in them
    slvt_share: PASS worst 1.76% (at most 25%)
    scan_flush: PASS 21 chains, longest 2191 flops, 2275 shifts
    XCHECK PASS: 318 clk and 79 reg_clk samples
    clock_slew: PASS no SDC in constraints sets set_max_transition -clock_path
    ir_budget: PASS worst rail VSS 2.541% at 1.25x peak (at most 3%)

Flat, the four lanes' sinks arrive within 3.4 ps of each other (579.3 to 661.4 ps at slow, against 476.9 to 618.7 ps in r15), so the per-lane buffers did what they were for. The top's own 8,769 sinks spread from 469.3 to 748.4 ps, and the three delay buffers that the tap balance put ahead of the lane split made the lanes later too. The flow's extracted clock figures read 269.2 to 389.2 ps at slow, far below the flat figures from sign-off's extraction (reg_clk's registers read 160 ps in the flow and 539 ps flat); the two extractions were not compared net by net.

What is next
------------

The top's tree from the tree stage, with 290d458's fixes, and the history SRAMs' clock buffers taken off the shared leaf net (a trial of the tree stage and global route in a build folder of its own, with 290d458 and each such buffer beside the shared net's driver, on five threads, read at global route: setup -164.5 ps against -191.6 ps, clk skew 219.7 ps against 250.5 ps at slow, 56 slew violations against 137 and no leaf input among them, but 364.6 ps of clock-pin slew at the SRAMs, which the buffer now reaches over a long wire; that change is not committed, and a second buffer by the SRAM is its likely completion). The tap balance and the tree's checks then need figures that agree with sign-off's extraction, since the flow's own read the clock far earlier. After that, the top's ECO stage for hold, slew and port buffers.
