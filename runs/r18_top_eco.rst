Top ECO on the finished layout
==============================

The top's ECO stage ran for the first time, on r16's finished layout (RTL 10cb2c9, layout from the scripts of a3f1dcd), with the scripts of commit c783d33. It mends the top's clock tree, buffers the ports, gives each tie load its own cell, lays reg_clk's feed from its port, repairs slew and hold, and reroutes what it touched. The lane is unchanged (its finish stage of r13); its fourth ECO attempt was stopped (below).

The stage was run as the Makefile's rule for ``build/infl/eco.done`` runs it (``scripts/eco_run.sh build/infl`` with ``HOLD_MARGIN=10`` and the lane's views, then ``scripts/stream_gds.py``), but outside make and on six threads, since the top's stage stamps in the build folder do not match one commit (r16).

Timing as sign-off reads it
---------------------------

Up to r16 the flow's reports after routing, and the lane's timing views, were timed on ``extract_parasitics`` as annotated within the session. The same extraction, written to SPEF and read back (as sign-off reads it), gives much later clocks and less slack. Both figures below are from one database, the lane's finished layout of r13, at slow, in one session::

    extract_parasitics: 5734 pins mean 184.6 min 151.4 max 203.6     worst setup +288.1 ps
    read_spef:          5734 pins mean 238.8 min 196.3 max 274.9     worst setup  +68.2 ps

The second equals the lane's sign-off figure (+68.2 ps, r14). The SPEF files themselves are the same as sign-off's (r16's top: the flow's ``final.spef`` and sign-off's ``parasitics/SS.spef`` differ only in their date line). So the views (``flow/abstract.tcl``), the detailed route's and the finish stage's reports (``flow/droute.tcl``, ``flow/finish.tcl``) and the ECO now write the SPEF and read it back, for each corner. The lane's views were written again (one corner a session, as before): their clock-tree paths at slow went from 131.9 to 193.9 ps to 168.4 to 261.9 ps. r16's tap balance, done from the old views, had put three delay buffers ahead of the lanes that they did not need.

With the SPEF read back, the ECO's first report on r16's layout (``eco_before``) gives sign-off's figures::

    setup_wns_slow_ps -172.4     hold_wns_typical_ps -6.4     hold_wns_fast_ps -23.5
    clk      slow      8773 pins, insertion  469.3 to  748.4 ps, skew 279.1 ps

against r16's finish report of +62.5 ps setup and 269.2 to 389.2 ps of clock.

The top's clock tree
--------------------

The tree's buffers at slow, from r16's SPEF in one session (a one-off STA script, not kept in the repository), showed where the spread comes from. The registers on the builder's register tree had a median of about 520 ps. The late end was the stitcher's gated registers: the tree builder had put 20 delay buffers (``delaybuf_*_clk``) ahead of the clock gates, balancing them on its own estimates, and routed they came out late: the last buffers of the gated trees read 639 to 747 ps for ``g_partial``, 603 to 689 ps for ``g_queue`` and 502 to 701 ps for ``g_recent``. The leaves under the history SRAMs' clock buffers (``clknet_4_11_0_clk_regs``) came next, at 606 to 626 ps.

``flow/eco_clock_infl.tcl`` takes a delay buffer out where every sink below it is later than the median of the top's sinks by more than the buffer's own delay, from the root down, so that none ends up before the median. Each SRAM's clock buffer is then fed by a new buffer beside the driver of the net it hung on, on that driver's input, so that the SRAM keeps the leaves' depth and the leaf net loses the long stub::

    eco clock: 8769 top sinks 469.3 to 748.4 ps, median 524.2; lanes 593.4 to 596.8 ps at slow
    eco clock: clk_delay_1 out (17.7 ps; 4 sinks, the earliest 69.2 ps after the median)
    eco clock: clk_delay_2 out (16.4 ps; 4 sinks, the earliest 51.5 ps after the median)
    eco clock: clk_delay_3 out (16.4 ps; 4 sinks, the earliest 35.1 ps after the median)
    eco clock: delaybuf_9_clk out (24.9 ps; 684 sinks, the earliest 47.7 ps after the median)
    eco clock: delaybuf_8_clk out (43.2 ps; 484 sinks, the earliest 119.2 ps after the median)
    ... seven more delaybuf_*_clk out
    eco clock: 12 delay buffers out
    eco clock: 8 SRAM clock buffers fed from one level up

The rest of the stage::

    eco: 30 port buffers
    [INFO RSZ-0042] Inserted 102 tie TIELOx1_ASAP7_75t_L instances.
    eco: 5 reg_clk feed buffers moved onto the line from the port to clkbuf_0_reg_clk
    slew repair on the extracted wires: 397 violations, 163 resized, 149 buffers
    slew repair on placement estimates: 95 violations, 11 resized, 36 buffers
    [INFO RSZ-0032] Inserted 405 hold buffers.        (10 ps margin, worst +10.0 ps after repair)
    eco: 909 new or moved cells, 9559 nets beside them to reroute
    eco: 11218 nets to reroute
    violations after each pass: 26,817  1,846  1,112  30  12  12  0

The detailed route took 1 h 45 min on six threads (peak 32.9 GB).

Three runs of the stage stopped before this one, and each mended a fault of the script: with a 20 ps hold margin, hold repair wanted more than 5% of the cells in buffers (3,278, RSZ-0060), since the tree's change moved the stitcher's scan paths; the placer's padding could not look up the new buffers' names, which kept the SRAMs' escaped brackets; and the first route was killed for memory (31 GB beside the lane's ECO). The top's ECO now repairs hold with 10 ps in hand (flat timing read hold 7.4 ps below the top's own timing on the same path of r16) and up to 12% buffers.

Result, from the ECO's report (SPEF read back for each corner)::

    setup_wns_slow_ps -181.0     setup_tns_slow_ps -14954.7
    hold_wns_slow_ps 0.7         hold_wns_typical_ps -11.9    hold_wns_fast_ps -20.3
    clk      slow      8773 pins, insertion  454.0 to  593.5 ps, skew 139.4 ps, clock-pin slew 148.3 ps
    clk      typical   8773 pins, insertion  356.8 to  472.9 ps, skew 116.2 ps
    clk      fast      8773 pins, insertion  301.8 to  412.2 ps, skew 110.4 ps
    reg_clk  slow        68 pins, insertion  208.4 to  244.3 ps, skew  35.9 ps

.. list-table::
   :header-rows: 1

   * - Top, slow, SPEF read back
     - r16 (finish)
     - r18 (ECO)
   * - clk insertion, skew (lanes from their views)
     - 469.3 to 748.4 ps, 279.1 ps
     - 454.0 to 593.5 ps, 139.4 ps
   * - Setup WNS, TNS
     - -172.4 ps, -21,046 ps
     - -181.0 ps, -14,955 ps
   * - Hold, worst (fast)
     - -23.5 ps
     - -20.3 ps
   * - Slew pins over 0.32 ns (flow)
     - 210 at sign-off, worst 1.154 ns
     - 63, worst 0.404 ns
   * - reg_clk insertion
     - 510.3 to 548.0 ps
     - 208.4 to 244.3 ps

The worst setup path now ends at a history SRAM's address, launched at 554.6 ps from ``u_stitcher.pos_add[1]`` and captured at 413.9 ps: the SRAM, fed one level up, is now clocked about 110 ps ahead of the registers' median, and the path's data take 1,147 ps with a 118 ps hold buffer in them. In r16 the same SRAM hung one level lower and the launch was the late leaf. The stitcher's other long paths (``pos_add`` to ``head_lane_select``) remain. Hold misses are in the stitcher (``g_recent`` and ``g_partial`` to ``g_queue``), between registers that the tree's change moved. 48 of the 63 slews are the loads of one stitcher net at 0.39 ns, which the slew repair did not split.

Lane ECO, fourth attempt
------------------------

The lane's ECO ran in a folder of its own on six threads, with the two cells that r17's router could not reach listed from the start (``flow/eco_access_infl_lane.txt``) and slew repaired on the extracted wires first. It added 66 port buffers and 16 hold buffers and rerouted 1,206 nets. Its route went 4,375, 874, 747 violations in three passes (r17: 4,395, 808, 721) and was stopped at 08:23 during the fourth, since the top's route beside it needed the memory (44 of 47 GB in use). The lane stays at its finish stage; its three misses stay pending with r14's figures.

Sign-off run
------------

``signoff run signoff/infl.toml -j 14 --record`` on the layout above, with ``signoff/pending`` as in the commit that carries this record (scripts of c783d33), in 77 minutes. It ended ``SIGNOFF OPEN infl (not signed off): 25 passed; open: slack, clocks, electrical, levels``. drc (3 of 3), lvs (7 of 7), routing, macros, crossings, rtl, placement, power, ir, parasitics, corners, constrained, sdc and exceptions pass. The misses::

    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.18099 ns, u_stitcher.pos_add[1]$_SDFF_PN0_/QN to g_history[1].u_history.u_macro/addr_in[1]; 355 of 20735 endpoints miss, by 14.9 ns in all
            fail hold/func/TT: -0.011856 ns, u_stitcher.g_recent[2].value[6]$_DFF_P_/QN to u_stitcher.g_recent[0].value[0]$_DFF_P_/SI; 1 of 20729 endpoints
            fail hold/func/FF: -0.020252 ns, the same path; 10 of 20729 endpoints miss, by 0.06938 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 63 pins over; worst u_stitcher.stop_payload[10]$_DFF_P_/D 0.4043 ns (at most 0.32)
            (port_buffers passes: 0 ports meet logic with no buffer or pad between)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 142.47 ps (at most 60), u_bankport.read_data[416]$_DFF_P_/CLK; 4 of 8829 pins over
            (port_skew/func/SS/clk passes: 0.051662 ns, at most 0.0625)
    OPEN  levels       0 of 1 items passed
            fail infl_lane: build/signoff/infl_lane/report.json says OPEN

The shift-mode items read the same as func. The sign-off figures equal the ECO's own report to the tenth of a picosecond, now that both read the same SPEF the same way.

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - r16
     - r18
   * - Checks passed; open
     - 25; slack, clocks, electrical, levels
     - 25; slack, clocks, electrical, levels
   * - Setup at SS
     - -172.4 ps, 522 endpoints, 21.0 ns in all
     - -181.0 ps, 355 endpoints, 14.9 ns in all
   * - Output setup at SS
     - -10.7 ps
     - passes
   * - Hold, TT / FF
     - -4.2 ps (3) / -18.2 ps (73)
     - -11.9 ps (1) / -20.3 ps (10)
   * - Slew pins over at SS, worst
     - 210, 1.154 ns
     - 63, 0.404 ns
   * - Unbuffered ports
     - 30
     - 0
   * - Port skew at SS (clk)
     - 146.8 ps, 262 of 437 over
     - 51.7 ps, passes
   * - Clock-pin slew at TT
     - 141.2 ps, 4 pins
     - 142.5 ps, 4 pins
   * - Power
     - 150.4 mW
     - 150.2 mW

Own checks
----------

``make check-flat-timing``, ``check-clock-tree``, ``check-outline``, ``check-slvt``, ``check-ir-budget``, ``check-clock-slew``, ``check-scan-flush`` and ``check-xcheck-final``, each on its own, on this run's sign-off folder and r14's for the lane::

    flat_timing: FAIL worst setup -181.0 ps (func SS), worst hold -20.3 ps (func FF)
    SS: 31705 sinks, insertion 611.3 ps (at most 600), skew 157.3 ps (at most 100)
    TT: 31705 sinks, insertion 478.9 ps (at most 600), skew 122.2 ps (at most 100)
    FF: 31705 sinks, insertion 412.2 ps (at most 600), skew 110.4 ps (at most 100)
    check_outline: PASS lane 53.19%, aspect 1.000; channels 9.99/10.13/9.99 um, 0 instances in them
    slvt_share: PASS worst 1.80% (at most 25%)
    ir_budget: PASS worst rail VSS 2.540% at 1.25x peak (at most 3%)
    clock_slew: PASS no SDC in constraints sets set_max_transition -clock_path
    scan_flush: PASS 21 chains, longest 2191 flops, 2275 shifts
    XCHECK PASS: 318 clk and 79 reg_clk samples

Flat at SS, the top's own sinks now span 454.0 to 584.5 ps (r16: 469.3 to 748.4) and the lanes 528.9 to 611.3 ps (r16: 579.3 to 661.4). Flat hold is now the same as the top's own (-20.3 ps; r16: -30.9 against -18.2), since the lane's views are now timed on its SPEF read back. The earliest sink is a bank SRAM (``g_bank[1]``, 454.0 ps), the latest a lane's sync window.

What is next
------------

- The SRAMs fed one level up came out early (the bank SRAMs at 454 ps, the history SRAM of the worst path at 414 ps against a median near 520 ps), which was not traced further in this run. A delay cell in each feed, sized from the extracted arrival, or the feed taken from the leaf's own input net again with a second buffer by the SRAM, is the next change; it also helps the worst setup path, whose capture is that SRAM.
- The stitcher's ``pos_add`` paths take about 1.15 ns of data at SS with a 118 ps hold buffer in them; after the tree, repair of the top's setup on the extracted wires (left out of the ECO since r13 for its run time) is to be tried, bounded.
- The tree stage, at the next rebuild of the top, should take the builder's delay buffers out by the same rule, on the tree stage's estimates, since the late gated trees came from them.
- The lane's ECO needs a run of its own, without the top beside it.
