# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane, at 1.06 GHz on ASAP7. A 512-bit image bus crosses the block on its own clock. The node store is rebanked onto eight 256x34 SRAM macros after the 2048x39 macro was withdrawn.

![Routed layout](runs/r07_final.png)

The block is signed off. Run r07 built it with `make signoff` from a clean checkout, every stage with the scripts of commit `953d4e0` (run record r07); its sign-off failed only on open-item rows that no longer failed, and after commit `54a18d3` removed them, `make signoff` on the same build ended in SIGNOFF PASS (29 checks passed, 5 not applicable) with every own check passing. `signoff run --release` on the same build also passed, and the block is released as 1.0 with the hand-off set that `make views` built from it (run record r07). RTL freeze is declared in the plan from commit `d338f57`, with a die of 185.328 x 116.640 um.

## Targets and results

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, every mode and clock, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | +1.3 ps | `54a18d3`, r07 |
| Hold at SS, TT and FF, every mode | WNS >= 0 | +0.7 ps | `54a18d3`, r07 |
| Port skew at the port registers | 5% of the period, at least 30 ps | 39.4 ps worst (within each clock's limit) | `54a18d3`, r07 |
| Clock slew at TT | at most 60 ps | 52.8 ps | `54a18d3`, r07 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | `54a18d3`, r07 |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | `54a18d3`, r07 bench |
| Tile rate, `tile_interval_cycles` | at most 64 | 64.00 (from each lane's third tile) | `54a18d3`, r07 bench |
| First tile latency, `first_tile_latency_cycles` | reported | 84 | `54a18d3`, r07 bench |
| SLVT share | at most 32% | 1.4% of 41,996 cells | `54a18d3`, r07 |
| Starting utilization, aspect | 53%, 1.6 | 52.84%, 1.6000 | `54a18d3`, r07 |
| Die area | 21,616.0 to 21,617.5 um2 | 21,616.7 um2 | `54a18d3`, r07 |
| Static IR drop per rail at SS | at most 3% | 2.11% VDD, 1.76% VSS | `54a18d3`, r07 |
| DRC, LVS | clean | clean | `54a18d3`, r07 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | `54a18d3`, r07 |
| Gate-level runs, three random starts and all ones | pass | pass | `54a18d3`, r07 |
| Scan shift, eight chains | flushed, memories unchanged | pass | `54a18d3`, r07 |
| Size | about 48,000 placed cells | 38,364 placed, 41,996 final (without taps and fill) | `54a18d3`, r07 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, mutants pass | `54a18d3`, r07 |
| SIGNOFF PASS | | SIGNOFF PASS | `54a18d3`, r07 |

Figures that rest on the SRAM macros' timing views are estimates, since the kit's views are typical-only. `signoff` adds the specification's macro power on top of each macro's own Liberty power, so its IR figure is taken at 128 mW in all, more than the 48 mW that the plan estimates. The tile interval is the sustained interval from each lane's third tile, because only the pipeline's fill at a lane's first tiles runs over 64 cycles (the specification's tile-rate section). The setup and hold margins at sign-off are small (1.3 ps and 0.7 ps). The pass-through's hop between its north and south bands is routed on M4 to M6 rather than on M7, the layer that the plan names for it (run r07 record).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `care_raster` |
| `sim/macros/` | simulation models of the three SRAM macros |
| `model/` | reference model used by the testbench's scoreboard |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the platform setup script |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | own checks (random-start and four-state simulations, scan shift, Vt mix, floorplan check self-test, withdrawn macro) and their inputs in `tests/cases/` |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, integration guide, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off checks), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` on the bench with coverage and mutants, the random-start simulation of every bench run and its self-test, the flow through placement, `signoff --early` on the placed database and the project's own checks.

```
make place THREADS=8        # synthesis, floorplan, scan swap, placement
make check-floorplan        # floorplan and scan targets on the placed database
make ci                     # everything that CI runs
make final THREADS=8        # clock tree, routing, ECO, fill and GDS (about two hours)
make signoff THREADS=8      # the build to GDS, then signoff and the own checks
make views                  # hand-off set in build/handoff, after make signoff
make scan-shift             # scan shift simulation of the final netlist
```

The own checks are the random-start simulation (`tests/random_start.sh`), the scan shift simulation (`tests/scan_shift.sh`), the four-state reset simulation (`tests/four_state.sh`), the Vt mix (`tests/vt_mix.tcl`), the floorplan and scan check (`flow/check_floorplan.tcl`) and the withdrawn-macro test (`tests/withdrawn_macro.sh`, on the synthesized netlist and on every view of the hand-off set). Each has been seen to fail on a bad input by its self-test target.

`build/` is scratch space and can be a link to a cache folder. Every stage writes its database under `build/care_raster/` and reruns only when its inputs change in content.
