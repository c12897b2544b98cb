Lane ECO, third attempt
=======================

The lane's ECO stage ran again on its finished layout of r13 with the scripts of commit a3f1dcd, on six threads beside the top's runs. It did not finish, and the lane stays at its finish stage. Its three misses (three slews over 0.32 ns, 66 unbuffered ports, 0.421% VSS drop) remain rows in ``signoff/pending``.

What changed
------------

The stage now starts from copies that the finish stage leaves (``finish.odb``, ``finish.spef``), so that a restart or a second ECO reads the finished layout, not its own output. The r14 attempt began its route with 1,136 violations, mostly M1 and M2 spacing around the new cells, and cleared them at about half an iteration an hour. So the nets of every cell within 1 um of a new or moved cell, in its row or the rows above and below, are now rerouted as well (83 cells moved or added, 939 nets beside them, 1,105 nets in all).

Result
------

The first attempt stopped again on ``u_sync.entry_ptr\[935\]$_DFF_P_/SE`` without an access point, and ``scripts/eco_run.sh`` started the stage again with that cell listed. The second attempt's route converged, but slowly, about 20 to 30 minutes an iteration::

    violations after each iteration: 4,395  808  721  25  18  12
    [ERROR DRT-1231] Pin u_sync.entry_slot\[47\]$_DFF_P_/SE does not have access point

In its seventh iteration the router stopped on another scan-enable pin in the sync window, a cell that the ECO had not touched, and the failed run lost every wire. The third attempt began the whole route again and was stopped at 04:07, since it could not end before the top needed the lane's views.

.. list-table::
   :header-rows: 1

   * - ECO attempt
     - r14, restart
     - r17, second attempt
   * - Nets rerouted
     - touched nets and one listed cell
     - touched nets, their neighbours' nets and one listed cell
   * - Violations after passes 1, 2, 3
     - 1,136, 607, stopped
     - 4,395, 808, 721
   * - Best count
     - 607
     - 12 (sixth pass)
   * - End
     - stopped for time
     - DRT-1231 on a second cell, all wires lost

What limits it
--------------

Both cells that the router could not reach are scan flops in the sync window, whose scan-enable pins sit among the densest pin access of the lane. The router decides access again in later passes, and a single failure there ends the session with nothing saved. Three attempts with different reroute sets have now missed, so the lane's three ECO misses stay pending with the figures of r14. A route that saves its database after every pass, or an ECO that keeps its new cells and reroutes out of the sync window, are the candidates for the next attempt.

The lane's views were written again from its finished layout (``make lane-abstract LANE_DONE=build/infl_lane/final.odb``), since the pin windows of the abstract LEF changed (r16). They are now the same as the views that the top was built with.
