Lane rebuilt on the fixed control, ECO and sign-off
===================================================

The overrun suite (c078da3) hung the lane in its drain phase, and the control was fixed in f283d7e (design review row T1). The lane was signed off on the RTL before the fix (r19), so its layout was built again from synthesis, through the ECO stage, and signed off again. The build folder was empty at the start, so everything here was rebuilt from the commit. The flow is unchanged since r19.

The rebuild ran through make (``make lane THREADS=8``) at commit 8f3b62b, whose RTL and flow are those of f283d7e. The views were written one corner a session, as the Makefile does.

Repeatability
-------------

Before the fix was found, the lane was rebuilt on the old RTL on a freshly installed machine with the same command. That run gave r12's figures again: setup +68.8 ps and hold +7.3 ps at global route, and 11,286, 2,258, 1,585, 132, 32 and 2 violations in the first six passes of the detailed route. It was stopped there because the RTL had changed, and its log was not kept. So the flow repeats exactly at eight threads across machines, and the figures below differ from r19's only because of the RTL.

Synthesis to the ECO
--------------------

The fix takes the chunk's head out of two 9-bit subtractions, and synthesis gives 18,846 logic cells (5,731 flops, 147 clock gates) against 19,036 at r01 and 18,900 for the same flow just before the fix. The outline of r08 is kept (53.2% at the finish stage).

Global route had no overflow, with setup +16.8 ps at slow and hold +7.7 ps at fast. The detailed route reached no violations in its seventh pass, in 1 h 49 min on eight threads (peak 14.3 GB)::

    violations after each pass: 11,615  2,034  1,530  113  50  1  0
    Total wire length = 181747 um, total number of vias = 283963

The finish stage's figures, with the SPEF read back::

    setup_wns_slow_ps 31.4     hold_wns_slow_ps 20.7     hold_wns_fast_ps 4.2
    clk      slow      5734 pins, insertion  218.7 to  289.0 ps, skew  70.3 ps, clock-pin slew  47.5 ps

The ECO stage repeated r19's course. It added 67 port buffers, 4 slew buffers and 28 hold buffers, and rerouted 1,611 nets in 1 h 06 min (peak 14.8 GB)::

    violations after each pass: 6,662  1,086  835  9  0
    setup_wns_slow_ps 32.1     hold_wns_typical_ps 14.0     hold_wns_fast_ps 6.7
    clk      slow      5734 pins, insertion  218.9 to  292.0 ps, skew  73.1 ps, clock-pin slew  47.6 ps
    clk      typical   5734 pins, insertion  156.0 to  219.5 ps, skew  63.5 ps, clock-pin slew  42.8 ps

The hold repair aims at 10 ps, and the reroute left 6.7 ps at fast. The worst setup path is the same as r19's, ``tok_wr_ptr[2]`` to the token buffer's write data. It has 32.1 ps of slack against 67.4 ps. Why it has less was not traced, because the netlist and the placement differ throughout.

Sign-off
--------

``signoff run signoff/infl_lane.toml -j 8 --record`` on the ECO's layout, in about 12 minutes, with ``signoff/pending`` holding no lane row::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS infl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at slow is +32.1 ps (``tok_wr_ptr[2]`` to the token buffer's write data), hold +6.7 ps at fast (in the sync window's scan path), the static drop 0.376% on VSS and 0.386% on VDD at the dist table (limit 0.4%), clock-pin slew 42.8 ps at typical (limit 60), and power 18.47 mW on the peak run. The mutants check catches 28 of 30 and 17 of 20 control mutants, with the survivors that the README lists. The run wrote 16 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Lane
     - r19 (RTL 10cb2c9)
     - r20 (RTL f283d7e)
   * - Logic cells at synthesis
     - 19,036
     - 18,846
   * - Detailed-route passes, time
     - 7 (r13), 2 h 6 min
     - 7, 1 h 49 min
   * - ECO reroute passes, time
     - 6, 1 h 23 min
     - 5, 1 h 06 min
   * - Setup at slow (sign-off)
     - +67.4 ps
     - +32.1 ps
   * - Hold, worst corner (sign-off)
     - +7.8 ps
     - +6.7 ps
   * - Clock at slow (ECO report)
     - 225.0 to 302.6 ps, skew 77.6 ps
     - 218.9 to 292.0 ps, skew 73.1 ps
   * - Static drop VSS, VDD
     - 0.379%, 0.389%
     - 0.376%, 0.386%

The top's clock at global route
-------------------------------

The top was not rebuilt on the new lane in this run. Its floorplan, power grid and placement were run through make on the lane's finish-stage views (``build/infl/place.odb``, setup -1.0 ps at placement), and the tree stage and global route were then run by hand on three threads each, from copies of that placement in folders of their own, once with the committed scripts and once with the change below. A first reading, on views taken from the lane's global route, broke the top's clock sinks at slow into groups (a one-off STA script, not kept in the repository).

The trunk and the lanes. In the first reading, from the port in the southwest corner, the clock passes five trunk buffers to the split under the lane row (260 ps at slow), then the split, the east or west buffer and each lane's own buffer, and reaches the lanes' pins at 425.7 to 430.6 ps. The lane's own tree adds 163.9 to 249.7 ps (its finish-stage views), so the lanes' sinks alone span about 590 to 680 ps. Each buffer costs 27 to 44 ps and each 100 to 120 um of trunk wire 20 to 40 ps.

The lane's own spread. On the lane's finished layout with its SPEF read back, the 5,734 sinks arrive at 218.7 to 289.0 ps at slow, median 247.8 ps. The late end is the sync window's gated entries (``g_entry[*].entry_clk``, up to 289.0 ps), and the early end is the fetch unit's slot gates (``g_slot[*].slot_clk``, from 218.7 ps). Every other group lies between 230 and 257 ps, so most of the lane's 70 ps comes from two families of gated subtrees. A late entry's clock passes two of the builder's delay buffers (``delaybuf_10_clk``, ``delaybuf_6_clk``) ahead of its gate, and then a wire of about 50 um from the gate at (60, 87) to its leaf buffer at (38, 60). An early slot's clock passes no delay buffer. The rule of the change below, tried at the lane's tree stage from its placement (by hand, four threads), took out none of the lane's 15 delay buffers, because each of those buffers also feeds gates that are not late. The lane's tree stage and global route repeated the make run's figures exactly at four threads.

The top's own sinks. At global route with estimated lane views, the SRAMs (587.5 to 636.1 ps) and the header's slot gates came first, and the stitcher's gated trees last (686 to 761 ps), behind five to seven ``delaybuf_*`` buffers that the builder adds to balance its gate tree on its own estimates before the gates go back to their placed sites. The five worst setup paths (-159.9 to -162.9 ps) all start at ``tok_data_stitch_q[32]``, launched at 651.8 ps and captured at 535 to 548 ps. The ``-balance_levels`` option of the tree stage does nothing in this OpenROAD (CTS-0132, obsolete), and the builder's latency balancing is on by default.

The change. The ECO's rule for the tree (r18) now also runs at the tree stage, on placement estimates: a builder delay buffer goes where every sink below it is later than the median of the top's sinks by more than the buffer's delay, and an SRAM more than 20 ps before the median gets delay buffers ahead of its feed. With the lane's finish-stage views, 8 of 21 delay buffers went, and 9 delay buffers went ahead of 6 SRAM feeds. Both runs start from the same placement::

                         committed scripts        with the change
    tree stage, slow     560.8 to 662.4 ps        567.5 to 668.4 ps   (placement estimates)
    global route, before repair
      setup, slow        -404.5 ps                -234.7 ps
      hold, slow         -236.9 ps                -43.0 ps
      clk skew, slow     488.5 ps                 228.3 ps
      clock-pin slew     384.1 ps                 110.3 ps
    global route, after repair
      setup, slow        (stopped, see below)     -154.7 ps
      hold, fast                                  -8.7 ps
      clk, slow                                   591.7 to 754.3 ps, skew 162.5 ps
      overflow                                    0

The run with the committed scripts was stopped in its hold repair, which had found 2,249 endpoints at -248.1 ps and stayed in its first iteration for over an hour.

The change went into the tree stage after this run (578a0ca), and make then ran the top's tree stage and global route with it on eight threads (``make build/infl/groute.odb THREADS=8`` at bcc1ece). Its reports are the same as the trial's, line for line, so the top's tree stage and global route also repeat across thread counts. The top was not taken to detailed route, since its setup at global route is far from met. Its worst path is not mainly a clock fault::

    tok_data_stitch_q[25] (launch clock 616.0 ps) to u_stitcher.outstanding[1] (capture 575.0 ps)
    data 1,344 ps through 30 cells, three of them wire buffers of 84 to 98 ps     slack -154.7 ps

With equal clocks the path would still miss by about 110 ps. So the stitcher's path from the token data to its outstanding count and its head selects must get shorter, in logic or in placement, and the tree must also get tighter.

The top still misses by a wide margin. Its flat clock targets need three things that no script has yet: the lane's own spread brought well under 70 ps (the sync window's entry gates earlier and the fetch slots later), the lanes' pins reached by about 350 ps at slow rather than 430 ps (a faster trunk, since the path to the far lane cannot be much shorter than its 610 um), and the top's own tree held within the lanes' window. The top's layout and sign-off therefore stay those of r18.

.. image:: infl_lane_route.png
   :width: 480
