# Llobregat-INFL

Llobregat-INFL is a four-lane speculative Deflate decoder for a storage offload controller, built in ASAP7 with a core clock of 800 MHz. A job of up to 16 KiB of compressed data is written into four input banks, a header unit builds the decode tables and copies them into four lanes, and each lane decodes 128-byte chunks from a guessed start. A resolver links each chunk to the one before it, restarts a chunk whose guess was wrong and commits tokens in order, and a stitcher expands them into bytes with a 32 KiB history. The lane (`infl_lane`) is hardened once and placed four times at the top (`infl`).

![Top level, finished GDS of r24, the RTL before 024cf53](runs/infl_route.png)

![Lane, finished GDS of r25](runs/infl_lane_route.png)

**The design at this commit is not signed off.** The last full sign-off runs, the lane's (r20, commit 8f3b62b) and the top's (r24, flow of commit 456f717), each ended SIGNOFF PASS, and all eight of the project's own final-layout checks passed on them. But those layouts carry the RTL before 024cf53, which mends how the lanes judge an invalid code that the data end or the next chunk's end cuts (failing tests in the `errors` and `overrun` suites), and they were judged under constraints before 8e42786, with which sign-off's shift mode times `scan_en` and `test_mode` and the flat timing check derates every SRAM by 10%. r25 builds both levels again from synthesis on an empty build folder with `make lane` and `make top`. The lane is rebuilt and signed off: its full `signoff run` ends SIGNOFF PASS with 28 checks passed (setup +57.6 ps, hold +10.1 ps, r25, eec567f). The top has been placed, clocked, routed with no violations, finished and taken through its first ECO round on the new lane's views (r25), and then through a new round that takes two links of its register tree off bank SRAM 2, the second round, the slew step and the rebuild from the DEF (r27): on the second round's layout setup reads -47.3 ps at slow and hold -23.0 ps at fast, with the top's clock at 476.1 to 616.2 ps at slow (first round: -59.2 ps, -15.6 ps, 475.5 to 702.3 ps). The hold round (before the rebuild, now) and the setup step then took the top to setup +0.3 ps at slow and hold +3.1 ps at fast in the flow's timing (r27, b61d338). The clock threshold step then put the top's sinks at 484.3 to 582.3 ps at slow, the latest equal to the lanes' latest, with setup +0.4 ps and hold +3.2 ps (flow timing, every corner), and `make top` ended (r27). A partial sign-off run on that layout (every layout check but drc) passed 21 checks, slack among them (setup +0.4 ps, hold +3.2 ps), and failed crossings (the reset crossings, unlisted in shift now that shift leaves `test_mode` free) and electrical (`scan_en` without a port buffer); both are mended in 4ce838c and not yet run. The hold round and the rounds after it, the top's full sign-off and the own final-layout checks are still to come, so the top and the whole design are not signed off on the new RTL. Figures below name their run and commit. Rows that name r20 to r24 describe the layouts before 024cf53, and stand until r25 and r27 replace them. Records are in `runs/`.

The RTL was frozen at commit 10cb2c9 and has changed twice since, each time for failing tests: f283d7e mended the lane's drain and limit compares (the `overrun` suite, design review row T1), and 024cf53 the table entries of symbols 286, 287, 30 and 31 and the lanes' fit check for invalid codes.

## Targets and results

Timing before the clock tree uses ideal clocks. Top figures rest on the lane's finish-stage views, written again in r18 from its SPEF read back.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns, no negative slack | lane: sign-off setup slack +57.6 ps (r20: +32.1 ps); top: sign-off setup slack +9.0 ps on the layout before 024cf53 (r23: +3.8 ps; r18: -181.0 ps on 355 endpoints) | lane r25 sign-off, eec567f; top r24 sign-off, 456f717 |
| Hold, every corner | no negative slack | lane: sign-off hold slack +10.1 ps at fast, every corner and mode (r20: +6.7 ps); top, before 024cf53: sign-off +5.8 ps (fast), every corner and mode passes; flat over both netlists and each lane's SPEF: setup +9.0 ps, hold +5.8 ps (r23: +3.8 ps, +3.9 ps; r18: -181.0 ps, -20.3 ps) | lane r25 sign-off, eec567f; top r24 sign-off and check-flat-timing, 456f717 |
| Sustained throughput | at least 3.2 bytes per cycle | 3.5721; at least 3.2 on English-like text from 2.360:1 to 6.086:1 (r26) | bench `+test=sustained` in `signoff run --only bench` on eec567f (r25); ratio sweep r26 on 024cf53 |
| Peak-power run | under 50,000 cycles | 34,583 cycles | bench `+test=peak` in `signoff run --only bench` on eec567f (r25) |
| Lane size, sync depth 64 to 128 | nearest 22,000 cells | 18,829 logic cells at depth 128 (20,207 cells in all); 18,846 in r20 | r25 synthesis, 024cf53 |
| Top's own logic | at most 48,000 logic cells (1.5 x 32,000) | 43,088 | r25 synthesis, 024cf53 |
| Lane utilization, near-square | 54% routed | 53.28% (cells, taps and macros over the core), outline 112.32 x 112.32 um, aspect 1.000 | check-outline on r24 (lane of r20) |
| Channels between lanes | at most 12 um, power only | 10.08, 9.94 and 10.08 um, no instance in them | check-outline on r24 |
| SLVT share | at most 25% of cells | 3.33% over the hierarchy (lane 0.37%, top's own 8.37%, after the SLVT swaps at the top's global route and ECO) | check-slvt on r20 (lane) and r23 (top) |
| Scan chains flush in shift mode | all 21 | 21 of 21 on the final netlists, longest 2,191 flops | check-scan-flush on r20 and r22 |
| Coverage, lines and branches | 90% | 100% at both levels (top: lines 2,447 of 2,447, branches 1,084 of 1,084), with reasoned exclusions | `signoff run --only coverage` on eec567f (top) and 8e42786 (lane) |
| Mutants | 85% caught, 70% of the control draw | lane 28 of 30 (93.3%), control 17 of 20; top 28 of 30 (93.3%, one more proved equivalent by sign-off), control 19 of 20; three survivors at the top, two of them shown equivalent on the sync window by our own miters (one only at depth 8, under an assumption) | `signoff run --only mutants` on eec567f (top) and 8e42786 (lane); `tests/formal/prove.sh` |
| Clock insertion, skew (flat) | 600 ps, 100 ps | flat over 31,705 sinks: insertion 600.0 ps slow (599.97, the latest a sink inside lane 1), 471.8 typical, 401.0 fast; skew 97.7, 86.0, 84.1 ps after 80 of the top's clock buffers went to RVT (r23: 123.7, 104.3, 95.1 ps; r22: 644.4 ps and 159.3 ps at slow) | check-clock-tree on r20 (lane) and r24 (top) sign-off runs, 456f717 |
| Clock-pin slew, typical | 60 ps | lane 37.1 ps (r20: 42.8 ps); top 37.6 ps before 024cf53 (r18: 142.5 ps on 4 pins) | lane r25 sign-off, eec567f; top r21, 2d76233 and 467e2e2 |
| Port skew (sign-off) | 62.5 ps | top, clk in func mode: 37.9 ps slow, 31.2 typical, 28.4 fast, 0 of 437 port registers over (r23: 32.4, 29.3 and 29.4 ps; r22: 102.2, 90.9 and 86.7 ps, the output queue late) | r24 sign-off, 456f717 |
| Static IR drop at 1.25 x peak power | 3% per rail | VSS 2.491% (top 1.617% plus lane 0.376%, times 1.25), VDD 2.474% | check-ir-budget on r20 (lane) and r24 (top); the lane's own drop on r25 is 0.383% VDD and 0.372% VSS against its 0.4% share (r25 sign-off, eec567f) |
| DRC, LVS | clean | lane: drc 3 of 3, lvs 7 of 7 passed, routing with no open, short or violation (r25); top, before 024cf53: drc 3 of 3 and lvs 7 of 7 passed, routing with no open, short or violation | lane r25 sign-off, eec567f; top r24 sign-off, 456f717 |

## Closed and open

Closed: the specification, interface and integration notes; the design review table (DR-1 to DR-13, R2, R3, R4 for the clock change of r16, and T1 from the `overrun` suite); the reference model and its suites; the full RTL of both levels, frozen at 10cb2c9 and changed once since for a failing test (f283d7e); the testbench, whose twelve runs pass, the `overrun` suite among them (sustained 3.57 bytes per cycle); mutants at both levels (lane 28 of 30 and top 28 of 30 on f283d7e); gate-level runs of both levels (24 of 24 each); equivalence and the register check of both netlists against their RTL (the lane's distance-base ROM register listed as retimed, r14; the top synthesized with `-nordff`, r16); coverage at 100% of lines and branches at both levels, in CI; both levels placed within the target; the lane's outline sized for 54% routed; scan chains re-laid after the tree in a hold-aware order, with every synchronizer's second stage after its first (r08, r16); the top's trunk, balanced branches and tap, with one buffer under each lane's clock pin (r09, r16); the lane's clock gates kept on their placed sites (r12); the lane routed with no violations, finished to GDS, through its ECO stage (66 port buffers, slew, hold, the dist-table SRAM's clock buffer on a strap) and signed off (r19), then rebuilt from synthesis on the RTL of f283d7e and signed off again, SIGNOFF PASS (r20); the top's corridor floorplan (r12); the top routed with no violations, finished to GDS and through a full sign-off run in which rtl, crossings, macros, routing, drc and lvs pass (r16); the top's ECO stage on its routed layout, rerouted clean, with its ports buffered and its port skew within the limit (r18); timing of the views and of the flow's reports on the SPEF read back for each corner, equal to sign-off's (r18); the top rebuilt on the lane of r20 from placement, with its token read registers held at their bus ends and setup at global route repaired by an SLVT swap on the failing paths, routed with no violations in six passes, finished to GDS and rerouted clean after its first and second ECO rounds, with setup, hold and flat timing passing in sign-off and slew within its limit, and a third round that mended the one short, the lane's view in the top's database and `reg_rst_n`'s buffer (r21; that round's port buffers and lane-edge reroute are out of the chain since r27, which found nothing for them on the new layout, and make top at c3dafa1 runs them); the rebuild from the DEF with the floorplan's core area and the top's supply shapes cut off the blocks' obstructions, which cleared the top's last routing short (r22); the top's LEF and Liberty views in `make views` (r22); port skew at the top, with the output queue's clock leaves one stage up the tree, two hold buffers and threshold swaps on the queue's setup paths, then in the Makefile's ECO chain (the queue's move is out of it since r27, which found the queue within the limit on the new layout; make top at c3dafa1 runs it), and the top's full sign-off run, SIGNOFF PASS with 29 checks passed (r23); the flat clock tree's skew, by threshold swaps on 80 of the top's clock buffers in the chain's last step, with the top's full sign-off run SIGNOFF PASS again and all eight of the project's own final-layout checks passing (r24); each level's flow pinned to its thread count, and a stamp and a kept layout for each of the top's ECO rounds (r24); invalid codes that the data end or the next chunk's end cuts, in the header's table entries and the lanes' fit check, with tests that fail on the RTL before (024cf53, c9bfc25); the reference model's unreached slots and crossing test, with jobs that catch the decode survivor of the mutant draw (eec567f); the interface and plan brought to what the RTL does where a reader had to guess (a54a350); sustained throughput against compression ratio (r26); the top's register tree taken off bank SRAM 2 by a round of its own on the routed layout, which took the top's latest sink from 702.3 to 631.2 ps at slow and the worst setup path off the header (r27); CI.

Open:

- r25 and r27, the new layout of both levels on the RTL of 024cf53 and the constraints of 8e42786, have not ended. The lane went from synthesis through its ECO stage and views and passes its full sign-off run (SIGNOFF PASS, 28 passed; setup +57.6 ps, hold +10.1 ps, IR 0.383% and 0.372% against 0.4%, power 18.42 mW). The top's detailed route was started on a global route that read -112.6 ps of setup at slow, against the rule of starting it only with timing nearly met, and its finish and first ECO round left setup at -59.2 ps on a path inside the header, with the top's clock at 475.5 to 702.3 ps at slow (r25). The cause was the register tree: the tree builder, which places buffers by their sinks, crossed bank SRAM 2 three times below ``clkbuf_0_clk_regs``, and the router took two single-load links round the SRAM's north end (154 and 158 um of wire for 46 and 53 um), so the sinks under ``clkbuf_3_5_1`` became the top's latest, up to 702.3 ps at slow. `flow/eco_tree_infl.tcl` moves the tree's root and one link north of the SRAM and takes out the second link's buffer; rerouted, the top's clock reads 473.5 to 631.2 ps (r27). The second round then moved three history SRAMs' clocks later for their inputs' setup, split two leaves' far sinks and put in 41 hold buffers: setup -47.3 ps at slow (total -320 ps) and hold -23.0 ps at fast, the clock at 476.1 to 616.2 ps with history SRAM 2 the latest, whose delay cells came about 60 ps later routed than estimated. The edge round and the port-skew round found nothing to do on this layout and are out of the chain (make top at c3dafa1 runs both; r27 gives the figures). The hold round first stopped twice on a flop's pin without access and then stalled at 223 violations on the rebuilt database, which has no route guides; it now shifts such cells and runs before the rebuild (b61d338), where it routed clean in four passes, and the setup step's 104 SLVT swaps then left setup at +0.3 ps at slow and hold at +3.1 ps at fast (flow timing). The clock threshold step now first brings the top's sinks under the lanes' latest one: the lanes' latest sink on the new layout is 582.3 ps at slow (flat), and a trial of the step on the second round's layout left the top's sinks inside their windows at every corner (484.4 to 571.2 ps at slow). The clock threshold step first brought sinks over the lanes' latest under it where setup allowed, and left the top's latest sink at 582.3 ps at slow and its earliest 98.0 ps before it, with setup +0.4 ps and hold +3.2 ps. A partial sign-off run (r27, no drc) then failed only crossings and electrical, on the reset crossings in shift and `scan_en`'s missing port buffer, both mended in 4ce838c and not yet run. Still to come: the hold round and the rounds after it again, `make views` (run once on this layout), the top's full sign-off and `make check-final`, and the targets table's timing, clock, IR and layout rows for the new layouts.
- Shift timing of `scan_en` and `test_mode` and the flat check's 10% derate on every SRAM are in the constraints and scripts (8e42786) but are judged on no final layout yet. So far: sign-off's early runs on the lane's placement and the top's synthesis pass sdc, constrained and exceptions with the new SDCs (the top's new `scan_en` to `reg_clk` bound matches no path before scan insertion, which only an early run allows), and on the lane's tree stage a session of our own read `scan_en` paths with +4,399 ps of setup and +32.7 ps of hold at slow in shift (placement parasitics, kit Liberty).
- The flow around the top's rebuild from the DEF: the third ECO round reroutes top wires that lie on a lane's own metal, which the lane's abstract leaves open under its pin windows; the lasting fix is an abstract whose windows leave that metal out. The rebuild cuts the top's M5 strap east of lane 2 back off the lane's bounding-box obstruction; the grid script should leave it out in the first place. The rebuilt database has no global connection rules and no route guides, so the rounds after it set the rules again and keep the wires of nets that they cannot reroute (cd7bf1b); a rebuild that kept both would let them reroute neighbours as the earlier rounds do.
- The clock tree, flat: closed in r24 (skew 97.7, 86.0 and 84.1 ps, insertion 600.0, 471.8 and 401.0 ps), but with little room. Insertion at slow is 599.97 ps against 600, set by a sink inside lane 1 behind the trunk, which the swaps leave alone; the lanes' pins are reached at about 330 ps at slow, with the trunk on M4 and M5 where the plan puts it on M6 and M7. A trial with SLVT trunk buffers came out 44 ps earlier at the tree stage, and moving all inner clock nets to M6 and M7 took 100 ps off the insertion at global route but detoured signal nets (setup -1,220 ps), so neither change is committed (r21 record). Any later change that makes the lanes' clock later breaks insertion, and any that makes the top's sinks earlier breaks skew, until the trunk is raised. On the lane of r25 the lanes' latest sink reads 582.3 ps at slow, 455.2 ps at typical and 384.8 ps at fast (flat, `scripts/clock_floor.py` on the files of r27's second round), which leaves the top's sinks a window of 484.3 to 580.3 ps at slow.
- Own final-layout checks on r24's sign-off run (`make check-final`), all eight pass: check-flat-timing (setup +9.0 ps, hold +5.8 ps, with the lanes' token buffers and distance tables derated by 5% where 10% was due, which can hide up to about 11 ps on the token read data), check-clock-tree (above), check-outline, check-slvt (top's own 8.37%), check-scan-flush, check-clock-slew (no SDC limits clock-path slew, so it has nothing to hold), the four-state check on the final netlists and check-ir-budget (VSS 2.491% at 1.25 times peak, VDD 2.474%). signoff/pending holds no row.
- `make signoff` and `make views` have not yet run to the end from a clean checkout. r24's clean rebuild on the RTL of f283d7e showed the lane repeating r20 byte for byte (netlist, DEF, LEF and Liberty views) and the top repeating r21's reports line for line through its finish, but it was cut short in the top's second ECO round when the build folder was lost between sessions. r25 is the next such rebuild, on the new RTL (below). `make views` writes the top's LEF and one Liberty view a corner, each corner in a session of its own; its abstract step was run by hand for each corner on r24's layout (r24 record), but `make views` itself has not run.
- The top's own logic is 43,088 cells against the requirement's estimate of 16,000 (under the sign-off bar of 48,000); the lane is 18,829 logic cells (r25 synthesis) against 22,000 at the largest allowed sync depth.
- Icarus 13 cannot read the stitcher's variable indices into packed arrays, so the four-state X check runs on the synthesized netlists rather than the RTL. Nor can it compile the testbench (member selects on function results), which sign-off builds with Verilator; the ratio sweep (r26) and the test runs of 024cf53 and eec567f used a Verilator build with sign-off's flags.
- The top's mutants check passes, and sign-off notes three survivors. Mutant 25 (rtl/infl_lane_sync.sv line 82, `record` stuck at 1 in one entry's gate enable) and mutant 97 (rtl/infl_lane.sv line 314, `window_open` stuck at 1) cannot change an output, so no test can catch them. `tests/formal/prove.sh` (in CI) proves the first equivalent on the sync window, with a reply's pointer and slot compared under valid (in every cycle they differ, frame 138). The second is proved only on a window of eight entries and under the assumption that no query reaches a lane between an exact start and its next clear; without the assumption the miter fails in frame 6. A bench monitor saw 81 exact starts on lane 3 and no such query over the twelve runs, but the assumption is not proved at the top. Mutant 3 (rtl/infl_lane_ctrl.sv line 370, `phase == P_IDLE` stuck at 1, so `head` follows `alloc_ptr` in every cycle) is new with the fix of f283d7e, which took `head` out of the drain and limit compares. `head` now reaches the resolver only as `res_head`, which the resolver reads for a chunk that started exactly, a few cycles after the start and before the lane can have allocated a token, and for an empty job while the lane is idle, where `head` equals `alloc_ptr` anyway. This is argued, not proved, and no test catches the mutant.
- The lane's mutants check passes with 28 of 30 caught and 17 of 20 control mutants. Mutant 7 (entry 64's clock gate of the sync window held off) is caught by `dr` job 22, whose overrun links at the last entry of a 65-entry window and whose `RESTARTS` is checked exactly. Five survivors remain. The draw on 8e42786 numbers them 21, 26, 96, 98 and 104 (earlier draws gave 20, 25, 96, 99 and 105). We found no way for mutants 21, 26, 98 and 104 to change the top's data or registers, so no test at the top's ports catches them. The reasons below are argued, not proved.
  - Mutant 21 (rtl/infl_lane_token.sv line 229, `alloc_ptr` reset to 128) writes 128 stale tokens after a reset and moves the lane's pointers by 128. The stitcher loads `tok_free` from `tok_wr_ptr` at every job start, so the offset only renames the token slots. If a job's `START` were taken within 128 cycles of the reset, a lane would have fewer free slots until the stitcher first reads there, but never fewer than 128 and its write queue. A guessed chunk then still fills its 128-entry window before it stalls, and only the timing changes.
  - Mutant 26 (rtl/infl_lane_decode.sv line 401) keeps a chunk restarted at its own end from querying its first overrun symbol, so the link moves one entry on. The restart point is the next chunk's first bit, where that chunk's guess starts too, so the overrun and the window hold the same symbols and both links commit the same bytes. The window stops after entry 0 only at an end-of-block, an error or the end of the data, and the overrun then ends the job at the same place.
  - Mutant 98 (rtl/infl_lane_sync.sv line 144) answers a query every three cycles instead of two. A reply depends only on the window's entries, which are recorded in order, so the mutant changes when replies come and not what they say. In the RTL an overrun already runs at one symbol every three cycles, held by its limit of five queries in flight (2.99 cycles a symbol on the `overrun` job, held 38% of the time), whereas the interface and `model/timing.py` count two. The mutant adds up to 9% to a job's `JOB_CYCLES` at full rate (25,171 to 27,360 cycles on the `overrun` job, and 3.572 to 3.563 bytes per cycle on `sustained`). No document states a job's cycles closely enough to tell the two apart.
  - Mutant 104 (rtl/infl_lane_sync.sv line 153) keeps the window's query queue across a start or flush. Kept queries could matter only at the start of a guessed chunk, and a lane starts one only after its last chunk has been committed. By then its window is closed, and a closed window answers a query every two cycles. At a restart or flush the window is closed, so a kept query is answered as a miss, which the resolver drops (the overrun's tag has changed) or the overrun lane ignores (it has decided). A monitor on the four sync windows found the queue empty at every clear over the twelve runs.
  - Mutant 96 (`window_open` always high) is the top's mutant 97, proved by `tests/formal/prove.sh` only at depth 8 and under an assumption. Each of the five changes the lane's ports, and sign-off's own proof finds a difference at the lane for 21, 96 and 105.
- An overrun decodes about one symbol every three cycles, where the requirements ask each lane for one symbol every two cycles. A bench monitor on the `overrun` job (run once, not kept in the repository) read 2.99 cycles a symbol, with the overrun lane held 38% of the time at its limit of five window queries in flight, which is shorter than a query's round trip through the resolver and the next lane's window. The job takes 25,171 cycles against the 17,566 of the model's cycle estimate (`model/timing.py` counts two cycles a symbol). Sustained throughput, where overruns are a few symbols long, stays at 3.57 bytes per cycle. The RTL is unchanged for this so far; the likely mend is a credit count that covers the round trip.
- Sign-off's power for the top reads 150.2 mW (r18 to r24) against 76.0 mW in r15. Its per-instance table (r23) gives 18.0 mW to the top's own cells and 20.4 mW to its eight SRAMs; the other 111.9 mW is the four lanes' (about 28 mW each on the top's peak run, against 18.47 mW on the lane's own). Why the lanes draw more at the top, and what r15 counted, was not traced.
- The bench's runs take 47 to 78 s together, depending on the machine's load, over the 40 s that sign-off asks for (a note, not a failure).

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
