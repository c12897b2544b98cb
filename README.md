# Llobregat-INFL

Llobregat-INFL is a four-lane speculative Deflate decoder for a storage offload controller, built in ASAP7 with a core clock of 800 MHz. A job of up to 16 KiB of compressed data is written into four input banks, a header unit builds the decode tables and copies them into four lanes, and each lane decodes 128-byte chunks from a guessed start. A resolver links each chunk to the one before it, restarts a chunk whose guess was wrong and commits tokens in order, and a stitcher expands them into bytes with a 32 KiB history. The lane (`infl_lane`) is hardened once and placed four times at the top (`infl`).

![Top level, finished GDS of r28, as signed off](runs/infl_route.png)

![Lane, finished GDS of r25, as signed off](runs/infl_lane_route.png)

**Both levels are signed off on the RTL of commit 024cf53.** The lane's full `signoff run` ends SIGNOFF PASS with 28 checks passed (r25: flow, constraints and sign-off configuration of eec567f), and the top's ends SIGNOFF PASS with 29 passed, its `levels` check among them, which reads the lane's verdict (r28: flow, constraints and sign-off configuration of 492b51f). All eight of the project's own final-layout checks (`make check-final`) pass on those two runs (r28, scripts of 8bcd643). The figures below come from those runs unless a row names another run; the commits after 492b51f change documents, run records, the own flat checks' parasitics step (8bcd643, same figures) and the test jobs (4ac14a0: three `dynamic` jobs whose first symbol lies past chunk 0; the bench passes 16 of 16 items on it in `make ci`, with sustained 3.5721 bytes per cycle and the peak run at 34,583 cycles as in r28, and the top's mutant draw gives the same 28 of 30 and 19 of 20), not the RTL, flow or constraints. `signoff/pending` holds no row. Records are in `runs/`.

The RTL was frozen at commit 10cb2c9 and has changed twice since, each time for failing tests: f283d7e mended the lane's drain and limit compares (the `overrun` suite, design review row T1), and 024cf53 the table entries of symbols 286, 287, 30 and 31 and the lanes' fit check for invalid codes.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns, no negative slack | lane: sign-off setup slack +57.6 ps; top: +0.3 ps (`u_stitcher.fetch_entry[176]` to `pos_add[3]`), shift +304.5 ps | lane r25 sign-off, eec567f; top r28 sign-off, 492b51f |
| Hold, every corner | no negative slack | lane: sign-off hold slack +10.1 ps at fast, every corner and mode; top: func +18.1 ps slow, +13.2 typical, +3.2 fast, shift +18.1, +10.5 and +3.2 ps; shift hold from `scan_en` into `reg_clk`'s scan enables +3.7 ps at fast; flat over both netlists and each lane's SPEF, every SRAM derated by 10%: setup +0.3 ps, hold +3.2 ps | lane r25 sign-off, eec567f; top r28 sign-off, 492b51f, and check-flat-timing, 8bcd643 |
| Sustained throughput | at least 3.2 bytes per cycle | 3.5721; at least 3.2 on English-like text from 2.360:1 to 6.086:1 (r26) | bench `+test=sustained` in r28 sign-off, 492b51f; ratio sweep r26 on 024cf53 |
| Peak-power run | under 50,000 cycles | 34,583 cycles | bench `+test=peak` in r28 sign-off, 492b51f |
| Lane size, sync depth 64 to 128 | nearest 22,000 cells | 18,829 logic cells at depth 128 (20,207 cells in all) | r25 synthesis, 024cf53 |
| Top's own logic | at most 48,000 logic cells (1.5 x 32,000) | 43,088 | r28 sign-off size check, 492b51f |
| Lane utilization, near-square | 54% routed | 53.55% (cells, taps and macros over the core), outline 112.37 x 112.32 um, aspect 1.000 | check-outline on r28 (lane of r25) |
| Channels between lanes | at most 12 um, power only | 10.03, 10.03 and 10.03 um, no instance in them | check-outline on r28 |
| SLVT share | at most 25% of cells | 3.42% over the hierarchy (lane 0.34%, top's own 8.61%) | check-slvt on r28 |
| Scan chains flush in shift mode | all 21 | 21 of 21 on the final netlists, longest 2,191 flops | check-scan-flush on r28 |
| Coverage, lines and branches | 90% | 100% at both levels (top: lines 2,447 of 2,447, branches 1,084 of 1,084), with reasoned exclusions | top r28 sign-off, 492b51f; lane r25 sign-off, eec567f |
| Mutants | 85% caught, 70% of the control draw | lane 28 of 30 (93.3%), control 17 of 20; top 28 of 30 (93.3%, one more proved equivalent by sign-off), control 19 of 20; three survivors at the top, two of them shown equivalent on the sync window by our own miters (one only at depth 8, under an assumption) | top r28 sign-off, 492b51f; lane `signoff run --only mutants` on 8e42786; `tests/formal/prove.sh` |
| Clock insertion, skew (flat) | 600 ps, 100 ps | flat over 31,709 sinks: insertion 582.3 ps slow, 456.7 typical, 385.8 fast; skew 98.0, 82.8, 74.8 ps | check-clock-tree on r28, 8bcd643 |
| Clock-pin slew, typical | 60 ps | lane 37.1 ps; top 46.6 ps | lane r25 sign-off, eec567f; top r28 sign-off, 492b51f |
| Port skew (sign-off) | 62.5 ps | top, clk in func mode: 39.5 ps slow, 27.3 typical, 28.6 fast, 0 of 435 port registers over | r28 sign-off, 492b51f |
| Static IR drop at 1.25 x peak power | 3% per rail | VSS 2.481% (top 1.613% plus lane 0.372%, times 1.25), VDD 2.463% (1.587% plus 0.383%); the lane's own drop against its 0.4% share: 0.383% VDD, 0.372% VSS | check-ir-budget on r28 (top) and r25 (lane) |
| DRC, LVS | clean | lane and top: drc 3 of 3, lvs 7 of 7, routing with no open, short or violation | lane r25 sign-off, eec567f; top r28 sign-off, 492b51f |
| Power (not a target) | - | top 150.16 mW on the peak run at typical (SRAMs 132.26 mW); lane 18.42 mW | r28 and r25 sign-off |

## Closed and open

Closed: the specification, interface and integration notes; the design review table (DR-1 to DR-13, R2, R3, R4 for the clock change of r16, and T1 from the `overrun` suite); the reference model and its suites; the full RTL of both levels, frozen at 10cb2c9 and changed twice since for failing tests (f283d7e, 024cf53); the testbench, whose twelve runs pass, the `overrun` suite among them (sustained 3.57 bytes per cycle); invalid codes that the data end or the next chunk's end cuts, in the header's table entries and the lanes' fit check, with tests that fail on the RTL before (024cf53, c9bfc25), and the reference model's unreached slots and crossing test, with jobs that catch the decode survivor of the mutant draw (eec567f); jobs whose first symbol lies in chunk 2 or chunk 1 (headers of 2,286 and 1,338 bits), so that a lane other than lane 0 starts the job, which catch the resolver's first chunk taken from the wrong bits of the first position, and a model test that the suite keeps them (4ac14a0); mutants, gate-level runs, equivalence, the register check and coverage at both levels; the lane's outline sized for 54% routed, its clock gates on their placed sites (r12) and scan chains re-laid after the tree in a hold-aware order (r08, r16); the lane rebuilt from synthesis on the RTL of 024cf53, routed with no violations, through its ECO stage and signed off, SIGNOFF PASS (r25); the top's corridor floorplan (r12), trunk, balanced branches and tap (r09, r16); the top rebuilt on the lane of r25 from synthesis (r25), its register tree taken off bank SRAM 2 by a round of its own on the routed layout (r27), its chain of ECO rounds (second round, slew step, hold round with the test ports' buffers, rebuild from the DEF, setup step, clock threshold step) run to the end, and signed off, SIGNOFF PASS with 29 checks passed (r28); shift mode timing `scan_en` and `test_mode` under the port budget, with hold from both into `reg_clk`'s cells timed against `reg_clk` as well (7a3cd7a; `test_mode` reaches no `reg_clk` cell), and the settle time stated in the integration notes' Test section; the flat timing check with every SRAM master derated by 10% (8e42786), passing on r28; the flat clock tree within 600 ps of insertion and 100 ps of skew (r28); port skew at the top (r23, r28); the top's LEF and Liberty views in `make views`, written one corner a session (r22, r28); the interface's register-port latency after a reset; sustained throughput against compression ratio (r26); CI.

Scripts that the current layout no longer needs stay in `flow/`, outside the build and CI: the top's edge round (`flow/eco_edge_infl.tcl`, port buffers and the reroute of top wires on a lane's metal) and port-skew round (`flow/eco_skew_infl.tcl`, the output queue's clock one stage up the tree) found nothing to do on r27's layout and left the chain there; `make top` at commit c3dafa1 runs both.

Open:

- Margins are thin. The top signs off with setup +0.3 ps at slow and hold +3.2 ps at fast, and flat over the hierarchy the same; past runs read hold inside a block 4 to 6 ps worse flat than alone, which r28 did not. The flat clock tree's skew is 98.0 ps at slow against 100: the top's sinks lie in a window of 484.3 to 580.3 ps at slow set by the lanes' latest sink (582.3 ps), and the top's latest sink equals that sink. The lanes' pins are reached at about 330 ps at slow, with the trunk on M4 and M5 where the plan puts it on M6 and M7. A trial with SLVT trunk buffers came out 44 ps earlier at the tree stage, and moving all inner clock nets to M6 and M7 took 100 ps off the insertion at global route but detoured signal nets (setup -1,220 ps), so neither change is committed (r21 record).
- The flow around the top's ECO chain. The rebuild from the DEF leaves a database with no global connection rules and no route guides, so the rounds after it set the rules again and keep the wires of nets that they cannot reroute, and the hold round runs before it (r27). The rebuild cuts the top's M5 strap east of lane 2 back off the lane's bounding-box obstruction; the grid script should leave it out in the first place. The third round of r21 rerouted top wires that lay on a lane's own metal, which the lane's abstract leaves open under its pin windows; an abstract whose windows leave that metal out would make that check unneeded. The rounds stop on new scan pins without access that `flow/eco_access_infl.txt` does not list (four in r25 and r27), and sizing the second round's SRAM clock delay cells on placement estimates put history SRAM 2's clock about 60 ps under its routed figure (r27). The DEF writes one buffer's supply pins (`place15266`) as regular connections, which the rebuild's net count allows for; why was not traced. Only the hold round's stamp hashes its SDCs; the other ECO rounds' stamps do not, and a change to `constraints/infl.flow.sdc` reruns the top from placement.
- `make signoff` and `make views` have not run to the end from a clean checkout. r28's views were written by `make views` in the build folder that `make top` left; r24's clean rebuild on the RTL of f283d7e repeated r20's lane byte for byte and r21's top reports line for line through its finish before it was cut short.
- The top's own logic is 43,088 cells against the requirement's estimate of 16,000 (under the sign-off bar of 48,000); the lane is 18,829 logic cells (r25 synthesis) against 22,000 at the largest allowed sync depth.
- Icarus 13 cannot read the stitcher's variable indices into packed arrays, so the four-state X check runs on the synthesized netlists rather than the RTL. Nor can it compile the testbench (member selects on function results), which sign-off builds with Verilator; the ratio sweep (r26) and the test runs of 024cf53 and eec567f used a Verilator build with sign-off's flags.
- The top's mutants check passes, and sign-off notes three survivors (r28, as in earlier draws). Mutant 25 (rtl/infl_lane_sync.sv line 82, `record` stuck at 1 in one entry's gate enable) and mutant 97 (rtl/infl_lane.sv line 314, `window_open` stuck at 1) cannot change an output, so no test can catch them. `tests/formal/prove.sh` (in CI) proves the first equivalent on the sync window, with a reply's pointer and slot compared under valid (in every cycle they differ, frame 138). The second is proved only on a window of eight entries and under the assumption that no query reaches a lane between an exact start and its next clear; without the assumption the miter fails in frame 6. A bench monitor saw 81 exact starts on lane 3 and no such query over the twelve runs, but the assumption is not proved at the top. Mutant 3 (rtl/infl_lane_ctrl.sv line 370, `phase == P_IDLE` stuck at 1, so `head` follows `alloc_ptr` in every cycle) is new with the fix of f283d7e, which took `head` out of the drain and limit compares. `head` now reaches the resolver only as `res_head`, which the resolver reads for a chunk that started exactly, a few cycles after the start and before the lane can have allocated a token, and for an empty job while the lane is idle, where `head` equals `alloc_ptr` anyway. This is argued, not proved, and no test catches the mutant.
- The lane's mutants check passes with 28 of 30 caught and 17 of 20 control mutants. Mutant 7 (entry 64's clock gate of the sync window held off) is caught by `dr` job 22, whose overrun links at the last entry of a 65-entry window and whose `RESTARTS` is checked exactly. Five survivors remain. The draw on 8e42786 numbers them 21, 26, 96, 98 and 104 (earlier draws gave 20, 25, 96, 99 and 105). We found no way for mutants 21, 26, 98 and 104 to change the top's data or registers, so no test at the top's ports catches them. The reasons below are argued, not proved.
  - Mutant 21 (rtl/infl_lane_token.sv line 229, `alloc_ptr` reset to 128) writes 128 stale tokens after a reset and moves the lane's pointers by 128. The stitcher loads `tok_free` from `tok_wr_ptr` at every job start, so the offset only renames the token slots. If a job's `START` were taken within 128 cycles of the reset, a lane would have fewer free slots until the stitcher first reads there, but never fewer than 128 and its write queue. A guessed chunk then still fills its 128-entry window before it stalls, and only the timing changes.
  - Mutant 26 (rtl/infl_lane_decode.sv line 401) keeps a chunk restarted at its own end from querying its first overrun symbol, so the link moves one entry on. The restart point is the next chunk's first bit, where that chunk's guess starts too, so the overrun and the window hold the same symbols and both links commit the same bytes. The window stops after entry 0 only at an end-of-block, an error or the end of the data, and the overrun then ends the job at the same place.
  - Mutant 98 (rtl/infl_lane_sync.sv line 144) answers a query every three cycles instead of two. A reply depends only on the window's entries, which are recorded in order, so the mutant changes when replies come and not what they say. In the RTL an overrun already runs at one symbol every three cycles, held by its limit of five queries in flight (2.99 cycles a symbol on the `overrun` job, held 38% of the time), whereas the interface and `model/timing.py` count two. The mutant adds up to 9% to a job's `JOB_CYCLES` at full rate (25,171 to 27,360 cycles on the `overrun` job, and 3.572 to 3.563 bytes per cycle on `sustained`). No document states a job's cycles closely enough to tell the two apart.
  - Mutant 104 (rtl/infl_lane_sync.sv line 153) keeps the window's query queue across a start or flush. Kept queries could matter only at the start of a guessed chunk, and a lane starts one only after its last chunk has been committed. By then its window is closed, and a closed window answers a query every two cycles. At a restart or flush the window is closed, so a kept query is answered as a miss, which the resolver drops (the overrun's tag has changed) or the overrun lane ignores (it has decided). A monitor on the four sync windows found the queue empty at every clear over the twelve runs.
  - Mutant 96 (`window_open` always high) is the top's mutant 97, proved by `tests/formal/prove.sh` only at depth 8 and under an assumption. Each of the five changes the lane's ports, and sign-off's own proof finds a difference at the lane for 21, 96 and 105.
- An overrun decodes about one symbol every three cycles, where the requirements ask each lane for one symbol every two cycles. A bench monitor on the `overrun` job (run once, not kept in the repository) read 2.99 cycles a symbol, with the overrun lane held 38% of the time at its limit of five window queries in flight, which is shorter than a query's round trip through the resolver and the next lane's window. The job takes 25,171 cycles against the 17,566 of the model's cycle estimate (`model/timing.py` counts two cycles a symbol). Sustained throughput, where overruns are a few symbols long, stays at 3.57 bytes per cycle. The RTL is unchanged for this so far; the likely mend is a credit count that covers the round trip.
- Sign-off's power for the top reads 150.2 mW (r18 to r28) against 76.0 mW in r15. Its per-instance table (r23) gives 18.0 mW to the top's own cells and 20.4 mW to its eight SRAMs; the other 111.9 mW is the four lanes' (about 28 mW each on the top's peak run, against 18.47 mW on the lane's own). Why the lanes draw more at the top, and what r15 counted, was not traced.
- The bench's runs take 47 to 89 s together, depending on the machine's load (89 s in r28's sign-off), over the 40 s that sign-off asks for (a note, not a failure).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `infl_pkg.sv` holds the shared formats |
| `tb/` | Self-checking testbench (`infl_tb.sv`), SRAM models, the four-state X check |
| `model/` | Python reference model: decode, tables, the speculative scheme and a cycle estimate |
| `tests/cases/` | Test inputs generated by `tests/cases/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` for the flow's own stages) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Checks and helpers in Python and shell |
| `signoff/` | Sign-off configuration of both levels and the locked limits |
| `doc/` | Plan and specification, interface, design review |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the sign-off command `signoff`, which judges both levels; only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys 0.69 with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Running

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage` on both levels (and mutants at the top), the lane through global placement, `signoff run --early` on both levels, the floorplan and scan check, the four-state X check, the model's unit tests and the equivalence miters of the two surviving top-level mutants. `make lane` and `make top` build the levels stage by stage, the lane's flow on eight threads and the top's on twelve whatever `THREADS` says (the detailed router repeats its result only at the same count). `make signoff` builds both levels to GDS, ECO included, writes the views (`make views`) and then runs `signoff run` on the lane and the top (`-j $(THREADS)`) and the project's own final-layout checks (`make check-floorplan check-final`); a build cut short goes on from the stamps of the stages and of the top's ECO rounds that finished. `make ratio-sweep` (not in CI) measures sustained throughput on generated text from 2.4:1 to 6:1 (r26). `build/` should be a link to a folder outside the checkout.
