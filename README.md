# Llobregat-INFL

Llobregat-INFL is a four-lane speculative Deflate decoder for a storage offload controller, built in ASAP7 with a core clock of 800 MHz. A job of up to 16 KiB of compressed data is written into four input banks, a header unit builds the decode tables and copies them into four lanes, and each lane decodes 128-byte chunks from a guessed start. A resolver links each chunk to the one before it, restarts a chunk whose guess was wrong and commits tokens in order, and a stitcher expands them into bytes with a 32 KiB history. The lane (`infl_lane`) is hardened once and placed four times at the top (`infl`).

![Top level, finished GDS](runs/infl_route.png)

![Lane, finished GDS](runs/infl_lane_route.png)

The design is **not signed off**. The RTL is frozen at commit 10cb2c9. The lane is routed clean and finished to GDS, and its second full `signoff run` (r14) is SIGNOFF OPEN: 26 checks pass, and ir and electrical miss, each a row in `signoff/pending`. The top is routed (six iterations of detailed route, 39 violations left), finished to GDS and taken through its first full `signoff run` (r15), which fails (SIGNOFF FAIL: 19 checks pass; rtl, structure, crossings, macros, routing, drc, slack, clocks, electrical and levels fail); each miss of that run is now a row in `signoff/pending` with its figure, except those mended in the configuration after it (see Open). Neither level has been through the ECO stage. Figures below name their run and commit; records are in `runs/`.

## Targets and results

Timing before the clock tree uses ideal clocks. Top figures rest on the lane's finish-stage views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns, no negative slack | lane: sign-off setup slack +68.2 ps; top: sign-off setup -132.9 ps (523 endpoints, stitcher), flow's extracted figure +66.6 ps | lane r14, 82f447c; top r15, 82f447c |
| Hold, every corner | no negative slack | lane: sign-off hold slack +7.7 ps; top: -98.3 ps slow, -84.8 ps fast (lane outputs into the resolver); flat over both netlists -13.1 ps slow, -44.6 ps fast | as above; check-flat-timing on r15 |
| Sustained throughput | at least 3.2 bytes per cycle | 3.57 | bench `+test=sustained`, r14 |
| Peak-power run | under 50,000 cycles | 34,583 cycles | bench `+test=peak`, r14 |
| Lane size, sync depth 64 to 128 | nearest 22,000 cells | 19,036 logic cells at depth 128 (20,276 cells by sign-off's count) | r01, d8615f1; r14 |
| Top's own logic | at most 48,000 logic cells (1.5 x 32,000) | 43,106 | r04, 11f18a5 |
| Lane utilization, near-square | 54% routed | 53.19% (cells, taps and macros over the core), outline 112.27 x 112.32 um | check-outline on r14 |
| Channels between lanes | at most 12 um, power only | 9.99, 10.13 and 9.99 um, no instance in them | check-outline on r15 |
| SLVT share | at most 25% of cells | 0.43% over the hierarchy (lane 0.23%, top's own 0.79%) | check-slvt on r14 and r15 |
| Scan chains flush in shift mode | all 21 | 21 of 21 on the final netlists, longest 2,194 flops | check-scan-flush on r14 and r15 |
| Coverage, lines and branches | 90% | 100% at both levels, with reasoned exclusions | r14 (lane), r15 (top) |
| Mutants | 85% (lane), as locked (top) | lane 27 of 30 (90%); top passed | r14, r15 |
| Clock insertion, skew (flat) | 600 ps, 100 ps | flat over 31,720 sinks: insertion 743.7 ps slow, 602.8 typical, 526.4 fast; skew 266.8, 236.5, 220.5 ps (the flow's figure with the lanes' views: 478.7 ps, skew 153.0 ps slow) | check-clock-tree on r15 and r14's sign-off runs |
| Clock-pin slew, typical | 60 ps | lane 16.5 ps; top 26.9 ps (extracted) | r13, r15 |
| Static IR drop at 1.25 x peak power | 3% per rail | VSS 2.397% (top 1.496% plus lane 0.421%, times 1.25), VDD 2.282%; the lane alone misses its 0.4% share | check-ir-budget on r14 and r15 |
| DRC, LVS | clean | lane: drc 3 of 3, lvs 7 of 7 passed; top: drc 3 of 10 (66 markers on the clock trunk's double-width wires and at one M6 spot) | r14, r15 |

## Closed and open

Closed: the specification, interface and integration notes; the design review table (DR-1 to DR-13, R2, R3); the reference model and its suites; the full RTL of both levels, frozen at 10cb2c9; the testbench, whose twelve runs pass (sustained 3.57 bytes per cycle); mutants at both levels (lane 27 of 30, r14); gate-level runs of both levels (24 of 24 each); equivalence of the lane's netlist to its RTL, with the distance-base ROM's address register listed as retimed (r14); coverage at 100% of lines and branches at both levels, in CI; both levels placed within the target; the lane's outline sized for 54% routed; scan chains re-laid after the tree in a hold-aware order (r08); the top's trunk, balanced branches and tap (r09); the lane's clock gates kept on their placed sites (r12); the lane routed with no violations and finished to GDS, and signed off with only ir and electrical open (r14); the top's corridor floorplan (r12); the top routed, finished to GDS and through a full sign-off run (r15); CI.

Open:

- The ECO stage of both levels. At the lane it buffers the 66 ports that sign-off names, repairs slew with a margin and moves the dist-table SRAM's clock buffer onto a strap, but its detailed route stopped on a pin without access (DRT-1231) and, restarted, converged too slowly for the session (607 violations after two passes, r14). The lane's three slews over 0.32 ns, 66 unbuffered ports and 0.421% VSS drop stand in `signoff/pending` until it runs. The top was therefore finished against the lane's finish stage (`LANE_DONE`).
- The top's sign-off run (r15) fails slack (setup -132.9 ps, hold -98.3 ps), electrical (192 slews up to 1.16 ns on the header's table data, 20 unbuffered ports), drc (66 markers: the trunk's double-width wires break the kit's width and bend rules on M4 to M7, and 24 M6 spacing markers near lane 3), macros (the lane's final LEF differs from the early one that the top was built with in its implant obstructions), crossings (the reg_clk scan chain ends on the first stage of the register-port reset synchronizer; two configuration entries mended after the run), clocks (port registers' skew 91 ps against 62.5 ps, seven clock pins at 77 ps against 60 ps at typical) and rtl (5 flops that synthesis put behind the header's code-length order ROM; a retimed listing gave ERROR, and `synth -nordff` is the fix at the next rebuild). Hold, slew and port buffers are the top ECO's work; the chain end, the trunk's wire rule and the LEF are the next pass of the top.
- Top clock skew 153 ps at slow against 100 ps. The long-leaf split also splits the trunk's lane branches, one region near the stitcher is 60 to 120 ps late, and a clock gate hangs 85 um from its feed (r15).
- Own final-layout checks on r14's and r15's sign-off runs: check-flat-timing fails (setup -132.9 ps, hold -44.6 ps flat) and check-clock-tree fails (flat insertion 743.7 ps and skew 266.8 ps at slow; the lanes' own insertion adds to the top's tree, which the flow's figure takes from the early views); check-outline, check-slvt, check-scan-flush, check-ir-budget, check-clock-slew (no SDC limits clock-path slew) and the four-state check on the final netlists pass. Both failures are rows in `signoff/pending`.
- The top's own logic is 43,106 cells against the requirement's estimate of 16,000 (under the sign-off bar of 48,000); the lane is 19,036 logic cells against 22,000 at the largest allowed sync depth.
- Icarus 13 cannot read the stitcher's variable indices into packed arrays, so the four-state X check runs on the synthesized netlists rather than the RTL.
- The bench's runs take about 67 s together on a loaded machine, over the 40 s that sign-off asks for (a note, not a failure).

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

It runs `signoff run --only lock,design,bench,coverage` on both levels (and mutants at the top), the lane through global placement, `signoff run --early` on both levels, the floorplan and scan check, the four-state X check and the model's unit tests. `make lane` and `make top` build the levels stage by stage; `build/` should be a link to a folder outside the checkout.
