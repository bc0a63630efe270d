# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-2), signal metals M2 to M5 from its GDS: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, `lsu_frontend_routed.png`), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it; without it the top's stage keys change and its global placement runs again).*

## Status

The design is **not signed off**.
In run flow-2 every level reached detailed routing, fill, extraction and GDS with the project's own stages; but both partitions end with thousands of routing violations, and no level meets timing.
Run signoff-1 (runs/signoff-1.rst) is the first `make signoff` to its end, on commit `614d248` with the databases of flow-2:

- `lsu_slice`: SIGNOFF FAIL; structure, lvs, electrical, slack, drc, mutants, clocks, ir and routing fail.
- `lsu_frontend`: SIGNOFF FAIL; structure, electrical, slack, lvs, drc, mutants and routing fail.
- `tarland_lsu`: no verdict. Structure, crossings, electrical, slack, routing and clocks fail; sign-off's drc was ended by the out-of-memory killer at about 45 GB, once in make signoff and once alone, and its lvs alone the same way, so the top has no sign-off drc, lvs or record (below).
- The project's own checks passed on the routed databases: floorplan and scan placement, targets, scan shift on every final netlist (the top's 12 chains through the partitions), and the four-state reset check. `signoff run --early` gave PARTIAL with no failing item at every level.
- Flat timing across the hierarchy ran in all four corner and mode sessions (after a fix to its parasitics check, on `40f9826`), and fails on slack as the levels do: setup -0.542 ns at SS, hold -0.100 ns at FF.

Since then the unread inputs are listed under `[[allow]]` with their reasons, and `signoff run --only structure` passes at every level. Every other miss is a row in signoff/pending with its figure and cause.

**RTL freeze**: the RTL is frozen at commit `0803a57`, the last commit that changed it. From here an RTL change needs a reason from a report, the review table or a failing test. The slice's worst setup path (a clock-gate enable with about 1.1 ns of logic and wire, doc/reports/lsu_slice_worst_paths.txt) is such a report, and may call for one.

The flow figures come from run flow-2 (runs/flow-2.rst): the partitions' placement and tree from run flow-1 (flow of `30325e5`, RTL `0803a57`), and every later stage, and the whole top, from the flow of `6b329df` to `6c07aef`.
The sign-off figures come from run signoff-1, and the bench figures from a sign-off bench run on `0803a57`.
The worst setup and hold paths of each level, from signoff-1's reports, are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | sign-off setup: `lsu_slice` -0.437 ns, `lsu_frontend` -0.170 ns, `tarland_lsu` -0.542 ns; flat -0.542 ns (open) | signoff-1 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` +0.004, `lsu_frontend` +0.005 ns; `tarland_lsu` -0.227 ns (open) | flow-1, flow-2 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | sign-off: -0.037, -0.004 and -0.100 ns at FF; flat -0.100 ns (open) | signoff-1 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells (about 126,000 placed) | about 126,000 | routed, as counted by the final stage: 42,682 per slice, 41,753 front end, 19,380 top; 231,861 in all (open) | flow-2 |
| SLVT share | <= 35% | 3.4% (slice), 0.7% (front end), 4.7% (top), 3.0% in all, after routing | signoff-1 (target check) |
| Starting utilization | slice 41%, front end 48% | 40.9%, 48.0% | floorplan (doc/floorplan.rst) |
| Outline | about 8:1 | 963.954 x 101.0 um, 9.5:1 (open) | flow-2 floorplan |
| Global route overflow | none | slice 29,514, front end 3,393, top 0 (open) | flow-2 |
| Detailed routing violations | none | slice 12,305, front end 19,044, top 6 after the capped rounds (open) | flow-2 |
| Static IR drop | <= 2% | slice 6.6% on VDD at the SRAMs (open); front end and top pass (estimates, typical-only SRAM model) | signoff-1 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | 5,145 flops in 2 chains per slice, 5,178 in 2 in the front end, 2,765 in 2 in the top; every chain shifts through in simulation on the final netlists | flow-2, signoff-1 |
| No control output unknown after reset | none | none (four-state reset check) | signoff-1 (`scripts/reset_xprop.sh`) |

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4, frozen at `0803a57`. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with eleven runs, all passing in sign-off's bench check. Coverage (100% of lines and 99.4% of branches against a bar of 90%) and mutants at the top level pass in CI (a clean-clone trial of `make ci` on `e309348` passed 9 of 9 steps).
- Four-state reset check in Icarus, in CI and in make signoff.
- Murphi models of the messages and of the slice pipeline, both passing, each of seven broken variants caught (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI, and signoff-1).
- Full scan with the project's scripts: flop swap after the floorplan, stitching by location after global placement, and a shift simulation of every chain that fails on a broken link. Every chain of every level shifts through on the final netlists (signoff-1).
- Flow stages for every step to GDS and views at every level, the top built against the partitions' views after their trees, and its partitions' clock pins hung on its tree by measured arrival (doc/floorplan.rst).
- `make signoff` runs to its end (signoff-1), with flat timing in every corner and mode.
- In signoff-1 these pass at every level: lock, placement, size, design, grid, equiv, bench, coverage, parasitics, corners, rtl, gatesim (final netlists), power, exceptions, constrained, sdc; crossings in both partitions; ir in the front end and the top.

Open (each with its figure in signoff/pending or runs/):
- Setup at every level, led in the slice by a clock-gate enable (`u_serializer.pending` to a FIFO entry's gate), about 1.1 ns of logic and wire with the gate's clock pin early, because the tree builder puts clock gates on its macro tree; at the top by the reset tree into the completion logic.
- Hold: the top's completion logic at FF (-0.100 ns), with no hold repair after the tree; broadcast inputs and the SRAM write enable in the slice.
- Shift-mode constraints: the clk-to-hclk maximum delay also binds tester ports, so `scan_en` into the hclk count crossing misses by 3.2 ns; the top's hclk scan chain ends at `scan_out[11]`, which sign-off times on clk (crossings).
- Routing: global-route overflow and thousands of detailed-routing violations in both partitions after the capped rounds; their GDS have DRC markers and 373 (slice) and 76 (front end) traced shorts.
- The top's drc and lvs under sign-off: both are ended by the out-of-memory killer at 44 to 45 GB on this 47 GB machine (`tool:` rows in signoff/pending). For drc, `scripts/top_drc.sh` stands in: the platform's KLayout deck over the top's own back-end shapes, with the partitions emptied and the cells' front-end layers left out. Its first complete run had not finished at this commit (runs/signoff-1.rst), so the top has no drc result yet. Nothing stands in for the top's lvs yet, beyond each partition's own lvs.
- Slew at every level with no repair after global routing; 2,614 top ports meet partition pins with no buffer between.
- Static IR drop in the slice (6.6%).
- Mutants at the partitions' own levels: slice 24 of 30, front end 18 of 30.
- Placed cells far above the requirements' 126,000, and the outline at 9.5:1; 1,879 front-end gates in the final netlist drive nothing.
- Cells within the SRAM keep-out after the slice's global placement; a blockage holds the keep-out through legalization.
- `hresetn` is constrained against `hclk` in the SDC, but the locked port limits name only `ahb_*`, so sign-off's port check does not cover it.
- Revision B has a floorplan and grid only.

## Running it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the slice flow to global placement with its stage checks, the floorplan and scan check, and `signoff run --early` on every level. `.ci/run` calls it. |
| `make test` | The testbench through `signoff run --only design,bench`. |
| `make` | Every level to GDS, then the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pins) in `build/handoff/base`. `VARIANT=B` selects revision B. |
| `make signoff` | Every level rebuilt to GDS, then `signoff run` at all three levels side by side, `--early` on each placed database, and the project's own checks (floorplan and scan, targets, scan shift on each final netlist, four-state reset, the stand-in drc of the top, flat timing). `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv. |
| `make model` | Both Murphi models and their broken variants (outside CI, about 20 minutes). |
| `make -f flow/flow.mk LEVEL-STAGE` | One stage of the flow, for LEVEL `lsu_slice`, `lsu_frontend` or `tarland_lsu` and STAGE `synth`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `early` (views after the tree, for the top), `groute`, `droute`, `final`, `gds` or `views`. A stage runs again only when its inputs' content changes. Each level has a fixed thread count (8 for the slice, 4 for the front end and the top), which is part of a stage's key, since results depend on it. |
| `LEVEL=lsu_slice scripts/scan_shift.sh` | The scan shift simulation of one level (doc/verification.rst). |
| `scripts/top_drc.sh` | The platform's KLayout deck over the top's own back-end shapes (partitions emptied, front-end layers left out), failing on any marker: it stands in for sign-off's drc at the top, which the out-of-memory killer ends. It takes over an hour. |
| `scripts/path_excerpts.sh base RUN` | The worst setup and hold paths of each level from the last full sign-off runs, into doc/reports. |

`build/` holds every result and is not committed.
