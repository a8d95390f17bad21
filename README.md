# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane, at 1.06 GHz on ASAP7. A 512-bit image bus crosses the block on its own clock. The node store is rebanked onto eight 256x34 SRAM macros after the 2048x39 macro was withdrawn.

![Placed layout](runs/r01_place.png)

The design is **not signed off**: no routed database has been judged by `signoff` yet.

## Targets and results

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +21.2 ps placed, ideal clocks; routed not yet run | `62d6ad5`, r01 |
| pass_clk, ring_clk setup at SS | WNS >= 0 | +256.4 ps, +809.3 ps placed | `62d6ad5`, r01 |
| Hold at FF | WNS >= 0 | not repaired before the clock tree (-8.7 ps placed) | `62d6ad5`, r01 |
| Fetch loop, `fetch_loop_cycles` | at most 4 | 4 | `2cefa35`, bench `+test=workload` |
| Tile rate, `tile_interval_cycles` | at most 64 | 64 | `2cefa35`, bench `+test=workload` |
| SLVT share | at most 32% | 0.0% of 38,406 placed cells | `62d6ad5`, r01 |
| Starting utilization, aspect | 53%, 1.6 | 52.90%, 1.6000 (183.168 x 114.480 um core) | `62d6ad5`, r01 |
| Static IR drop per rail | at most 3% | not run | |
| Size | about 48,000 placed cells | 38,406 placed, before clock tree and hold repair | `62d6ad5`, r01 |
| SIGNOFF PASS | | not run on a routed database | |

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
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off checks), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` on the bench and its mutants, the flow through placement, `signoff --early` on the placed database and the project's own checks.

```
make place THREADS=8        # synthesis, floorplan, scan swap, placement
make check-floorplan        # floorplan and scan targets on the placed database
make ci                     # everything that CI runs
```

`build/` is scratch space and can be a link to a cache folder. Every stage writes its database under `build/care_raster/` and reruns only when its inputs change in content.
