# Llobregat-INFL

Llobregat-INFL is a four-lane speculative Deflate decoder for a storage offload controller, built in ASAP7 with a core clock of 800 MHz. A job of up to 16 KiB of compressed data is written into four input banks, a header unit builds the decode tables and copies them into four lanes, and each lane decodes 128-byte chunks from a guessed start. A resolver links each chunk to the one before it, restarts a chunk whose guess was wrong and commits tokens in order, and a stitcher expands them into bytes with a 32 KiB history. The lane (`infl_lane`) is hardened once and placed four times at the top (`infl`).

![Top level, finished GDS](runs/infl_route.png)

![Lane, finished GDS](runs/infl_lane_route.png)

The design is **not signed off**. The RTL is frozen at commit 10cb2c9. The lane has been routed clean, finished to GDS and taken through a full `signoff run` (SIGNOFF FAIL: mutants, gatesim, rtl, ir and electrical miss, each listed in `signoff/pending`; run r13, flow d73a616). The top routes globally without overflow on its new floorplan (r12) but has no detailed route, GDS or sign-off run yet. Figures below name their run and commit; records are in `runs/`.

## Targets and results

Timing before the clock tree uses ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns, no negative slack | lane +288.1 ps extracted, sign-off slack check passed; top +0.1 ps after its tree, -177.4 ps at global route before repair | lane: r13, d73a616; top: r13, d73a616 |
| Hold, fast corner | no negative slack | lane -13.9 ps in the flow's own figure with its 10 ps margin (ECO not run), sign-off slack check passed; top -0.1 ps after its tree | as above |
| Sustained throughput | at least 3.2 bytes per cycle | 3.57 | bench `+test=sustained`, d34d6cc |
| Peak-power run | under 50,000 cycles | 34,405 cycles | bench `+test=peak`, 6574108 |
| Lane size, sync depth 64 to 128 | nearest 22,000 cells | 19,036 logic cells at depth 128 | r01, d8615f1 |
| Top's own logic | at most 48,000 logic cells (1.5 x 32,000) | 43,106 | r04, 11f18a5 |
| Lane utilization, near-square | 54% routed | 53.2% routed, core 110.11 x 110.16 um | r13, d73a616 |
| Channels between lanes | at most 12 um, power only | 10.01 um, no instance in them | r06, check-outline on the placed top |
| SLVT share | at most 25% of cells | 0.31% over the hierarchy, placed | check-slvt on r02's databases |
| Scan chains flush in shift mode | all 21 | 21 of 21, placed netlists | check-scan-flush, r02's databases |
| Coverage, lines and branches | 90% | 100% at both levels, with reasoned exclusions | signoff `--only coverage`, f48d2e1 |
| Clock insertion, skew (flat) | 600 ps, 100 ps | lane alone 169 to 221 ps, skew 52 ps at slow (extracted); top tree 612 to 764 ps at slow, skew 152 ps slow, 115 ps typical (placement parasitics) | lane r13, top r13; d73a616 |
| Clock-pin slew, typical | 60 ps | lane 16.5 ps extracted (23.9 ps at slow); top 116.8 ps after its tree (one gate's feed) | r13 |
| Static IR drop at 1.25 x peak power | 3% per rail | lane alone: sign-off's VSS drop 0.421% against its 0.4% block limit; top not run | r13 |
| DRC, LVS | clean | lane: sign-off drc 3 of 3 and lvs 7 of 7 passed; top no GDS yet | r13 |

## Closed and open

Closed: the specification, interface and integration notes; the design review table (DR-1 to DR-13, R2, R3); the reference model and its suites; the full RTL of both levels, frozen at 10cb2c9; the testbench, whose twelve runs pass (sustained 3.57 bytes per cycle); mutants at the top (19 of 20 caught; the lane's full run of r13 drew a new set and caught 25 of 30, see Open); coverage at 100% of lines and branches at both levels, now in CI; both levels placed within the target; the lane's outline sized for 54% routed; scan chains re-laid after the tree in a hold-aware order (1,551 delay cells against 4,314 in the first pass, r08); the top's trunk, balanced branches and tap (r09); the lane's clock gates kept on their placed sites, which let its detailed route converge (r12); the lane routed with no violations, finished to GDS, with sign-off's DRC, LVS, timing, power and bench checks passing (r13); the top's corridor floorplan, which routes globally without overflow (r12); CI.

Open:

- The lane's sign-off run (r13) fails five checks, each a row in `signoff/pending`: 3 slews and 66 unbuffered ports (the ECO stage, which repairs both, did not run on this layout); 0.421% VSS drop against 0.4% beside the dist-table SRAM's clock buffer; 16 registers whose next state differs from the RTL through 15 recoded registers of the decoder's pending distance, and all 24 gate-level runs failing when registers start at ones (not traced yet); 25 of 30 mutants caught against 85%.
- The top: global route without overflow on the corridor floorplan (r12), but no detailed route, GDS or sign-off run. Its setup repair at global route did not finish (1,011 failing endpoints behind a tree whose history SRAMs are clocked 200 ps after their registers) and is now left to the tree. Its detailed route stops after six iterations (`TOP_DROUTE_ITERS`).
- Clock insertion at the top (612 to 764 ps at slow) and skew (152 ps at slow, 115 ps at typical) miss 600 and 100 ps, and one clock gate's feed has 82 ps of slew (r13).
- Own final-layout checks (`make check-final`) have no top layout to run on.
- The top's own logic is 43,106 cells against the requirement's estimate of 16,000 (under the sign-off bar of 48,000); the lane is 19,036 logic cells against 22,000 at the largest allowed sync depth.
- Icarus 13 cannot read the stitcher's variable indices into packed arrays, so the four-state X check runs on the synthesized netlists rather than the RTL.
- The twelve bench runs take about 66 s together on a loaded machine, over the 40 s that sign-off asks for (a note, not a failure).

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
