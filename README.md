# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane, at 1.06 GHz on ASAP7. A 512-bit image bus crosses the block on its own clock. The node store is rebanked onto eight 256x34 SRAM macros after the 2048x39 macro was withdrawn.

![Placement of release 1.0, run r07](runs/r07_final.png)

The picture above shows the cells and macros as placed in run r07. The routed layout, with the signal layers M2 to M7 drawn from the GDS, is in `runs/r07_routed.png` (1.0) and `runs/r09_eco_routed.png` (1.1).

Two releases are signed off, and the hand-off set of release 1.1 is the current one. Release 1.0 is the block as first signed off. Release 1.1 adds the read-only register `IDLE` at ring address 0x12 and reads `ID` as 0x43520002, and is made as an ECO on the 1.0 database, which stays as released (*Care-area rasterizer interface*, Registers and Idle register). Run r10 built both from a clean checkout of commit `dcf9718` with one command, `make release`: the 1.0 database, its sign-off and own checks, the ECO on that database, its sign-off and own checks, both hand-off sets and the comparison of their timing models. `signoff run signoff/care_raster_eco.toml --release` then passed on the same build, and release 1.1 is the ECO database of run r10. RTL freeze of 1.0 is declared in the plan from commit `d338f57`, with a die of 185.328 x 116.640 um. The record of runs r09 and r10 in `runs/` gives what was run, the timing of every mode and corner before and after the ECO, and what was not checked.

## Release 1.1 (current)

Hand-off set `build/handoff/1.1` of run r10 (`make release`, clean checkout of `dcf9718`). Integration notes, including how far the 1.1 timing models differ from 1.0's, are in *Care-area rasterizer integration*, Release 1.1.

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, every mode and clock, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | +0.7 ps | `dcf9718`, r10 |
| Hold at SS, TT and FF, every mode | WNS >= 0 | +0.7 ps | `dcf9718`, r10 |
| Port skew at the port registers | 5% of the period, at least 30 ps | 39.3 ps worst (within each clock's limit) | `dcf9718`, r10 |
| Clock slew at TT | at most 60 ps | 52.8 ps | `dcf9718`, r10 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | `dcf9718`, r10 |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | `dcf9718`, r10 bench |
| Tile rate, `tile_interval_cycles` | at most 64 | 64.00 (from each lane's third tile) | `dcf9718`, r10 bench |
| `IDLE` and `ID`, `+test=idle` | every bit in every case of the Idle register section | pass (RTL, synthesized and ECO netlists) | `dcf9718`, r10 |
| SLVT share | at most 32% | 1.4% of 42,114 cells | `dcf9718`, r10 |
| Static IR drop per rail at SS | at most 3% | 2.11% VDD, 1.76% VSS | `dcf9718`, r10 |
| DRC | clean | 0 violations in every window: 206 of 228 checked by sign-off's DRC seeds (4 of them as unchanged windows of the 1.0 GDS), the rest by the own check (below) | `dcf9718`, r10 and r11 |
| LVS | clean | clean | `dcf9718`, r10 |
| Equivalence with the patched synthesis and RTL | proved | proved | `dcf9718`, r10 |
| Frozen: pins, pin order, outline, placement, clock tree | unchanged from 1.0 | unchanged (73 removed cells excepted) | `dcf9718`, r10 |
| Cells added (goal) | at most 240 | 191 | `dcf9718`, r10 |
| Cells removed (goal) | at most 120 | 73 | `dcf9718`, r10 |
| Cells moved (goal) | 0 | 0 | `dcf9718`, r10 |
| Nets rerouted (goal) | at most 800 | 512 | `dcf9718`, r10 |
| Gate-level runs, scan shift of eight chains, four-state | pass | pass | `dcf9718`, r10 |
| Coverage, mutants on the patched RTL | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, mutants pass | `dcf9718`, r10 |
| SIGNOFF PASS, and the release bars | | SIGNOFF PASS (30 passed), `--release` passed | `dcf9718`, r10 |

## Release 1.0

Hand-off set `build/handoff/1.0` of run r10. Its layout is the one released from run r07: the route reports of runs r09 and r10 equal r07's, and `tests/gds_window_diff.py` finds r07's and r10's GDS equal in every window.

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, every mode and clock, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | +1.3 ps | `dcf9718`, r10 |
| Hold at SS, TT and FF, every mode | WNS >= 0 | +0.7 ps | `dcf9718`, r10 |
| Port skew at the port registers | 5% of the period, at least 30 ps | 39.4 ps worst (within each clock's limit) | `dcf9718`, r10 |
| Clock slew at TT | at most 60 ps | 52.8 ps | `dcf9718`, r10 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | `dcf9718`, r10 |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | `dcf9718`, r10 bench |
| Tile rate, `tile_interval_cycles` | at most 64 | 64.00 (from each lane's third tile) | `dcf9718`, r10 bench |
| First tile latency, `first_tile_latency_cycles` | reported | 84 | `dcf9718`, r10 bench |
| SLVT share | at most 32% | 1.4% of 41,996 cells | `dcf9718`, r10 |
| Starting utilization, aspect | 53%, 1.6 | 52.84%, 1.6000 | `54a18d3`, r07 |
| Die area | 21,616.0 to 21,617.5 um2 | 21,616.7 um2 | `dcf9718`, r10 |
| Static IR drop per rail at SS | at most 3% | 2.11% VDD, 1.76% VSS | `dcf9718`, r10 |
| DRC | clean | 0 violations in every window: 207 of 228 drawn by sign-off's DRC seeds, the rest by the own check (below) | `dcf9718`, r10 and r11 |
| LVS | clean | clean | `dcf9718`, r10 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | `dcf9718`, r10 |
| Gate-level runs, three random starts and all ones | pass | pass | `dcf9718`, r10 |
| Scan shift, eight chains | flushed, memories unchanged | pass | `dcf9718`, r10 |
| Size | about 48,000 placed cells | 38,364 placed, 41,996 final (without taps and fill) | `dcf9718`, r10 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, mutants pass | `dcf9718`, r10 |
| SIGNOFF PASS | | SIGNOFF PASS (29 passed) | `dcf9718`, r10 |

Release 1.0 was first signed off and released from run r07 (`54a18d3`, `signoff run --release` passed on that build).

## What the figures leave out

Figures that rest on the SRAM macros' timing views are estimates, since the kit's views are typical-only. `signoff` adds the specification's macro power on top of each macro's own Liberty power, so its IR figure is taken at 128 mW in all, more than the 48 mW that the plan estimates. The tile interval is the sustained interval from each lane's third tile, because only the pipeline's fill at a lane's first tiles runs over 64 cycles (the specification's tile-rate section). The setup and hold margins at sign-off are small (under 1.5 ps and 0.7 ps in both releases). The pass-through's hop between its north and south bands is routed on M4 to M6 rather than on M7, and the plan now states the layers that the layout uses (*Care-area rasterizer plan*, Image bus pass-through).

DRC is sampled by sign-off, and the rest of the die is checked by an own check, not by sign-off. Sign-off's DRC checks 46 of the die's 228 windows of 10 um per run, drawn at random with more weight on windows that hold more wires, and `--seed` draws others. On the 1.0 GDS (runs r07, r09 and r10, equal in every window), 54 (0, 2 to 46, 50 to 57) seeds together drew 207 of the 228 windows, every run with 0 violations (`runs/r11_drc_cover_1.0.csv`). On the 1.1 GDS, 44 (0, 2 to 43, 45) seeds drew 202 windows with 0 violations, and 4 windows that the ECO left unchanged were drawn on the 1.0 GDS, so 206 are checked by sign-off (`runs/r11_drc_cover_1.1.csv`). The windows that no seed drew hold the fewest wires, most of them over the SRAM macros, and each comes up in about one run in sixty (`runs/r11_drc_draw_rate.txt`), so cover by seeds alone would take about 200 more runs of some 17 minutes on each file. On those windows the own check `tests/drc_uncovered.py` stands in: it cuts each window with a 2 um margin, runs the platform's KLayout deck on it and fails on any marker in a rule other than the 17 that sign-off's runs name as broken by stock blocks too. It found 0 violations in the 46 windows of the 1.0 GDS and the 44 of the 1.1 GDS that the seeds before run r11 had left, which hold the 21 and 22 windows that no seed has drawn, and on 15 windows that sign-off drew it gives the same markers as sign-off, rule by rule (run r11, `runs/r11_drc.rst`). This stays open as a `tool:` item (below).

Other weaknesses: the design review's row E3 (a command offered on `cmd_*` through a core reset, which `IDLE` does not show) is met by a host rule in the specification's Class map section, not by the hardware, and the bench checks the case and the rule. The arguments that mutants 5, 101, 105, 107 and 108 change no port rest on proofs on scratch copies that the repository does not keep (*Care-area rasterizer plan*, Verification).

## Open items

| Item | Reason |
|---|---|
| `care_raster:drc` and `care_raster-eco:drc`, cover of the whole die | tool: sign-off's DRC checks a weighted fifth of the die per run, and the windows with the fewest wires come up about once in sixty runs, so its seeds cannot cover the die in reasonable time (run r11). The own check `tests/drc_uncovered.py` stands in on the windows that no seed drew. The row is not in `signoff/pending`, because sign-off's drc check passes and sign-off refuses a row under which nothing fails. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `care_raster` |
| `sim/macros/` | simulation models of the three SRAM macros |
| `model/` | reference model used by the testbench's scoreboard |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the platform setup script |
| `eco/` | release 1.1: the change as a patch and the ECO scripts |
| `signoff/` | sign-off configurations of 1.0 and 1.1 and the locked limits |
| `tests/` | own checks (random-start and four-state simulations, scan shift, Vt mix, floorplan check self-test, withdrawn macro, DRC of the windows that sign-off's seeds never drew) and their inputs in `tests/cases/` |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, integration guide, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off checks), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, z3 (the ECO's patch finder), GNU make, GNU patch, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` on the bench with coverage and mutants, `signoff` on the lock, design and bench of the 1.1 configuration (the patched copy of the design), the random-start simulation of every bench run and its self-test, the flow through placement, `signoff --early` on the placed database, the project's own checks, and the self-tests of the GDS window comparison (`tests/gds_window_diff.py`) and of the own DRC of undrawn windows (`tests/drc_uncovered.py`).

```
make release                # both releases from a clean checkout: build, sign-off, own checks, hand-off sets, model comparison (about three to four hours)
make place                  # synthesis, floorplan, scan swap, placement
make check-floorplan        # floorplan and scan targets on the placed database
make ci                     # everything that CI runs
make final                  # clock tree, routing, timing ECO, fill and GDS of 1.0
make signoff                # both levels to GDS, then signoff and the own checks on each
make eco-netlist            # the 1.1 ECO on the 1.0 final database, to GDS and netlist
make views                  # hand-off set of 1.0 in build/handoff/1.0, after make signoff
make views-eco              # hand-off set of 1.1 in build/handoff/1.1, after make signoff
make scan-shift             # scan shift simulation of the final netlist
make drc-uncovered          # own DRC of the windows that no sign-off DRC seed drew, after make release
```

Every stage runs at eight threads. The Makefile refuses any other `THREADS`, because placement and routing repeat exactly only at a fixed count and the stage stamps hold the command line. `make views` and `make views-eco` first check that every stage of their database is up to date and stop without building anything if one is not, so a hand-off set always comes from the database that was signed off.

Release 1.1 lives in `eco/`: the change as a patch (`eco/idle_register.patch`) to the RTL, model and testbench, which make applies to a copy in `build/eco/src`, and the ECO's scripts. The patched copy is synthesized with the same script, `eco/find_changes.py` finds the flops whose next-state function changed (netlists compared point by point, random vectors and then z3 proofs), and `eco/patch.tcl` copies those flops' input cones into the 1.0 final database, removes the gates that no longer drive anything, places the new cells with every start cell locked and routes incrementally. Fill, GDS, extraction and the reports then run as for 1.0. `signoff/care_raster_eco.toml` signs it off with a `[frozen]` table and goals on the change's size.

The own checks are the random-start simulation (`tests/random_start.sh`), the scan shift simulation (`tests/scan_shift.sh`), the four-state reset simulation (`tests/four_state.sh`), the Vt mix (`tests/vt_mix.tcl`), the floorplan and scan check (`flow/check_floorplan.tcl`) and the withdrawn-macro test (`tests/withdrawn_macro.sh`, on the synthesized netlist and on every view of the hand-off set). Each has been seen to fail on a bad input by its self-test target. The own DRC of the windows that sign-off's seeds never drew (`tests/drc_uncovered.py`, `make drc-uncovered` after `make release`) has been seen to fail on a planted narrow wire and on bad inputs by `make drc-uncovered-selftest`, which CI runs. Three tools serve the records: `tests/gds_window_diff.py` names the 10 um windows in which two GDS files differ (self-test `make gds-diff-selftest`, with planted changes and bad inputs), `tests/drc_cover.py` tabulates the windows that sign-off's DRC runs drew, and `tests/drc_draw_rate.py` sets each window's draws beside its wires. `eco/report_paths.tcl` and `eco/report_port.tcl` report the ECO's changed flops and one port's shortest paths, and `flow/release_figures.py` sets two sign-off reports side by side for a run record.

`build/` is scratch space and can be a link to a cache folder. Every stage writes its database under `build/care_raster/` (1.0) or `build/care_raster_eco/` (1.1) and reruns only when its inputs change in content.
