# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer, a hard block of 185.328 x 116.640 um on ASAP7. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane. A 512-bit image bus crosses the block on its own clock. The node store is banked onto eight 256x34 SRAM macros, since the 2048x39 macro was withdrawn.

<img src="runs/r23_final.png" alt="Release 2.2 as placed, runs r23 and r26" width="480">

Release 2.2 (run r26; the picture above and `runs/r23_routed.png` with its wiring, byte-equal in runs r23 and r26) is the current one. It is release 2.1 with one change in the ring bridge: after a core reset, `cmd_ready` rises only when the core holds the class map of the ring's registers, so a class-map write made during the core reset, at power-up between the ring's and the core's release, or after the release is in the first tile (*Care-area rasterizer interface*, Tile commands). `ID` still reads 0x43520004. Its one database is signed off at the 1.2 GHz grade and at the specification's 1.06 GHz, with the 28 spare-cell groups of 2.1 and hold repaired to the flow's 5 ps margin in four ECO rounds. In the routed picture M2 is blue, M3 green, M4 orange, M5 red, M6 purple and M7 black, the supply straps on M8 and M9 are light grey and the macros are outlined in teal.

Figures of run r26 (`runs/r25_r26_release_2.2.rst`), `make release` of commit `e2971eb` on a fresh clone with an empty build folder and an empty `HOME`: every stage from synthesis to the hand-off set, SIGNOFF PASS on both grades, every own check, and then `signoff run --release` on both grades. The figures in parentheses are release 2.1's (run r21).

| Target (the specification's) | Limit | 1.2 GHz grade (`care_raster_1200`) | 1.06 GHz (`care_raster`) |
|---|---|---|---|
| Setup at SS, every mode and clock, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | +5.3 ps (2.1: +10.7) | +115.3 ps (2.1: +111.3) |
| Hold at SS, TT and FF, every mode | WNS >= 0 | +5.0 ps at FF, +11.4 at TT, +22.4 at SS (2.1: +5.0 at FF) | the same |
| Port skew at the port registers | 5% of the period, at least 30 ps | `core_clk` 40.1 ps (limit 41.65), `pass_clk` 20.6 ps (50), `ring_clk` 27.8 ps (500) in mode func | the same (`core_clk` limit 47.15) |
| Clock slew at TT | at most 60 ps | 47.9 ps | 47.9 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | met |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | 4 |
| Tile interval, `tile_interval_cycles` | at most 64 | 64.00, and 64 at every phase of the tile-end case up to one cycle before the last row | 64.00 |
| First tile latency, `first_tile_latency_cycles` | reported | 74 (2.1: 74) | 79 (2.1: 84) |
| SLVT share | at most 32% | 0.9% of 44,437 cells | the same database |
| Static IR drop at SS, worst rail | at most 3% | 2.32% VDD, 1.93% VSS (140.2 mW) | 2.12%, 1.76% (128.9 mW) |
| Cells | about 48,000 placed | 39,326 function cells synthesized, 44,101 function cells and 336 spare cells final, without taps and fill | the same database |
| Die | the 1.0 outline | 185.328 x 116.640 um, pins and pin order of 2.1 | the same database |
| DRC | no violation beyond a stock block's | 0 in the 46 of 228 windows that sign-off's deck drew | the same GDS |
| LVS, equivalence with the RTL and the synthesized netlist | clean, proved | clean, proved, with the spare cells in | clean, proved |
| Gate-level runs, scan shift of eight chains, four-state | pass | pass, with the class-map cases of `+test=core_reset` (0 of 101 points fail) and `+test=scan` (0 of 5) | gate-level runs pass (0 of 95 and 0 of 5); the own checks ran once, on the one database |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 30 of 30 and 16 of 20 killed | 100%, 30 of 30 and 16 of 20 |
| Sign-off | SIGNOFF PASS, then `--release` | SIGNOFF PASS (28 passed, record written) in `make release` (run r26); `--release`: SIGNOFF PASS (29 passed, record compared) | SIGNOFF PASS (28 passed) in `make release` (run r26); `--release`: SIGNOFF PASS (29 passed, record compared) |

Sign-off's DRC draws 46 of the die's 228 windows of 10 um, weighted to where there are more wires, and found no violation in them; the other 182 windows of the 2.2 GDS were not checked. Figures through the SRAM macros (their clock-to-output, the macro power in the IR figure) rest on the kit's typical-only macro views and are estimates. The surviving control mutants are 99, 102, 106 and 110, each with a written argument that no port sees it (*Care-area rasterizer plan*, Mutants that no port can see). The port skew of `core_clk` at 833 ps is within 1.6 ps of its limit, set by lane 3's mask output `ready` register.

## Releases

| Release | Core clock | `ID` | Built by | Run | Hand-off set |
|---|---|---|---|---|---|
| 2.2 | 833 ps, signed off at 833 and 943 ps | 0x43520004 | `make release` of `e2971eb` from an empty build folder (run r26) | r26 | `build/handoff/2.2` |
| 2.1 | 833 ps, signed off at 833 and 943 ps | 0x43520004 | `make release` of `46344a8` (the RTL frozen at `e2e3cf1`), in run r19's build folder | r21 | `build/handoff/2.1` |
| 2.0 | 833 ps, signed off at 833 and 943 ps | 0x43520003 | `make release` on a clean checkout of `766ac83` (the RTL frozen at `24ed906`) | r15 (first built in r13) | `build/handoff/2.0` |
| 1.1 | 943 ps | 0x43520002 | `make release` on a clean checkout of `dcf9718` (1.1 is an ECO on the 1.0 database) | r10 | `build/handoff/1.1` |
| 1.0 | 943 ps | 0x43520001 | the same command, which builds both | r10 (first released from r07, `54a18d3`) | `build/handoff/1.0` |

Releases 2.1, 2.0, 1.1 and 1.0 stay buildable from their release commits and are not built from the 2.2 tree: 2.1 by `make release` of `46344a8`, 2.0 by `make release` on a clean checkout of `766ac83`, 1.0 and 1.1 by the same command on `dcf9718`. Their figures are in `runs/r21_release.rst`, `runs/r15_release.rst`, `runs/r10_release.rst` and, for DRC, `runs/r11_drc.rst`. The differences of each release from the one before, at the ports, in timing models and in power, are in *Care-area rasterizer integration*.

## Open items

| Item | Reason |
|---|---|
| Routing repeats | Placement repeats byte for byte at eight threads. The clock-tree stage does not: its last mirroring pass read an HPWL of 371,658.0 um in run r25 and 371,658.2 um in run r26, from equal logs up to there, and the two databases part from that step. The two runs differed only in their cores, so the outcome follows the threads' scheduling. A rebuild gives one of the two databases, and both passed sign-off at both grades (run r25's at +12.0 ps of setup at 833 ps, run r26's at +5.3 ps). Each of the two also came out of an earlier build (runs r22 and r23), and from the same clock-tree outcome the routed timing and the ECO rounds came out the same; no rebuild from one clock-tree database was run to show that directly. |
| Two release builds at once | Two `make release` runs side by side exceed the machine's 48 GB in sign-off: four sign-offs and the own checks ran at once, and the out-of-memory killer ended run r25's 1.2 GHz sign-off. Run one release build at a time. |
| Abstract against 2.1's hand-off set | 2.1's set is not on this machine, so `make lef-compare` against it was not run. The abstract written from 2.1's floorplan stage (commit `46344a8`, rebuilt through `make floorplan`) equals 2.2's in outline, pin names, order, directions, layers and shapes (`flow/views_lef_compare.py`, run r23), and `make views-compare` against 2.1's timing models was not run. |
| `ID` of 2.2 | Release 2.2 reads 2.1's `ID` (0x43520004), so a host cannot tell the two apart. A host that writes the class map only after `cmd_ready` has risen after a core reset, by the rule of *Care-area rasterizer interface*, Class map, gets the same tiles from both. |
| Class-map write at the release of a core reset | The ring's report reaches the core through a synchronizer, so a write carried out within about one ring cycle before `cmd_ready` rises can reach the core during the first tile. The core-reset case accepts either code per pixel for a write that the node carried out less than a ring cycle before the rise, and from 1 ring cycle before the release to 4 after it also moves the release through the ring cycle, one core cycle a step, so a tile at those late points passes even if it never took the new map. The scan run starts with the power-up case from time zero. Both cases passed in the bench checks of both sign-off configurations, which run seed 1 alone (direct runs of seeds 2 and 3 changed no core-reset verdict at 0.833 ns) with synchronizers that always resolve in two edges, and in the gate-level runs of run r26 on the final netlist at both grades, from sign-off's four start states, with no failing point. |
| The request term of `config_valid` | `config_valid` also waits for the synchronized copy request to fall. In RTL simulation the ring's busy level already covers it, so no test can see that term. It guards against the two synchronizers resolving one cycle apart. |
| Command port's register enables | Their release build (run r20) read +43.5 ps placed, +29.3 ps after the tree and +25.0 ps after global routing, against the 2.1 build's +25.2, +0.7 and +12.8 ps, but its timing ECO left 100 routing violations and the build stopped. Release 2.1 keeps the frozen command port, whose `cmd_valid` into the head gate is the 2.1 build's worst path after the tree. |
| Leaf-queue clock gates not balanced with the node registers | The entry gates stand at the head of their branches, clocked about 120 ps before the staging register. Three ways were tried: the staged push (run r12), no tree behind each gate (run r14), which raised the entries' clock slew to 128 ps against 60, and the tree builder's level balancing (run r14), which built the stock tree again. The stock tree stays. |
| Walker families of run r14 | The loop monitor compared in pairs and `oldest` formed for both values of `finish` did not join 2.1, since mutant survivors 2 and 21 in that code have no test. The span writer's parallel lookup of run r14 joined. |
| Tile-end phase from the ports | The tile-end case reaches the phase of design review row D2 with node-store loads during traffic (*Care-area rasterizer design review*, rows D2 and F3). A walk ends at least six cycles before the writer's last row only for tiles whose rows keep the writer busy from the walk's first node on. A tile whose rows come later in its walk than those of the tiles before it lengthens a single interval beyond 64 cycles, while the mean stays at 64. The lane then runs up to 60 cycles behind a 64-cycle schedule, and a command that reaches a lane late can add a few cycles to that (*Care-area rasterizer interface*, Fetch arbitration and tile rate). |
| Floorplan check's utilization rule | The rule was 53% within 1 point while it sized the core. The 2.1 netlist starts at 54.67% on the held 1.0 outline, so from 2.1 the check allows 52% to 55% (*Care-area rasterizer floorplan and flow*, Floorplan). |
| Bench time | Sign-off's bench simulation figure reads 25.4 s at 833 ps and 32.3 s at 943 ps in run r26, with run r25 beside it, against 23.3 and 21.4 s in run r24 before the class-map cases, and sign-off notes nothing on the bench's time in that run. |
| Spare flops in a later fix | A fix that uses a spare gate must clear its `dont_touch` first, and sign-off's frozen-placement check will need the spare cells' new connections listed (*Care-area rasterizer floorplan and flow*, Spare cells). |
| E3 | A command offered through a core reset is met by a host rule, not by hardware (*Care-area rasterizer interface*, Class map). |
| Release 1.1's ECO scripts | `eco/` holds the scripts and patch that built release 1.1 as an ECO on the 1.0 database. They run at commit `58d1b54` (`make release` there), and neither the build nor CI uses them here. |
| Margins | Setup +5.3 ps at 1.2 GHz, on the fetch loop. Hold +5.0 ps at FF, whose macro checks rest on typical-only views. The port skew of `core_clk` is 40.1 ps against 41.65 ps at 1.2 GHz. |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs two streams side by side: `signoff` on the lock, design, bench, coverage and mutants of the 1.2 GHz configuration, on the lock and design of the 1.06 GHz one, the random-start simulation and its self-test and the abstract comparison's self-test; and the flow through placement at 833 ps, `signoff --early` of `care_raster_1200` on the placed database, and the own checks with their self-tests. CI (`.ci/run` on a fresh clone with an empty `HOME`) passed in 669 s on `d9cad90` (documents: the lane bound and the `cmd_ready` range after a core reset), in 751 s on `4fb23b8` (the records of run r26), and in 697 s on `e2971eb` (the bench's class-map cases, the release commit of run r26), beside run r26's `--release` sign-offs. It passed in 618 s on `b70f4ee` (the records of run r24), after it had failed on `a976f4f` on the random-start self-test that `7bfddb6` changed. It passed in 983 s on `7c891be` (the records of run r21), in 1,022 s on `129ce80` and in 1,225 s on `8da96af`, the last two beside a release build, and in 908 s on `e2e3cf1` before the release builds, where it failed on the Vt-mix self-test that `849d244` mended (run r18). It passed in 878 s on `5ef3c58` (records of run r15).

```
make release          # build, both sign-offs, own checks, hand-off set in build/handoff/2.2 (about two hours)
make place            # synthesis, floorplan, scan swap, placement
make path-families    # setup path families within 5% of the period at placement
make ci               # everything that CI runs
make final            # clock tree, routing, timing ECO, fill and GDS
make signoff          # both grades' sign-off on the one database, and the own checks
make views            # hand-off set, after make signoff
make lef-compare OLD_HANDOFF=DIR     # the abstract against another release's
make views-compare OLD_HANDOFF=DIR   # the timing models against another release's
```

Every stage runs at eight threads, and the Makefile refuses any other `THREADS`, because the stage stamps hold the command line and placement repeats only at a fixed count. The clock-tree stage's last mirroring pass did not repeat between two builds of the same inputs at that count (runs r25 and r26), so a rebuild gives one of two databases, each of which an earlier build also gave. Run one `make release` at a time: two side by side exceed 48 GB in sign-off. A stage runs again only when its inputs change in content. `build/` is scratch space and can be a link to a cache folder.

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
| `eco/` | release 1.1's ECO scripts and patch, run at `58d1b54` only |
