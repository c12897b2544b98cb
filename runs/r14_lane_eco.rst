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
