# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![lsu_slice after placement](doc/images/lsu_slice_placed.png)

*One slice after placement (run place-final): the four SRAMs along the north edge, logic in the channels and the southern band.*

## Status

The design is **not signed off**.
The RTL, testbench, protocol models and constraints of every level exist, and all three levels are placed at 900 MHz, the top with the partitions as blocks.
No level has been routed, so no full `signoff` run has been made yet.
The figures below come from the runs named beside them (runs/runs.csv and the records there). The placement figures come from run place-final, made with the committed flow on the RTL as committed in `7ae370b`, which has not changed since. The bench figures come from commit `41e55b1`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | placed with ideal clocks, see the next row | |
| Placed slack within 5% of the period at every level | WNS >= -0.055 ns | `lsu_slice` -0.002, `lsu_frontend` +0.014, `tarland_lsu` -0.033 ns (the top timed on the partitions' placed slow-corner models, an estimate) | place-final |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload` |
| Cells (about 126,000 placed) | about 126,000 | 30,693 per slice, 30,067 front end, 12,802 top at synthesis; 36,262 per slice, 35,729 front end and 13,076 top placed, 193,853 in all (open) | synth-1, place-final |
| SLVT share | <= 35% | 0.4% (slice), under 0.1% (front end and top) | place-final |
| Starting utilization | slice 41%, front end 48% | 40.9%, 48% | floorplan (doc/floorplan.rst) |
| Outline | about 8:1 | 963.1 x 101.0 um, 9.5:1 (open) | floorplan (doc/floorplan.rst) |
| Global route overflow at placement | none | slice 15,484, top 2,478, front end 0 (open) | place-final |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with eleven runs, all passing in sign-off's bench check. Mutants pass at 86.7% over all modules and 90% in control logic (a clean-clone run of `make ci` on commit `ec135dd`), and coverage passed in a sign-off run on the bench of commit `2a49ac4`.
- Murphi models of the messages and of the slice pipeline, both passing, each of seven broken variants caught (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level.
- Floorplan, macro, pin, grid and placement stages as the project's own Tcl scripts for both partitions; the top places with the partitions as blocks (runs/top-place-1.rst).

Open (each with its figure in signoff/pending or runs/):
- Slice global route overflow of 15,484 over the inner SRAMs (review finding 9 still holds at this width), and 2,478 at the top.
- Placed cells, 193,853 in all, are far above the requirements' 126,000: every level synthesized larger than its estimate.
- Cells lie within the SRAM keep-out after the slice's global placement (signoff/pending, floorplan check).
- Outline 9.5:1 against about 8:1, because both partitions came out wider than planned at their starting utilizations.
- `hresetn` is constrained against `hclk` in the SDC, but the locked port limits name only `ahb_*`, so sign-off's port check does not cover it.
- Scan stitching, clock trees, routing, GDS, full sign-off, flat timing and revision B are not done.

## Running it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator 5, KLayout, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's lock, design and bench checks, the slice flow to global placement with its four stage checks, the floorplan check, and `signoff run --early` on every level. `.ci/run` calls it. |
| `make test` | The testbench through `signoff run --only design,bench`. |
| `make model` | Both Murphi models and their broken variants (outside CI, about 20 minutes). |
| `make -f flow/flow.mk LEVEL-STAGE` | One stage of the flow, for LEVEL `lsu_slice`, `lsu_frontend` or `tarland_lsu` and STAGE `synth`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place` or `abstract`. A stage runs again only when its inputs' content changes. |

`build/` holds every result and is not committed.
