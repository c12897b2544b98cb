Lane ECO and sign-off PASS
==========================

The lane's ECO stage ran to the end for the first time, on its finished layout of r13, with the scripts of commit bffcd8a (the ECO's script was split into shared files in 1aaae5a without a change in what it does). It ran through make (``make lane THREADS=8``), alone on the machine for its detailed route, and the views were written from the result one corner a session. The lane's full ``signoff run`` on it is SIGNOFF PASS.

The stage's cell stamp was refreshed by hand first: the tree stage's script had changed only in its top-level branch (c783d33), which the lane does not take, so the lane's tree was not built again.

The stage
---------

The ECO lists r17's two scan-enable cells in the sync window from the start, so the router found access on every pin and did not restart::

    eco: 66 port buffers
    slew repair on the extracted wires: 16 violations, 7 resized
    slew repair on placement estimates: 2 violations
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: 90 new or moved cells, 1017 nets beside them to reroute
    eco: 1206 nets to reroute
    violations after each pass: 4,375  874  747  11  1  0

The route took 1 h 23 min on eight threads (peak 14.2 GB). The fourth attempt (r18) had followed the same course up to its third pass, 747 violations, when it was stopped for memory beside the top's ECO. The ECO's own report, on the SPEF read back for each corner::

    setup_wns_slow_ps 67.4     hold_wns_fast_ps 7.8     (no slew, capacitance or fanout violators)
    clk      slow      5734 pins, insertion  225.0 to  302.6 ps, skew  77.6 ps, clock-pin slew  54.5 ps
    clk      typical   5734 pins, insertion  163.3 to  226.8 ps, skew  63.5 ps, clock-pin slew  49.9 ps

Sign-off
--------

``signoff run signoff/infl_lane.toml -j 6 --record``, with the lane's four rows taken out of ``signoff/pending`` after a trial run of ir and electrical alone (``--only ir,electrical --out build/signoff/lane_try``) showed nothing failing under them::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS infl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Lane, sign-off
     - r14 (finish stage)
     - r19 (ECO)
   * - Setup, slow
     - +68.2 ps
     - +67.4 ps (tok_wr_ptr[2] to the token buffer's write data)
   * - Hold, worst corner
     - +7.7 ps
     - +7.8 ps
   * - Slew over 0.32 ns, slow
     - 3 pins, worst 0.3285 ns
     - 0 pins, worst 0.3018 ns
   * - Ports into logic without a buffer
     - 66
     - 0
   * - Static drop, VSS and VDD
     - 0.421% and under 0.4%
     - 0.379% and 0.389% (limit 0.4%), at the dist table
   * - Clock-pin slew, typical
     - 48.8 ps (ECO's first report, SPEF read back)
     - 49.9 ps (limit 60)
   * - Power, peak run, typical
     - -
     - 18.45 mW

The lane's clock-pin slew at typical was 16.5 ps in r13's finish report, timed on the extraction as annotated within the session. Read back from its SPEF, as sign-off reads it, the same layout gives 48.8 ps, and the ECO's layout 49.9 ps at ``u_sync.entry_ptr[962]`` in the sync window, under the 60 ps limit.

The mutants check passes and notes six survivors at the lane (7, 20 and 25 in the full draw, 96, 99 and 105 among the control mutants), listed in the README as open.

.. image:: infl_lane_route.png
   :width: 480
