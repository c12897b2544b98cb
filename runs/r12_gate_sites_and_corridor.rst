Clock gates on their placed sites, and a corridor under the lanes
================================================================

Two faults from r10 and r11 were traced to their causes and fixed in the flow (RTL 10cb2c9 throughout).

Lane: the sync window's clock gates
-----------------------------------

The lane's detailed route of r11 stalled near 1,100 violations. The report of its fifth iteration put all 1,156 in one 20 um square (x 30 to 50 um, y 50 to 70 um), half of them on the sync window's gated clock nets::

    violation type: Metal Spacing
        srcs: net:_00407_ net:u_sync.g_entry\[69\].entry_clk
        bbox = (41.4540, 62.0050) - (41.4720, 62.0330) on Layer M3

A count of cell area in 10 um bins on the placed and the clocked databases showed why. At placement the 147 clock gates lay over a 30 x 40 um area at about 60% cell area. After ``clock_tree_synthesis`` 100 of them sat in two bins at 93% and 95%: the builder moves each gate onto the root buffer of its own subtree, at the centre of the gate's registers, and each of the 128 window entries has its registers spread over the whole window, so all the centres coincide.

``flow/cts.tcl`` (9b6821c) now puts every clock gate back on its placed site after the builder, with its subtree's root buffer beside it, and centres each tree buffer that drives gates on the gates it drives. The lane was clocked and globally routed again from its unchanged placement:

.. list-table::
   :header-rows: 1

   * - Lane, global route (slow / typical / fast)
     - Hottest 10 um bin
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Skew (ps)
     - Clock-pin slew (ps)
   * - r11, gates where the builder put them (b29a4ee)
     - 95%
     - +104.6
     - +6.9
     - 72 / 57 / 49
     - 60.8 at typical
   * - gates on their placed sites (9b6821c)
     - 86%
     - +68.8
     - +7.3
     - 77 / 63 / 55
     - 43 / 38 / 36

Global routing had no overflow and took 3 minutes against 26. Detailed routing then ended its iterations with 11,286, 2,258, 1,585, 132, 32, 2, 2 and 0 violations (the router's DRT-0199 counts), in 1 hour 52 minutes on eight threads (r11: about 1,400 after 4 hours). That routed database was lost: ``flow/droute.tcl`` was edited while the run was reading it, the run failed after its last report and make deleted its output. Its extracted figures, read from the reports it left, were setup +288.1 ps at slow, hold -13.9 ps at fast (1,188 ps in total, for the ECO stage to repair), and skew 52 / 38 / 30 ps with clock-pin slew 24 / 17 / 13 ps. The same run was started again at 15:31 from the same database (see the next record for its result).

Top: a corridor under the lane row
----------------------------------

r10 left the top's global route with 136,038 overflows in one pass, most of it in the row of gcells along the lanes' pins. A route guide written for one of the table broadcast bits, ``tbl_data[45]``, shows why: it ran on M2 at y 212 um, 3 um inside lane 2, where every horizontal layer is blocked and the gcells have no capacity. The lanes' pins share one edge, each lane sends some 390 nets to the top's logic and 129 nets join all four lanes, and the top's logic was packed against that edge.

Four changes, each with the reason above it in ``flow/floorplan_infl.tcl`` and the ``Makefile``, were tried together on the placed top (early lane views):

* a 12 um corridor under the lane row with a placement blockage and no rows;
* the input banks 25 um below the lanes instead of 5.5 um;
* 32 um between the history SRAMs of a pair instead of 12 um;
* placement at 45% density instead of 60%.

.. list-table::
   :header-rows: 1

   * - Placed top, global route
     - One pass, no extra iterations
     - Full route (extra iterations until clean)
   * - r10 floorplan
     - 136,038
     - did not converge in 70 minutes (r10)
   * - wider pair gaps, banks lowered (r10 trials)
     - 99,356
     - not run
   * - and the corridor, 45% density (kept)
     - 101,184
     - 0 overflow after 12 extra iterations, 5 min 39 s
   * - and the corridor, 35% density (trial)
     - 120,506
     - not run

The single pass counts the pattern router's first trees, which cross the lanes; the full route is what decides. With the corridor the extra iterations found room for every net. The placed top kept its timing (setup 0.0 ps with ideal clocks) at 49.2% utilization.
