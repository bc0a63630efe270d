# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-2), signal metals M2 to M5 from its GDS: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png` from run flow-9, `lsu_frontend_routed.png` from run flow-7), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it; without it the top's stage keys change and its global placement runs again).*

## Status

The design is **not signed off**: no level passes sign-off at this commit.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them. The slice alone went through sign-off again in run signoff-8 (runs/signoff-8.rst), on its final database of run flow-9.
Run flow-9 (runs/flow-9.rst) rebuilt the slice from its tree, the front end from its ECO stage and the top from its floorplan, with the scripts of this commit (the slice's ECO stage with those of `506bda4`; the step added after it finds nothing to do in the slice, which has no collector port). The slice and the front end reached their final stage:

- **Slice**: its tree hangs 45 of its 136 clock gates later, to meet the free registers, and its hold repair may no longer spend setup. The tree stage ends at -0.113 ns (-0.167 in flow-8), global routing at -0.211 ns (-0.290) with 772 overflow (785), and the extracted routed block at -0.309 ns (-0.375). The ECO stage now routes every signal net again on a new global route. Its three passes left 225, 158 and 125 violations (1,696 after the routing stage's capped rounds), and the final database reads -0.197 ns with -0.011 ns of hold, on the serializer's loop from `u_serializer.pending` to itself. Sign-off (run signoff-8) reads -0.197 ns, hold -0.009 ns, 34 shorts and 7.41% IR drop: SIGNOFF FAIL, with every failing check but the unrecorded figures on the pending list.
- **Front end**: its stages up to detailed routing are those of flow-8, since its tree came out byte for byte the same. The ECO stage now makes 185 collector input buffers delay cells, so hold repair adds 198 buffers, not 372. Its full global route still overflows by 995, all in the north-east corner where the collector enters. Its three routing passes left 1,325, 1,383 and 1,432 violations there, and the final database reads -0.005 ns with -0.006 ns of hold at FF. It was not signed off.
- **Top**: routed on the partitions' early views, it reads -0.067 ns (-0.209 in flow-8) with 0 routing violations, since the slice's smaller miss on `bc_in_valid` shows through its view. Hold is -0.021 ns at FF, between its `lrq_word` port registers, whose clocks lie 100 ps apart. After its full reroute no repair runs.

The front end was signed off in run signoff-7 (SIGNOFF PASS, +0.015 ns) on the databases of run flow-7, before the broadcast pins moved. Those databases no longer match the flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` -0.005 ns on its final database with 1,432 routing violations (open; +0.015 ns in sign-off of flow-7, before the pins moved); `lsu_slice` -0.197 ns on its final database with 125 routing violations (open); top -0.067 ns after its ECO stage on the partitions' early views (open); sign-off of the slice -0.197 ns (signoff-8, on flow-9), last sign-off of the top -0.542 ns | flow-9; signoff-7; signoff-8; signoff-1 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` -0.001 ns, `lsu_frontend` +0.002 ns (flow-8's placements, kept in flow-9); `tarland_lsu` +0.091 ns | flow-8; flow-9 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | top -0.021 ns at FF after its ECO stage (open); `lsu_frontend` -0.006 ns at FF on its final database, `lsu_slice` -0.009 ns at SS in sign-off (open) | flow-9; signoff-8 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 28,347 per slice, 38,275 front end; placed 34,814 per slice, 34,461 front end (flow-8), 16,438 top (flow-9); after the ECO stage 38,909 per slice and 18,465 top (open: the flow adds repair and hold cells) | flow-8; flow-9 |
| SLVT share | <= 35% | 3.4% (slice), 4.7% (top) after routing in signoff-1; 502 of 37,382 front-end cells (1.3%) in flow-7; top 90 of 18,465 and slice 2,456 of 38,909 (6.3%) after their ECO stages in flow-9 | signoff-1 (target check); flow-7 (target check); flow-9 (final stage) |
| Starting utilization | slice 41%, front end 48% | 41.0%, 47.8%; revision B 52.8% and 55.6% (floorplan check) | flow-8 floorplan; revision B floorplans of `fad573d` |
| Outline | about 8:1 | 896.994 x 108.840 um, 8.24:1 | flow-8 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 97,629, slice 16,563, front end 10,044 um2 | flow-8 floorplan; signoff-7 |
| Global route overflow | none | top 0; `lsu_frontend` 0 at its global-route stage and 995 in the ECO stage's global route (open); `lsu_slice` 772 after the tree and 1,108 in the ECO stage's (open) | flow-9 |
| Detailed routing violations | none | top 0 after its ECO stage; `lsu_slice` 125 and `lsu_frontend` 1,432 on their final databases (open) | flow-9 |
| Static IR drop | <= 2% | `lsu_frontend` passes (signoff-7); slice 7.41% on VDD at the SRAMs (open, signoff-8) and the top passes (signoff-1) (estimates, typical-only SRAM model) | signoff-7; signoff-8; signoff-1 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists of flow-7 (front end) and flow-2 (the others); the project's shift simulation was not run on the netlists of flow-8 or flow-9 | flow-7; signoff-1 |
| No control output unknown after reset | none | none (four-state reset check) | CI trial on `cc69455` |

The cell target is corrected to the synthesized counts: with `PENDING_ENTRIES` = 4, at the top of its range, the synthesized levels hold about 155,000 cells, and the requirements' 126,000 was planned for fewer entries.
The worst setup and hold paths of each level from signoff-1's reports are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

## Closed and open

Closed:
- Specification, interface, partition interfaces, integration notes for the chip and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with eleven runs at the top, seven at the front end and eight at the slice, all passing in sign-off's bench check. The entries run now also meets a store with a commit of the entry that it takes, whose outcome *Tarland-LSU interface* (Store commits) settles. Mutants: the front end 30 of 30 and 18 of 20 (runs/mutants-2.rst; sign-off's mutant check passes in signoff-6), the slice 28 of 30 and 19 of 20 after the builder per SRAM pair, where the `row_sets` run catches the two mutants of the second builder that no run reached before (runs/mutants-3.rst), the top 27 of 30 and 19 of 20 in CI.
- Equivalence proofs of the modules reworked after the RTL freeze (`formal/equiv.sh all`, six units), four-state reset check, and Murphi models of the messages and of the slice pipeline (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; the broadcast's shares are derived again for the scan flop's clock to output (front end 200 ps, far slice 564 ps). `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI).
- Full scan with the project's scripts, and a shift simulation of every chain that fails on a broken link.
- Flow stages for every step to GDS and views at every level, with an ECO stage on the routed block (repair on extracted wires, legalization of the changes with the clock tree's cells locked, a new global route and detailed routing of every signal net in fresh sessions, the clock nets keeping their wires); `make signoff` ran to its end once (signoff-1).
- The keep-out around the SRAMs holds from global placement on (CI floorplan check).
- The die-area goals at every level.
- The front end's sign-off of run signoff-7 (SIGNOFF PASS, with its own floorplan, target and scan shift checks passing), on the databases of run flow-7. The front end was built again in flow-8 and flow-9 with the new broadcast pins and is open again (below).
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The front end's north-east corner: its ECO stage's global route overflows by 995 there (x = 80 to 110 um, y = 80 to 90 um), where the collector's inputs, their 3,568 tree-stage hold buffers and the skid's 2,290 registers lie, and its three routing passes left 1,325, 1,383 and 1,432 violations there. The skid's gates come 33 ps later on routed wires than at the tree's estimate, which leaves hold misses there for the ECO stage (runs/flow-9.rst). Sign-off was not run on it.
- The slice's congestion: 772 overflow after the tree in run flow-9, at the east end where lane rows drop into FIFO words, and in the southern band between x = 50 and 130 um (runs/slice-place-7.rst). Holding the FIFO in a strip under the SRAMs spread its buses and raised the overflow to 26,894. The ECO stage's routing passes left 125 violations on its final database.
- The slice's timing: -0.197 ns on its final database of run flow-9, on the serializer's loop from `u_serializer.pending` to itself. This is its lowest-lane search, row select, row compare and the 256-bit last-group test in one cycle, about 1.1 ns of logic and wire. On global-route wires the loop also loses the gap between the free and the gated registers' clocks, 26 ps where the tree stage's estimate had 7 (runs/flow-9.rst).
- The top: routed in run flow-9 on the partitions' early views, -0.067 ns from the slice's miss on `bc_in_valid` seen through its view, and -0.021 ns of hold at FF between `lrq_word` port registers whose clocks lie 100 ps apart, left after the ECO stage's full reroute.
- IR drop in the slice (7.41% on VDD against 2%, sign-off run signoff-8 on the slice of flow-9), and the slice's other open sign-off checks of that run: 125 routing violations, 34 shorts, 14 drc markers at its east edge, 79 slew misses, clock slew of 111.6 ps at 28 pins, and its figures not recorded (runs/signoff-8.rst).
- The top's lvs under sign-off (`tool:` row): sign-off 1.6d ran out of memory at 48.9 GB, where each partition's drc and lvs together peak at about 2.5 GB; it was not tried again, since no top GDS exists at the current floorplan and the run needs the whole machine, and nothing stands in for it yet.
- Revision B has run only through the power grid (run revb-grid-2), the top on stand-in views of the partitions; no top pin is displaced against the base, and the partitions start at 52.8% (slice) and 55.5% (front end) against the requirements' estimates of 48% and 53%. With the slice of run slice-place-5 its legalization leaves 18 cells without a site (`DPL-0036`). The floorplan check holds each revision B partition to the base's width and reports its utilization (52.8% and 55.6%).

## Running it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the slice flow to global placement with its stage checks, the floorplan and scan check, and `signoff run --early` on every level. `.ci/run` calls it. |
| `make test` | The testbench through `signoff run --only design,bench`. |
| `make` | Every level to GDS, then the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, pins) in `build/handoff/base`. |
| `make VARIANT=B` | The same for revision B, into `build/<level>/B` and `build/handoff/B`. `make signoff VARIANT=B` signs it off with `signoff/B/<level>.toml`, frozen against the base's final databases, and fails on any top pin displaced against the base (floorplan guide, Revision B). |
| `make pin-displacement-test` | The pin displacement report on the base's top pin database (`PIN_TEST_DB`) against itself, a copy cut like revision B, and bad copies that it must fail. |
| `make signoff` | Every level rebuilt to GDS, then `signoff run` at all three levels side by side, `--early` on each placed database, and the project's own checks (floorplan and scan, targets, scan shift on each final netlist, four-state reset, flat timing). `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv. |
| `make model` | Both Murphi models and their broken variants (outside CI, about 20 minutes). |
| `make -f flow/flow.mk LEVEL-STAGE` | One stage of the flow, for LEVEL `lsu_slice`, `lsu_frontend` or `tarland_lsu` and STAGE `synth`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `early` (views after the tree, for the top), `groute`, `droute`, `final`, `gds` or `views`. A stage runs again only when its inputs' content changes. Each level has a fixed thread count (8 for the slice, 4 for the front end and the top), which is part of a stage's key, since results depend on it. |
| `LEVEL=lsu_slice scripts/scan_shift.sh` | The scan shift simulation of one level (doc/verification.rst). |
| `scripts/path_excerpts.sh base RUN` | The worst setup and hold paths of each level from the last full sign-off runs, into doc/reports. |

`build/` holds every result and is not committed.
