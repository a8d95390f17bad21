# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane, at 1.06 GHz on ASAP7. A 512-bit image bus crosses the block on its own clock. The node store is rebanked onto eight 256x34 SRAM macros after the 2048x39 macro was withdrawn.

![Routed layout](runs/r04_final.png)

The design is **not signed off**. The last full `signoff` run (run r04, commit `a60b402`) ended in SIGNOFF FAIL with 19 checks passed. Setup misses by 47 ps on the pass-through's input, hold by 20 ps on a scan-input path, pass_clk port skew and a few slews miss, the static IR drop reads 3.3% and 4.1%, and gate-level runs fail from some random start states. Each open item stands in `signoff/pending` with its figure. RTL freeze is declared in the plan from commit `d338f57`, with a die of 185.328 x 116.640 um.

## Targets and results

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty, extracted | WNS >= 0 | -13.1 ps (flow report) | `a60b402`, r04 |
| pass_clk setup at SS | WNS >= 0 | -47.0 ps at sign-off, pass_in_data to the first stage | `a60b402`, r04 |
| ring_clk setup at SS | WNS >= 0 | +808.7 ps | `a60b402`, r04 |
| Hold at SS, TT and FF | WNS >= 0 | -20.3 ps at FF, scan_in[6] to a scan input | `a60b402`, r04 |
| Port skew at the port registers | 5% of the period | pass_clk 61.2 ps (50 allowed) | `a60b402`, r04 |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | `a60b402`, r04 bench |
| Tile rate, `tile_interval_cycles` | at most 64 | 64.00 | `a60b402`, r04 bench |
| SLVT share | at most 32% | 0.8% of 54,540 cells | `a60b402`, r04 |
| Starting utilization, aspect | 53%, 1.6 | 52.84%, 1.6000 | `a60b402`, r04 |
| Static IR drop per rail at SS | at most 3% | 3.29% VDD, 4.08% VSS | `a60b402`, r04 |
| DRC, LVS | clean | clean | `a60b402`, r04 |
| Equivalence with the synthesized netlist and the RTL | proved | proved | `a60b402`, r04 |
| Scan shift, eight chains | flushed, memories unchanged | pass | `a60b402`, r04 |
| Size | about 48,000 placed cells | 54,540 placed after hold repair | `a60b402`, r04 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, mutants pass | `a60b402`, r04 |
| SIGNOFF PASS | | SIGNOFF FAIL, 19 checks passed | `a60b402`, r04 |

Figures that rest on the SRAM macros' timing views are estimates, since the kit's views are typical-only. `signoff` adds the specification's macro power on top of each macro's own Liberty power (118 mW of macro power against 36 mW), so its IR figure is taken at more than three times the macro power that the specification states. The tile interval is measured on a workload whose lanes each open with an all-FULL tile. A lane whose first tile ends late (an all-EMPTY or a 16-fetch tile) shows a one-time gap of up to about 20 cycles while the writer and reader settle, which reads as 64.28 to 64.36 over the bench's run, so the figure holds for the sustained rate and not for every first tile.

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
| `tests/` | own checks (four-state reset simulation, Vt mix, floorplan check self-test, withdrawn macro) and their inputs in `tests/cases/` |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, integration guide, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off checks), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` on the bench with coverage and mutants, the flow through placement, `signoff --early` on the placed database and the project's own checks.

```
make place THREADS=8        # synthesis, floorplan, scan swap, placement
make check-floorplan        # floorplan and scan targets on the placed database
make ci                     # everything that CI runs
make final THREADS=8        # clock tree, routing, fill and GDS (about an hour)
make signoff                # a clean rebuild to GDS, then signoff and the own checks
make views                  # hand-off set in build/handoff, after make signoff
make scan-shift             # scan shift simulation of the final netlist
```

The own checks are the scan shift simulation (`tests/scan_shift.sh`), the four-state reset simulation (`tests/four_state.sh`), the Vt mix (`tests/vt_mix.tcl`), the floorplan and scan check (`flow/check_floorplan.tcl`) and the withdrawn-macro test (`tests/withdrawn_macro.sh`). Each has been seen to fail on a bad input by its self-test target.

`build/` is scratch space and can be a link to a cache folder. Every stage writes its database under `build/care_raster/` and reruns only when its inputs change in content.
