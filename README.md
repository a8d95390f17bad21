# care_raster

`care_raster` is the quadtree care-area rasterizer of a patterned-wafer inspector's image computer. The host preloads a die's care areas as a quadtree of up to 2,048 nodes, then sends tile commands. Four lanes walk the tree and return each tile as 32 rows of 4-bit region codes, one 32x32-pixel tile per 64 cycles and lane, at 1.06 GHz on ASAP7. A 512-bit image bus crosses the block on its own clock. The node store is rebanked onto eight 256x34 SRAM macros after the 2048x39 macro was withdrawn.

![Placement of release 1.0, run r07](runs/r07_final.png)

The picture above shows the cells and macros as placed in run r07. The routed layout, with the signal layers M2 to M7 drawn from the GDS, is in `runs/r07_routed.png` (1.0) and `runs/r09_eco_routed.png` (1.1).

Two releases are signed off, and the hand-off set of release 1.1 is the current one. Release 1.0 is the block as first signed off. Release 1.1 adds the read-only register `IDLE` at ring address 0x12 and reads `ID` as 0x43520002, and is made as an ECO on the 1.0 database, which stays as released (*Care-area rasterizer interface*, Registers and Idle register). Run r09 built both from a clean checkout of commit `892ae33` with one command, `make release`: the 1.0 database, its sign-off and own checks, the ECO on that database, its sign-off and own checks, and both hand-off sets. RTL freeze of 1.0 is declared in the plan from commit `d338f57`, with a die of 185.328 x 116.640 um.

## Release 1.1 (current)

Run r09 (`make release` on a clean checkout of `892ae33`): SIGNOFF PASS care_raster-eco (30 passed; not applicable: antenna, rebuilt, levels, faults), every own check passed, hand-off set in `build/handoff/1.1`. The ECO added 191 cells, removed 73, moved none. Frozen: pins, pin order, outline, placement (73 removed cells excepted), clock tree unchanged.

## Release 1.0

Run r09: SIGNOFF PASS care_raster, every own check passed, hand-off set in `build/handoff/1.0`; its route reports equal those of run r07. Figures of run r07: setup +1.3 ps, hold +0.7 ps, IR 2.11% VDD and 1.76% VSS, 41,996 cells, tile interval 64.00, fetch loop 4.

Figures that rest on the SRAM macros' timing views are estimates, since the kit's views are typical-only. `signoff` adds the specification's macro power on top of each macro's own Liberty power, so its IR figure is taken at 128 mW in all, more than the 48 mW that the plan estimates. The tile interval is the sustained interval from each lane's third tile, because only the pipeline's fill at a lane's first tiles runs over 64 cycles (the specification's tile-rate section). The setup and hold margins at sign-off are small (under 1.5 ps and 0.7 ps in both releases). The pass-through's hop between its north and south bands is routed on M4 to M6 rather than on M7, and the plan now states the layers that the layout uses (*Care-area rasterizer plan*, Image bus pass-through).

DRC: sign-off checks 46 of the die's 228 windows per run; on the 1.0 GDS of run r07, 19 seeds (0, 2 to 19) together checked 182 of the 228 windows with 0 violations (runs/r07_drc_cover.csv); 46 windows were never drawn, so the die is not fully covered. The 1.1 GDS was checked only on the windows of the default seed in run r09.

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
| `tests/` | own checks (random-start and four-state simulations, scan shift, Vt mix, floorplan check self-test, withdrawn macro) and their inputs in `tests/cases/` |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, integration guide, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off checks), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, z3 (the ECO's patch finder), GNU make, GNU patch, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` on the bench with coverage and mutants, `signoff` on the lock, design and bench of the 1.1 configuration (the patched copy of the design), the random-start simulation of every bench run and its self-test, the flow through placement, `signoff --early` on the placed database and the project's own checks.

```
make release                # both releases from a clean checkout: build, sign-off, own checks, hand-off sets (about four hours)
make place                  # synthesis, floorplan, scan swap, placement
make check-floorplan        # floorplan and scan targets on the placed database
make ci                     # everything that CI runs
make final                  # clock tree, routing, timing ECO, fill and GDS of 1.0
make signoff                # both levels to GDS, then signoff and the own checks on each
make eco-netlist            # the 1.1 ECO on the 1.0 final database, to GDS and netlist
make views                  # hand-off set of 1.0 in build/handoff/1.0, after make signoff
make views-eco              # hand-off set of 1.1 in build/handoff/1.1, after make signoff
make scan-shift             # scan shift simulation of the final netlist
```

Every stage runs at eight threads. The Makefile refuses any other `THREADS`, because placement and routing repeat exactly only at a fixed count and the stage stamps hold the command line. `make views` and `make views-eco` first check that every stage of their database is up to date and stop without building anything if one is not, so a hand-off set always comes from the database that was signed off.

Release 1.1 lives in `eco/`: the change as a patch (`eco/idle_register.patch`) to the RTL, model and testbench, which make applies to a copy in `build/eco/src`, and the ECO's scripts. The patched copy is synthesized with the same script, `eco/find_changes.py` finds the flops whose next-state function changed (netlists compared point by point, random vectors and then z3 proofs), and `eco/patch.tcl` copies those flops' input cones into the 1.0 final database, removes the gates that no longer drive anything, places the new cells with every start cell locked and routes incrementally. Fill, GDS, extraction and the reports then run as for 1.0. `signoff/care_raster_eco.toml` signs it off with a `[frozen]` table and goals on the change's size.

The own checks are the random-start simulation (`tests/random_start.sh`), the scan shift simulation (`tests/scan_shift.sh`), the four-state reset simulation (`tests/four_state.sh`), the Vt mix (`tests/vt_mix.tcl`), the floorplan and scan check (`flow/check_floorplan.tcl`) and the withdrawn-macro test (`tests/withdrawn_macro.sh`, on the synthesized netlist and on every view of the hand-off set). Each has been seen to fail on a bad input by its self-test target.

`build/` is scratch space and can be a link to a cache folder. Every stage writes its database under `build/care_raster/` (1.0) or `build/care_raster_eco/` (1.1) and reruns only when its inputs change in content.
