Top routed, finished and signed off for the first time
=====================================================

The top (RTL 10cb2c9) went from the global route of r13 through detailed routing, finish and the ECO stage to its first full ``signoff run``. The scripts are those of this record's commit.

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
