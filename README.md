# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer, a hard block of 185.328 x 116.640 um on ASAP7. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane. A 512-bit image bus crosses the block on its own clock. The node store is banked onto eight 256x34 SRAM macros, since the 2048x39 macro was withdrawn.

<img src="runs/r13_final.png" alt="Release 2.0 as placed, runs r13 and r15" width="480">

Release 2.0 (run r15, the picture above, and `runs/r13_routed.png` with its wiring, both drawn in run r13 and equal byte for byte to run r15's) is the current one. It has the function of release 1.1, reads `ID` as 0x43520003 and is built with the core clock at 833 ps. Its one database is signed off at the 1.2 GHz grade and at the specification's 1.06 GHz, and its abstract is a drop-in for 1.1's.

Figures of run r15: `make release` on a fresh clone of commit `766ac83` with an empty build folder.

| Target (the specification's) | Limit | 1.2 GHz grade (`care_raster_1200`) | 1.06 GHz (`care_raster`) |
|---|---|---|---|
| Setup at SS, every mode and clock, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | +12.5 ps | +122.5 ps |
| Hold at SS, TT and FF, every mode | WNS >= 0 | +0.6 ps | +0.6 ps |
| Port skew at the port registers | 5% of the period, at least 30 ps | within each clock's limit: `core_clk` 20.3 ps (limit 41.65), `pass_clk` 22.6 ps (50), `ring_clk` 41.7 ps (500) | the same (`core_clk` limit 47.15) |
| Clock slew at TT | at most 60 ps | 50.8 ps | 50.8 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | met |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | 4 |
| Tile interval, `tile_interval_cycles` | at most 64 | 64.00 | 64.00 |
| First tile latency, `first_tile_latency_cycles` | reported | 75 (1.1: 74 at this clock) | 85 (1.1: 84) |
| SLVT share | at most 32% | 0.9% of 41,969 cells | the same database |
| Static IR drop at SS, worst rail | at most 3% | 2.31% (139.7 mW) | 2.11% (128.6 mW) |
| Cells | about 48,000 placed | 37,369 synthesized, 41,969 final without taps and fill | the same database |
| Die | the 1.0 outline | 185.328 x 116.640 um, pins and pin order of 1.1 | the same database |
| DRC | no violation beyond a stock block's | 0 in the 46 of 228 windows that sign-off's deck drew | the same GDS, the same 46 windows |
| LVS, equivalence with the RTL and the synthesized netlist | clean, proved | clean, proved | clean, proved |
| Gate-level runs, scan shift of eight chains, four-state | pass | pass | gate-level runs pass (the own checks ran once, on the one database) |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 96.7% and 85% of mutants killed | 100% lines and branches, 93.3% and 85% (its bench runs at 943 ps) |
| Sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS (29 passed) in `make release`, `--release` passed (29 passed) | SIGNOFF PASS (29 passed) in `make release`, `--release` passed (29 passed) |

Every figure comes from run r15 (`runs/r15_release.rst`): one `make release` on a fresh clone of commit `766ac83` with an empty build folder built the database, signed off both grades on it with every own check, and wrote the hand-off set, and `signoff run ... --release` then passed on both. The database equals run r13's stage by stage, since no RTL, flow or constraint file changed after `24ed906`. Sign-off's DRC runs its deck on a sample of the die in each run, 46 of its 228 windows of 10 um, drawn with more weight where there are more wires, and found no violation in them; the other 182 windows of the 2.0 GDS were not checked. Figures through the SRAM macros (their clock-to-output, the macro power in the IR figure) rest on the kit's typical-only macro views and are estimates.

Release 2.1 (RTL frozen at `e2e3cf1`) is being built. It hides the staged push's cycle at the tile end and for the next tile's first record, reads `ID` as 0x43520004, adds 28 spare-cell groups (336 cells) for a later fix in the routing layers and vias alone, and repairs hold to the flow's 5 ps margin on the extracted database. Its placement at 833 ps reads +25.2 ps with the spares in (*Care-area rasterizer plan*, Release 2.1). Until its release run has signed off, 2.0 stays the current release.

## Releases

| Release | Core clock | `ID` | Built by | Run | Hand-off set |
|---|---|---|---|---|---|
| 2.0 | 833 ps, signed off at 833 and 943 ps | 0x43520003 | `make release` on a clean checkout of `766ac83` (the RTL frozen at `24ed906`) | r15 (first built in r13) | `build/handoff/2.0` |
| 1.1 | 943 ps | 0x43520002 | `make release` on a clean checkout of `dcf9718` (1.1 is an ECO on the 1.0 database) | r10 | `build/handoff/1.1` |
| 1.0 | 943 ps | 0x43520001 | the same command, which builds both | r10 (first released from r07, `54a18d3`) | `build/handoff/1.0` |

Release 2.0 is built by `make release` on a clean checkout of `766ac83`, and releases 1.0 and 1.1 by the same command on `dcf9718`, not from the 2.1 tree. Their figures are in `runs/r10_release.rst` and, for DRC, `runs/r11_drc.rst`. The differences of 2.0 from 1.1 at the ports, in timing models and in power are in *Care-area rasterizer integration*, Release 2.0.

## Open items

| Item | Reason |
|---|---|
| Leaf-queue clock gates not balanced with the node registers | The entry gates stand at the head of their branches, clocked about 120 ps before the staging register. Their enables start at registers and have at least +42.2 ps at SS. Three ways were tried: the staged push, which took the decode off the enables (run r12), no tree behind each gate, which let the tree builder clock the gates 24 ps later but raised the entries' clock slew to 128 ps against 60, and the tree builder's level balancing, which built the stock tree again (run r14). The stock tree stays. |
| Five placed path families within 5% of 833 ps left in the RTL | The span writer's mark lookahead (+28.8 and +33.5 ps), `cmd_data` to the reserved flag (+35.4), `loop_sample` (+40.4) and the walker's age order (+40.4), at placement before any timing repair. RTL changes took four of them off (run r14), but their release trial missed setup by 43.4 ps at global routing on `cmd_valid` into the command port's head gate (run r16). With the command port's gate enables from registers as well, placement read +40.7 ps and global routing +24.0 ps, and a 7.4 ps hold miss at a load-port input stopped it before detailed routing (run r17). Release 2.0 carries none of them (*Care-area rasterizer plan*, Release 2.0). |
| Design review rows D1, D5, D6 (tested from 2.1 on) | The 2.1 bench tests the room check's deciding case (D1, `+test=stall`) and child bases 2044 and 2045 (D6, `+test=malformed`), and each case fails on its mutant. The leaf queue asserts each room flag against its definition once reset has been seen (D5), and the assertion fails in eleven of twelve runs with the room flags one entry short. The mutant check on the 2.1 RTL caught 30 of 30 and 16 of 20 in control logic, with survivor 7 gone. Survivor 99 (`reading & word[0]` stuck at 1 in lane 0's mask reader, unchanged RTL) has neither a test nor a written argument yet, and row F6's directed case is not in the bench. |
| Tile-end timing (row D2) | The tile-end case (`+test=slots`) passes on 2.0, 1.1 and 2.1, because with walks at the four-cycle loop the last decode falls at least six cycles before the writer's last row on 2.0, so the phase of row D2 is not reached from the ports. A lane testbench of the 2.1 review reached it and found 2.0 one or two cycles late in 504 of 1,400 runs and 2.1 never (rows D2 and F3). |
| Floorplan check's utilization rule | The rule was 53% within 1 point while it sized the core. The 2.1 netlist starts at 54.67% on the held 1.0 outline, so from 2.1 the check allows 52% to 55% (*Care-area rasterizer floorplan and flow*, Floorplan). |
| E3 | A command offered through a core reset is met by a host rule, not by hardware (*Care-area rasterizer interface*, Class map). |
| Margins | Hold +0.6 ps at both grades; setup +12.5 ps at 1.2 GHz. |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs two streams side by side: `signoff` on the lock, design, bench, coverage and mutants of the 1.2 GHz configuration, on the lock and design of the 1.06 GHz one, the random-start simulation and its self-test and the abstract comparison's self-test; and the flow through placement at 833 ps, `signoff --early` of `care_raster_1200` on the placed database, and the own checks with their self-tests. CI (`.ci/run` on a fresh clone with an empty `HOME`) passed in 878 s on `5ef3c58` (records of run r15), in 1,046 s on `766ac83`, the last commit that CI read, in 1,001 s on `eccb060`, its first four minutes beside the last hand-off step of run r13, and in 912 s on `6b68a3d` beside a release run (run r12).

```
make release          # build, both sign-offs, own checks, hand-off set in build/handoff/2.1 (about four hours)
make place            # synthesis, floorplan, scan swap, placement
make path-families    # setup path families within 5% of the period at placement
make ci               # everything that CI runs
make final            # clock tree, routing, timing ECO, fill and GDS
make signoff          # both grades' sign-off on the one database, and the own checks
make views            # hand-off set, after make signoff
make lef-compare OLD_HANDOFF=DIR     # the abstract against another release's
make views-compare OLD_HANDOFF=DIR   # the timing models against another release's
```

Every stage runs at eight threads, and the Makefile refuses any other `THREADS`, because placement and routing repeat exactly only at a fixed count and the stage stamps hold the command line. A stage runs again only when its inputs change in content. `build/` is scratch space and can be a link to a cache folder.

The own checks are the random-start simulation, the scan shift simulation of the eight chains, the four-state reset simulation, the Vt mix, the floorplan and scan check, and the withdrawn-macro test on the netlist and every hand-off view. Each has been seen to fail on a bad input by its self-test.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/`, `sim/macros/`, `model/`, `tb/` | RTL (top `care_raster`), SRAM simulation models, reference model, testbench |
| `constraints/` | SDC by grade and mode, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the report scripts |
| `signoff/` | both grades' sign-off configurations and the locked limits |
| `tests/` | own checks and their self-tests, inputs in `tests/cases/` |
| `doc/` | plan, interface, floorplan and flow, integration guide, design review |
| `runs/` | table of runs, run records, layout pictures |
