Shift hold from the test pins into reg_clk's cells, and the top's sign-off on the new RTL
========================================================================================

r27 left the top's layout of the RTL of 024cf53 at the end of its ECO chain and a partial sign-off run that failed crossings and electrical. This run adds the one hold check that shift still lacked, takes the top's ECO chain again from the hold round with the test-port buffers, and signs off the top in full. RTL of 024cf53; the lane is r25's (flow and sign-off of eec567f), unchanged; the top's flow and constraints of 492b51f.

The missing hold check
----------------------

In ``constraints/infl.shift.sdc`` up to 2b4c9b1, ``scan_en`` and ``test_mode`` had their input delays against ``clk`` only, and the crossing's ``set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]`` removed every hold check from them into a ``reg_clk`` cell. The tester steps both clocks together in shift and may change both pins at a shift edge, so a change at 0 ns reaching the SE pins of chain 20 was never checked. A session of our own (not kept) on r27's sign-off files, flat, with the shift FF corner and the shift SDC given the new line below, read hold from ``scan_en`` to ``u_regs.held_addr[7]``'s SE pin at -18.3 ps (reference register's clock at 85.6 ps, the flop's at 110.2 ps) and setup on the same paths at +5,231 ps.

7a3cd7a adds ``set_input_delay -min 0 -add_delay`` against ``reg_clk`` (referenced to a ``reg_clk`` port register, as the other budgets are) for both pins in the shift SDC, and the same line in a new ``constraints/infl.eco.sdc``, which the top's rounds from the hold round on read on top of the flow SDC, so that the hold round repairs such misses. The stages before it keep the flow SDC, which is hashed into the top's place and tree stamps. 492b51f mends the hold round's port-buffer condition, which closed one bracket too many and stopped the round's first start.

The hold round and the rounds after it
--------------------------------------

From the clock threshold step's layout of r27 (its kept snapshot), ``make top`` ran the hold round, the rebuild from the DEF, the setup step, the clock threshold step and the final GDS (flow of 492b51f, twelve threads):

- Hold round (``flow/eco_hold_infl.tcl``): ``scan_en`` meets 20 loads (a hold buffer and 19 SE pins of ``reg_clk``'s chain) and gets ``scan_en_port_buffer``; ``test_mode`` meets one buffer and keeps its net. 23 endpoints had hold misses, 13 hold buffers went in, ``g_history[1].u_history.wdata[154]`` was shifted by a site for pin access, and 346 nets were rerouted (15 new or moved cells, 303 nets beside them, all with guides). One start, four passes (1,392, 292, 237, 0 violations), about an hour, peak 37 GB. Flow timing after it: setup -48.2 ps at slow (total -319.8 ps), hold +18.1, +10.0 and +3.1 ps at slow, typical and fast.
- Rebuild from the DEF (``flow/relink_infl.tcl``): the same figures.
- Setup step (``flow/eco_skew_vt_infl.tcl``): 104 cells on the failing paths to SLVT; setup +0.2 ps at slow, hold unchanged.
- Clock threshold step (``flow/eco_clock_vt_infl.tcl``): window 484.3 to 580.3 ps at slow from ``scripts/clock_floor.py``; 153 top sinks over the ceiling before the swaps. Faster thresholds on nine cells of history SRAMs 0 and 2's clock feeds and delay cells and on eight buffers lower in the register tree stayed; each on the shared upper levels of the register tree (``clk_top_tap`` down to ``clkbuf_3_5_1_clk_regs``) took setup to between -0.1 and -5.3 ps and went back. The latest sink stayed 2.0 ps over the ceiling and the step kept it as its ceiling. 37 cells swapped in all.

The step's report on the final SPEF::

    setup_wns_slow_ps 0.3   hold_wns_slow_ps 18.1   setup_wns_typical_ps 171.5   hold_wns_typical_ps 10.0   setup_wns_fast_ps 250.0   hold_wns_fast_ps 3.2
    clk      slow      8773 pins, insertion  484.3 to  582.3 ps, skew  97.9 ps, clock-pin slew  52.1 ps
    clk      typical   8773 pins, insertion  374.0 to  456.7 ps, skew  82.8 ps, clock-pin slew  46.6 ps
    clk      fast      8773 pins, insertion  311.0 to  385.8 ps, skew  74.8 ps, clock-pin slew  45.9 ps
    reg_clk  slow        68 pins, insertion  142.2 to  166.9 ps, skew  24.7 ps

``make top`` ended at 10:03 with the final GDS and the final DEF checked against the lanes' metal (``--expect-none``), and ``make views`` ran after it (4 minutes, one corner a session).

Sign-off
--------

``signoff run signoff/infl.toml -j 14 --record`` on that layout (flow, constraints and sign-off configuration of 492b51f; ``signoff/pending`` empty), 76 minutes::

    PASS  lock, size, design, equiv, structure, bench 16 of 16, coverage 12 of 12, gatesim 24 of 24, mutants, lvs 7 of 7, rtl,
          grid, placement, crossings 8 of 8, drc 3 of 3, electrical 13 of 13, parasitics, slack 36 of 36, corners, macros,
          constrained, clocks 16 of 16, exceptions, sdc, power, ir, routing 6 of 6, levels, goals
    SIGNOFF PASS infl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of its items:

.. list-table::
   :header-rows: 1

   * - Item
     - r28
   * - Setup, func, SS / TT / FF
     - +0.3 ps (``u_stitcher.fetch_entry[176]`` to ``u_stitcher.pos_add[3]``) / +182.4 / +261.9 ps
   * - Hold, func, SS / TT / FF
     - +18.1 / +13.2 / +3.2 ps (FF: ``u_stitcher.track_slot[1]`` to ``track_slot[3]``)
   * - Setup, shift, SS / TT / FF
     - +304.5 / +598.3 / +758.6 ps
   * - Hold, shift, SS / TT / FF
     - +18.1 / +10.5 / +3.2 ps; TT's worst is ``scan_en`` to ``u_regs.held_addr[7]``'s SE pin
   * - ``scan_en`` to ``reg_clk``'s SE pins, hold in shift (from the reports' listed paths)
     - +19.7 ps SS, +10.5 ps TT, +3.7 ps FF (r27's layout, own session: -18.3 ps at FF)
   * - Port skew, func, clk (62.5 ps)
     - 39.5 / 27.3 / 28.6 ps, 0 of 435 port registers over
   * - Clock-pin slew, typical (60 ps)
     - 46.6 ps
   * - IR drop, VDD / VSS (2%)
     - 1.587% / 1.613%, at ``u_lane2``
   * - Power, peak run, TT
     - 150.16 mW (SRAMs 132.26 mW)
   * - Electrical
     - 0 pins over slew or capacitance; 0 ports meet logic with no buffer
   * - Routing, DRC, LVS
     - 0 of 56,839 nets open, 0 shorts, 0 violations; 258 rules run, 0 violations; lvs 7 of 7

The hold check that this run adds is among sign-off's: the shift reports list ``scan_en`` (clocked by ``reg_clk``) as the start point of the worst ``reg_clk`` hold paths. None of the listed paths starts at ``test_mode``. A flat session of our own on the same files (``scripts/flat_design.tcl`` in shift at FF, then ``report_checks -from`` each test pin to each clock, not kept) finds no path from ``test_mode`` to any ``reg_clk`` endpoint, for setup or hold; its hold into ``clk``'s cells is +36.4 ps at the least (the history SRAMs' ``ce_in``). It reads ``scan_en`` to ``u_regs.held_addr[7]``'s SE pin at +3.74 ps, as sign-off does, and ``scan_en``'s setup into ``reg_clk``'s cells at +5,227 ps.

Own final-layout checks
-----------------------

``make check-final`` on the two sign-off folders (this run's top, r25's lane), 11 minutes, 8 passed, 0 failed::

    flat_timing:   PASS worst setup 0.3 ps (func SS), worst hold 3.2 ps (func FF); shift SS +304.5 / +18.1, shift FF +758.6 / +3.2 ps
    clock_tree:    PASS 31,709 sinks; insertion/skew SS 582.3/98.0, TT 456.7/82.8, FF 385.8/74.8 ps (600, 100)
    clock_slew:    PASS no SDC sets set_max_transition -clock_path, so there is no limit to hold
    check_outline: PASS lane 53.55%, aspect 1.000; channels 10.03/10.03/10.03 um, 0 instances in them
    slvt_share:    PASS lane 0.34%, top's own 8.61%, whole 3.42% (25%)
    ir_budget:     PASS VDD 2.463%, VSS 2.481% at 1.25 times peak (3%)
    scan_flush:    PASS 21 chains, longest 2,191 flops, 2,275 shifts
    xcheck:        PASS 318 clk and 79 reg_clk samples

This is the first flat run with all four SRAM masters derated by 10%. Flat setup and hold equal the top's own sign-off figures (+0.3 and +3.2 ps).

The flat session's log held 1,316 warnings (``object 'NULL' not found``) from its parasitics step: of the 1,355 drivers that ``report_parasitic_annotation`` lists as unannotated, 1,316 are outputs on no net (the clock trees' dummy-load inverters), and the step handed their empty net to ``get_pins``. The step now names such outputs and counts them, checks that it parsed as many drivers as the report states, and fails on any partly annotated net. On these files it prints ``1355 unannotated drivers, 1316 of them outputs on no net, 0 driving inputs``; with lane 3's SPEF left out it stops (``533 drivers have partly annotated nets``). ``check-flat-timing`` and ``check-clock-tree`` ran again with it and gave the same figures (every session prints the line above).

Picture
-------

``infl_route.png`` is the top's final GDS of this run (``scripts/gds_png.py``), as signed off.

Not run
-------

``make signoff`` and ``make views`` from a clean checkout. The lane was not laid out or signed off again: its inputs have not changed since r25.
