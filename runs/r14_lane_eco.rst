Lane ECO stage and second sign-off run
======================================

The lane's finished layout of r13 was taken through the ECO stage for the first time, and the lane was signed off again. The ECO stage did not finish in the session, so the second sign-off run judged the same finished layout as r13. The RTL is unchanged (10cb2c9). The testbench, the dr suite and the lane's sign-off configuration changed, each for a miss of r13.

ECO stage
---------

Each attempt taught something that is now in ``flow/eco.tcl`` (commit 77d87ef):

- ``buffer_ports`` put a buffer on all 181 switching ports, and the legalizer moved some 30 um into the crowded edges. The incremental global route then stopped with ``GRT-0232 Routing congestion too high``. Sign-off asks for a buffer only where a port meets logic, so the lane's stage now inserts one buffer for each such port (66: the token buffer's 64 read-data outputs, ``rst_n`` and ``scan_out[0]``, whose flop also feeds a gate), and the end of the incremental route may leave overflow for the detailed router.
- ``repair_design`` saw no slew miss, since the new nets had no parasitics (``EST-0027``). Repair now runs on placement estimates with 15% of slew margin, and hold repair on the extracted wires read again (placement estimates asked for 295 hold buffers, the extracted wires for 16).
- The detailed route stopped on ``DRT-1231 Pin u_sync.entry_ptr\[935\]$_DFF_P_/SE does not have access point``, a cell that the ECO had not moved and that had no new cell within 3 um. A retry in the same session routed every net again, since the failed run had taken all wires off the database. ``scripts/eco_run.sh`` now starts the stage again from the finished database with such cells listed, and their nets are rerouted with the rest. The restarted stage got past that pin, but its route converged slowly (1,136 violations after the first pass, 607 after the second, 1 hour 10 minutes on four threads), since the listed cell's nets include a clock leaf and a scan-enable net across the sync window. It was stopped there so that the top could be finished in the session, and the ECO stays open.
- New and resized cells keep a free site on each side during legalization, and every other cell stays locked, so only 83 cells moved.

The dist-table SRAM's clock buffer, where sign-off found the worst VSS drop, sat in the core's top row 3.6 um from the nearest M5 strap, since the strap beside it stops at the SRAM's halo. The stage moves it 3.5 um west and one row down, onto the strap.

The lane's views (``infl_lane.lef`` and one Liberty view per corner, each in a session of its own) were written from the finish stage for this run, with ``make top-finish LANE_DONE=build/infl_lane/final.odb``. ``LANE_DONE`` names the lane stage that the views and the top's finish follow, and its default is the ECO stage.

Misses of r13 traced
--------------------

- gatesim: no lane register was involved. From all-ones, the core's two-stage reset synchronizer (which has no reset) holds ones for two edges, and the stitcher's latency assertion (``token took more than 8 cycles``) fired before the reset reached it. The RTL run fails the same way when started at ones. The bench now turns assertions off for the first four edges (the lanes' reset has one more stage), which is when the interface allows the outputs to settle after reset.
- rtl: the 15 unnamed flops hold the distance-base function of ``u_decode.e_value``. Yosys made the function a 32-entry ROM (``proc_rom``), folded the ``e_value`` register into its read port (``memory_dff``) and put 15 data flops behind it (``memory_map``). ``e_value`` is listed as retimed in the lane's configuration. A synthesis change (``synth -nordff``) would keep the names, at the price of the lane's whole back end, and was not made. The top's run (r15) shows the same for ``u_header.cl_index`` and the code-length order.
- mutants: two dr jobs from ``gen_cases.py`` link at sync window entry 98 and through a full overrun queue at a newly opened window, and catch mutants 27 and 3. Mutants 7, 20 and 25 survive. Entry 64's gate stuck off only moves a link by one entry or restarts a chunk where it stopped, so only the restart count shows it, which the bench checks as at least one because it depends on the sync depth. The other two leave the output unchanged (relative token pointers, and a restarted chunk that decodes the same symbols). Each was argued from the RTL, not proved.

Second sign-off run
-------------------

``signoff run signoff/infl_lane.toml -j 4 --record`` on commit 82f447c with the pending rows of a48bf2d (the finished layout of r13)::

    SIGNOFF OPEN infl_lane (not signed off): 26 passed; open: ir, electrical
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 16 of 17656 compare points rest on 20000 random cycles (u_decode.pend_distance[0], ...)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      all: 90 % (at least 85), 27 of 30 caught
    OPEN  electrical   10 of 13 items passed    3 slews over 0.32 ns, 66 unbuffered ports
    OPEN  ir           1 of 2 items passed      drop/VSS 0.42114 % (at most 0.4)

Sign-off's own slack on the lane is +68.2 ps setup and +7.7 ps hold, power 18.4 mW. A first run of the same configuration earlier in the session failed rtl, gatesim and mutants only because their pending rows were still in place with nothing under them.

.. list-table::
   :header-rows: 1

   * - Lane sign-off
     - r13
     - r14
   * - Verdict
     - FAIL (5 checks)
     - OPEN (ir, electrical)
   * - Mutants caught (all)
     - 25 of 30
     - 27 of 30
   * - Gate-level runs passed
     - 0 of 24
     - 24 of 24
   * - Registers not proved
     - 16 differing
     - 16 on random runs, none differing

Not done: the ECO stage, so the slews, port buffers and VSS drop of r13 stand. The ECO's two changes aimed at them (66 port buffers, the clock buffer moved onto a strap) have not been judged by sign-off.
