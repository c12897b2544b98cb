Sustained throughput against compression ratio
==============================================

The committed ``sustained`` suite measures the block at a single ratio, about 2.5:1, but the interface description (Llobregat-INFL interface, Throughput) gives a range of ratios. This run measures that range from committed files. ``tests/cases/gen_ratio.py`` writes sustained-style suites, each of three back-to-back 16 KiB jobs, one zlib level-6 dynamic block of ``english_like`` text each, with ``HEADER`` and ``NEW_STREAM``. Only the word-frequency skew of the text changes from suite to suite. Skew 0.9 with seeds 101 to 103 gives the committed suite's input and output bytes exactly. ``scripts/ratio_sweep.sh`` writes the suites, builds the bench and runs ``+test=sustained`` with ``+cases=`` on each suite in turn. ``make ratio-sweep`` runs it on the range that the interface description states.

The generator prints each job's ratio and the model's restart count at the RTL's window depth of 128. Where both orders of the miss rules give the same count, the job's record asks the bench for exactly that ``RESTARTS`` (bit 3 of the flags word). The bench does not print ``RESTARTS``, but it compares the register with that count, so every run in the table below also confirms the RTL's restart count job by job. The one exception is seed 201 at skew 0.84, where the two orders give 1 and 2. That job carries only bit 2 (a restart at every depth), so the bench checks only that it restarts.

The bench is built with Verilator 5.046, the flags that sign-off uses for its bench runs and the SRAM and clock-gate models in ``tb/``. Icarus Verilog 13 cannot build this bench. It stops with an assertion on the stitcher's variable index into a packed array (``rtl/infl_stitcher.sv`` line 457), and it rejects the bench's member selects on function results (``case_job(j).out_bytes``, ``tb/infl_tb.sv`` line 778 and others). The suites come from Python 3.11.7 with zlib 1.3.1, and another zlib may give other streams.

Run
---

Three sweeps were run, each into a build folder of its own::

    scripts/ratio_sweep.sh <folder> 0.60 0.76 0.78 0.80 0.82 0.83 0.84 0.85 0.87 0.90 1.05 1.24 1.38 1.40 1.50
    scripts/ratio_sweep.sh <folder> --seeds 201,202,203 0.84 0.85 0.86 0.88 0.90 1.24 1.50
    make ratio-sweep RATIO_OUT=<folder>

They ran on the working tree on top of commit 790d24b. These files differed from that commit: ``rtl/infl_header.sv``, ``rtl/infl_lane_decode.sv`` and ``rtl/infl_lane_fetch.sv`` (the mend for invalid codes), ``tests/cases/gen_cases.py`` with its ``errors`` and ``overrun`` suites, the constraints, ``scripts/flat_design.tcl`` and the documents. ``tests/cases/gen_ratio.py``, ``scripts/ratio_sweep.sh`` and the Makefile's ``ratio-sweep`` target were new. The three RTL files are the same as in commit 024cf53, and ``gen_cases.py`` and ``gen_ratio.py`` are the same as in c9bfc25. The bench and the model are those of 790d24b, which the commits since have not changed. ``scripts/ratio_sweep.sh`` and the ``ratio-sweep`` target were committed afterwards, unchanged, in 5ae7324. All three sweeps built the bench from the same sources (one content hash). The ``make`` run wrote the same suite files as the first sweep and measured the same figures, to the last digit. A suite run prints, for example::

    sustained: 3 jobs, 115494 bytes in 36259 cycles
    FIGURE sustained_bytes_per_cycle 3.1853
    ERROR at 45770.700 ns, cycle 36617, sustained job 2 results: sustained throughput 3.1853 bytes a cycle, under 3.2
    BENCH FAIL: 1 errors, first one above

Every failing run has just that one error, so the RTL's ``RESTARTS`` matched the model there too. The first sweep exits 1 because of these five suites, as the runner must. The other two exit 0.

Results
-------

The ratio is the suite's output bytes over its input bytes. Restarts are given per job, in seed order.

.. list-table::
   :header-rows: 1

   * - Skew
     - Seeds
     - Ratio
     - Restarts
     - Bytes per cycle
     - Bench
   * - 0.60
     - 101 to 103
     - 2.094
     - 0 0 0
     - 2.8990
     - fail
   * - 0.76
     - 101 to 103
     - 2.253
     - 0 1 0
     - 3.0938
     - fail
   * - 0.78
     - 101 to 103
     - 2.289
     - 0 0 1
     - 3.0883
     - fail
   * - 0.80
     - 101 to 103
     - 2.309
     - 0 2 0
     - 3.0585
     - fail
   * - 0.82
     - 101 to 103
     - 2.350
     - 0 2 0
     - 3.1853
     - fail
   * - 0.83
     - 101 to 103
     - 2.360
     - 0 1 0
     - 3.3843
     - pass
   * - 0.84
     - 101 to 103
     - 2.385
     - 0 0 0
     - 3.2676
     - pass
   * - 0.84
     - 201 to 203
     - 2.385
     - 1 or 2, 0, 0
     - 3.2746
     - pass
   * - 0.85
     - 201 to 203
     - 2.399
     - 0 0 1
     - 3.3813
     - pass
   * - 0.85
     - 101 to 103
     - 2.403
     - 0 0 0
     - 3.4256
     - pass
   * - 0.86
     - 201 to 203
     - 2.418
     - 0 0 0
     - 3.3618
     - pass
   * - 0.87
     - 101 to 103
     - 2.443
     - 1 0 1
     - 3.3996
     - pass
   * - 0.88
     - 201 to 203
     - 2.480
     - 0 1 0
     - 3.4319
     - pass
   * - 0.90
     - 101 to 103
     - 2.513
     - 0 0 0
     - 3.5721
     - pass
   * - 0.90
     - 201 to 203
     - 2.523
     - 0 0 0
     - 3.5506
     - pass
   * - 1.05
     - 101 to 103
     - 3.023
     - 0 0 0
     - 4.2794
     - pass
   * - 1.24
     - 101 to 103
     - 4.055
     - 0 0 0
     - 5.0761
     - pass
   * - 1.24
     - 201 to 203
     - 4.094
     - 0 1 1
     - 5.0272
     - pass
   * - 1.38
     - 101 to 103
     - 5.095
     - 2 1 0
     - 5.4382
     - pass
   * - 1.40
     - 101 to 103
     - 5.224
     - 0 0 0
     - 5.4943
     - pass
   * - 1.50
     - 101 to 103
     - 6.062
     - 0 1 0
     - 5.7200
     - pass
   * - 1.50
     - 201 to 203
     - 6.086
     - 1 1 0
     - 5.7099
     - pass

Every suite from 2.360:1 to 6.086:1 sends at least 3.2 bytes per cycle. Between 2.4:1 and 6:1 the lowest figure is 3.36 (2.418:1), and the figure climbs to 5.7 at 6:1. Below 2.35:1 the block sends 2.90 to 3.19 bytes per cycle and the bench fails on its floor of 3.2. The 2.513:1 suite repeats the committed suite's 3.5721. The range of 2.4:1 to 6:1 in the interface description holds. Its lower end lies close to the edge. Near 2.35:1 the figure follows the text more than the ratio (3.38 at 2.360:1 but 3.27 at 2.385:1), and the jobs of the suites at 2.399:1 to 2.418:1 range from 2.362:1 to 2.454:1 on their own.

The restart condition in the interface description ("at most one restart a job") is narrower than what was measured. Jobs in the range restart up to two chunks. The 5.095:1 suite has a job with two restarts, confirmed by the bench, and sends 5.44 bytes per cycle. Below 2.3:1 the suites fail with no restart or one, so the ratio sets the floor there. The failing suite at 2.350:1 holds a job with two restarts, while the passing suites just above it hold one at most (seed 201 at 2.385:1 may hold two), so this run cannot tell how much of the drop at 2.35:1 is due to restarts.

Not run
-------

Below 2.38:1, at 3:1 and at 5:1 only seeds 101 to 103 were run. Other vocabularies, other zlib levels, text other than ``english_like`` and ratios above 6.09:1 were not run. The runs are RTL only, at the 1.25 ns clock, with no gaps in the input or back-pressure on the output. No netlist was simulated. No job with more than two restarts appeared, so the range says nothing about such jobs.
