Top: the flat clock skew by threshold swaps on the clock tree; a rebuild from a clean checkout begun
===================================================================================================

r23 left the top SIGNOFF PASS with one own check failing: the flat clock tree's skew, 123.7 ps at slow and 104.3 ps at typical against 100 ps (95.1 ps at fast passed), with insertion at 600.0 ps at slow (599.97 ps, a sink inside lane 1). This run adds a last step to the top's ECO chain that makes the top's early clock sinks later by threshold swaps on clock buffers, tries it by hand on r23's layout and signs that layout off in full. It also pins each level's thread count in the Makefile, gives the top's ECO rounds a stamp each, and starts ``make signoff`` from a clean clone on an empty build folder.

Where the skew came from
------------------------

A one-off STA script (not kept) dumped every clock pin's late arrival from the flat design as check-clock-tree loads it (``scripts/flat_design.tcl``, sign-off's SPEF of r23). At slow the lanes' sinks lie between 521.1 and 600.0 ps and the top's between 476.2 and 580.6 ps; 845 of the top's 8,769 sinks arrive more than 100 ps before the lanes' latest. They are spread over about 85 drivers: about twenty leaves of the register tree (30 sinks each, 485 to 497 ps), the header's slot and data trees, the stitcher's window gates and its partial-word gates (``g_partial[6]``, 476.2 ps, moved one stage up with the output queue in r23). At typical only ``g_partial[6]``'s eight registers lie more than 100 ps before the lanes' latest sink. The top's own spread at slow (104.4 ps) is over the limit without the lanes, so the top's early sinks have to come later; the paths that they launch have 64 ps of setup slack or more at slow.

Every clock buffer of the top is ``BUFx12f_ASAP7_75t_L``. Its RVT twin has the same footprint and pins. In the same session a leaf of 30 sinks came 13 ps later at slow (8 ps at typical) as RVT, and a lightly loaded buffer under a clock gate 5 ps later. A greedy trial at slow alone (swap the LVT clock cell nearest to the earliest sink, keep the swap unless setup fell below its start) took the top's earliest sink to 502.3 ps with 86 swaps, and setup at slow from +3.8 to +16.3 ps, since the swaps also delay the capture clock of the worst paths.

The step
--------

``flow/eco_clock_vt_infl.tcl`` (456f717) runs after the threshold swaps of r23 (``flow/eco_skew_vt_infl.tcl``) and before the GDS is streamed. ``scripts/clock_floor.py`` first runs the flat check's own script (``scripts/clock_tree.tcl``) on the flow's netlists and SPEF, at SS, TT and FF side by side, and writes for each corner a floor (the lanes' latest sink less 100 ps plus 2 ps) and a ceiling (that latest sink less 2 ps). On r23's layout the flow's files gave the same figures as sign-off's (600.0, 471.8 and 401.0 ps; skew 123.7, 104.3 and 95.1 ps). The step then loads the layout with the SPEF for each corner. While a top sink lies under its corner's floor, the one furthest under takes the LVT clock buffer or clock gate nearest to it on its clock path, and that cell becomes RVT. The trunk, whose 12 cells also drive the lanes, is left alone. A swap goes back if the worst setup or hold slack (any corner) falls below 5 ps or below its value at the step's start, if a clock pin that the cell drives gets more than 50 ps of slew at typical, or if the top's latest sink passes the ceiling. A cell that went back on setup or hold is tried again once either slack has moved. No cell moves and no wire changes, so the SPEF stays valid; only the GDS is streamed again.

Two faults of the first versions were found on r23's layout and mended before the commit:

- The step read arrivals as the last timing update had left them. After a swap that went back, the next reading still had the swap in it. A first run ended reading the earliest sink at 505.8 ps at slow, and the database that it wrote read 498.3 ps in the flat check (skew 101.7 ps). Each reader now updates the timing first.
- A swap that went back stayed back. With the update in place, the second run left 30 sinks between 498.1 and 501.3 ps with no cell left to swap, behind ``clkbuf_leaf_2_clk_regs`` and ``clkbuf_leaf_46_clk_regs``, which had gone back on setup at 3.7 ps (start 3.8 ps) and hold at 3.8 ps (start 3.9 ps). Later swaps took setup to +15.7 ps, so the retry rule above now lets them in.

The committed step, run by hand on r23's final layout (four threads, 26 minutes)::

    eco clock vt: 8769 top sinks of clk, 12 trunk cells left alone
    eco clock vt: top sinks before: slow 476.2 to 580.6 ps, typical 367.6 to 460.3 ps, fast 305.9 to 394.6 ps
    eco clock vt: swaps keep setup above 3.8 ps and hold above 3.9 ps
    eco clock vt: 80 cells swapped, 3 left as they were after a trial, 0 sinks left short (85 tries)
    eco clock vt: top sinks after: slow 502.2 to 582.7 ps, typical 385.8 to 460.3 ps, fast 317.0 to 394.6 ps
    setup_wns_slow_ps 9.0    hold_wns_slow_ps 5.9    hold_wns_typical_ps 9.2    hold_wns_fast_ps 5.8

The 80 cells are 21 leaves of the register tree and two of its inner buffers (``clkbuf_3_0_1``, ``clkbuf_3_1_1``), 33 buffers under the stitcher's window gates (24) and partial-word gates (9), 14 under the header's slot gates, four of its data tree and two leaves of its ``ll_clk`` tree, and two leaves and two delay buffers of the ``clk`` tree: ``clkbuf_leaf_4_clk`` (one of the output queue's two leaves), ``clkbuf_leaf_8_clk``, ``delaybuf_10_clk`` (above both of the queue's leaves) and ``delaybuf_12_clk_split16``. The queue's registers therefore come later too, which is why port skew at slow rises from 32.4 to 37.9 ps below. The three cells left as they were went back on slew (``clkbuf_4_1__f_clk_regs``, ``clkbuf_4_2__f_clk_regs`` and ``clkbuf_0_u_header.data_clk``, 78 to 116 ps at typical on the buffers that they drive).

The flat check's script on the step's netlist, with the flow's SPEF (``scripts/clock_floor.py``'s sessions, on the new netlist)::

    SS: top 8769 sinks, 502.2 to 582.7 ps   CLOCK_TREE SS 31705 600.0 97.7
    TT: top 8769 sinks, 385.8 to 460.3 ps   CLOCK_TREE TT 31705 471.8 86.0
    FF: top 8769 sinks, 317.0 to 394.6 ps   CLOCK_TREE FF 31705 401.0 84.1

The diagnostic STA session of r23 (one corner at a time, loaded as sign-off's timing loads it, sign-off's SPEF of r23, both modes) on the step's database::

    SS: port skew 37.9 ps (r23 32.4), setup +9.0 ps (u_header.bits[1] to cl_len[39]), hold +5.9 ps
    TT: port skew 31.2 ps (r23 29.3), hold +9.2 ps
    FF: port skew 28.4 ps (r23 29.4), hold +5.8 ps (u_resolver.ovr_qry_offset[11] to res_win_qry_offset[21])

The shift mode reads the same slacks. ``scripts/clock_floor.py`` was seen to fail on bad input: with an empty lane SPEF each session stopped on the unannotated nets and the script exited 1 without writing floors, and with a missing SPEF it stopped before starting a session.

Sign-off
--------

The step's database, netlist and DEF replaced r23's in the build folder (SDC and SPEF are r23's, which the step does not change), and the GDS was streamed from the DEF as the Makefile streams it. ``signoff run signoff/infl.toml -j 6 --record`` on that layout (flow scripts of 456f717), in 108 minutes beside the rebuild below. It ended ``SIGNOFF PASS infl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``::

    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk   0.037877 ns (at most 0.0625), u_stitcher.g_queue[3].word[40]$_DFF_P_/CLK at 0.5292, mean 0.4913; 0 of 437 port registers over
          port_skew/func/TT/clk   0.031176 ns, 0 of 437 over
          port_skew/func/FF/clk   0.028427 ns, 0 of 437 over
          slew/func/TT            37.638 ps (at most 60), u_stitcher.odd_source[45]$_DFF_P_/CLK; 0 of 8829 pins over
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.009044 ns, u_header.bits[1]$_SDFF_PP0_/QN to u_header.cl_len[39]$_SDFFCE_PP0P_/D
          hold/func/FF  0.005812 ns, u_resolver.ovr_qry_offset[11]$_DFF_P_/QN to res_win_qry_offset[21]$_DFF_P_/D
    PASS  routing      6 of 6 items passed     0 of 55718 signal nets open, 0 shorts
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed     VDD 1.593 %, VSS 1.6173 % (at most 2)
    PASS  electrical   13 of 13, power 4 of 4 (150.21 mW), grid, placement, macros, parasitics, corners, crossings, rtl, gatesim, mutants, coverage, bench, design, equiv, structure, size, lock, constrained, exceptions, sdc, levels, goals

Setup at slow rose from +3.8 to +9.0 ps on the same header path and hold at fast from +3.9 to +5.8 ps; port skew rose from 32.4 to 37.9 ps at slow, since ``delaybuf_10_clk`` and ``clkbuf_leaf_4_clk`` are among the swapped cells. The run wrote its figures to ``runs/signoff.csv`` (setup, hold and power changed). The layout picture (``runs/infl_route.png``) was drawn again from this GDS; the swaps do not show in it.

Own checks
----------

``make check-final CHECK_JOBS=4`` on this run's folder and the lane's r20 folder::

    flat_timing: PASS worst setup 9.0 ps (func SS), worst hold 5.8 ps (func FF)
    SS: 31705 sinks, insertion 600.0 ps (at most 600), skew 97.7 ps (at most 100)
    TT: 31705 sinks, insertion 471.8 ps (at most 600), skew 86.0 ps (at most 100)
    FF: 31705 sinks, insertion 401.0 ps (at most 600), skew 84.1 ps (at most 100)
    clock_tree: PASS insertion/skew ps SS 600/98, TT 472/86, FF 401/84
    clock_slew: PASS no SDC in constraints sets set_max_transition -clock_path, so there is no limit to hold
    check_outline: PASS lane 53.28%, aspect 1.000; channels 10.08/9.94/10.08 um, 0 instances in them
    slvt_share: PASS worst 8.37% (at most 25%)
    ir_budget: PASS worst rail VSS 2.491% at 1.25x peak (at most 3%)
    scan_flush: PASS 21 chains, longest 2191 flops, 2275 shifts
    XCHECK PASS: 318 clk and 79 reg_clk samples
    8 passed, 0 failed

The flat clock tree passes at every corner for the first time, and its pending row is removed; ``signoff/pending`` now holds no row. Its margins are small: insertion at slow is 599.97 ps (the lanes' latest sink, which the step does not move) and skew 97.7 ps. The earliest sink at slow is now ``u_header.ll_len[829]`` (502.2 ps), just over the step's floor of 502.0 ps; the latest is ``u_lane1/u_sync.entry_ptr[891]`` (599.97 ps), as in r23.

The Makefile
------------

Each level's flow now runs at a fixed thread count (cc5a319): the lane at eight, as r20 was built, and the top at twelve, as r21 to r23 were. ``THREADS`` sets only the sign-off runs' jobs. The top's ECO chain, one rule until now, has a stamp and a kept layout for each round (075c692, ``scripts/eco_snapshot.sh``), so that a chain cut short, as by the end of a session, goes on from the last round that finished, and a round reruns only when its own scripts or an earlier round's result change. The new step is the chain's last round (456f717).

The rebuild from a clean checkout
---------------------------------

A clean clone of the repository at cc5a319, with ``build`` linked to an empty folder, started ``make lane-finish`` and ``make top-synth`` side by side. The clone was then moved to 075c692 and 456f717, which change no rule or script of a stage that had run (the stamps hold the inputs' content, and make left those stages alone), and a script of the session (not kept) went on: ``make lane`` (the lane's ECO stage and views) beside ``make top-cts build/infl/groute.odb``, then ``make top`` (route, finish, ECO rounds) and ``make signoff THREADS=14`` (views, both sign-off runs, the own checks). The first sign-off run above ran beside it on six jobs, which slowed both.

The lane repeated r20 figure for figure::

    synthesis: same cell report as r20 (18,846 logic cells)
    global route: setup_wns_slow_ps 16.8, hold_wns_fast_ps 7.7, no overflow
    detailed route: 11,615  2,034  1,530  113  50  1  0 violations, 2 h 09 min on eight threads (r20: 1 h 49 min alone)
    finish: setup_wns_slow_ps 31.4, hold_wns_slow_ps 20.7, hold_wns_fast_ps 4.2
    ECO: 100 new or moved cells, 1,611 nets to reroute (0 without guides); 6,662  1,086  835  9  0 violations
    ECO report and clock report: line for line r20's (setup_wns_slow_ps 32.1, hold_wns_fast_ps 6.7)

The lane's final netlist and DEF are byte for byte r20's, and so are its final LEF and its three Liberty views, which sign-off and the top read (same MD5). Its GDS has the same size and differs in 976 bytes, all of them in the date stamps of the library and structure headers (a one-off comparison of the records that hold them). The lane's early views, which the top is placed, clocked and routed against, are also r20's byte for byte. The top's synthesis cell report, placement summary, tree-stage summary and clock report, and global-route summary are line for line r21's.

The top's detailed route repeated r21's as well: 21,234, 3,571, 2,571, 113, 1 and 0 violations in six passes, 1 h 14 min on twelve threads beside the runs above (r21: 1 h 01 min), with the stage's report line for line r21's. The finish stage's report is line for line r21's too. The first ECO round then departed from r21's by a little: it rerouted 9,674 nets where r21's first round rerouted 9,670, and its first pass found 20,212 violations where r21's found 20,090. The likely cause, not traced, is ``flow/eco_access_infl.txt``, whose list of cells without pin access was filled from later rounds of r21 and now seeds the first round too. The round routed clean in six passes (20,212, 1,343, 847, 26, 0) in 1 h 11 min on twelve threads (peak 36.5 GB), with setup -1.5 ps at slow on the same header path as r21's first round and hold -15.7 ps at fast (r21: -17.6 ps), both for the later rounds to repair; the latest clock pins read 639.6 ps at slow (r21: 640.7 ps). The round's stamp and kept layout are in the build folder. The session ended during the second round; the rounds from the second on, the views, both sign-off runs and the own checks come in the next session, on a top that is no longer r21's to the wire. The stamps of every finished stage stay in the build folder, so the next session's ``make signoff`` in the same clone goes on from there.

The top's views
---------------

``make views`` writes the top's LEF and a Liberty view for each corner, each in an OpenROAD session of its own (``flow/abstract.tcl`` with one corner loaded). Until now only the fast corner had been tried, on r21's layout. The same script, run by hand with the Makefile's settings for each corner in turn on r24's signed-off layout (into a scratch folder, so that the build folder's files stayed as signed off), wrote ``infl.lef`` and ``infl_slow.lib``, ``infl_typical.lib`` and ``infl_fast.lib`` in about two minutes each, with exit 0. Each view carries its own corner's delays: the rise delay of ``out_data[0]`` at the smallest load is 881.4 ps at slow, 652.6 ps at typical and 526.1 ps at fast. The views were not checked beyond that, and ``make views`` itself has not run; it runs in the rebuild.

Power at the top
----------------

r23's sign-off power (150.2 mW at typical on the peak run) splits, in its per-instance table, into 18.0 mW for the top's own cells and 20.4 mW for its eight SRAMs (the four history macros 10.9 mW, the four input banks 9.5 mW); the remaining 111.9 mW is the four lanes', which the table lists at zero and the totals carry as macro power (132.3 mW with the SRAMs). That is about 28 mW a lane on the top's run, against 18.47 mW on the lane's own peak run (r20). Why the lanes draw more on the top's workload than on their own was not traced.
