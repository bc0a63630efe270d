# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-2), signal metals M2 to M5 from its GDS: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png` and `lsu_frontend_routed.png` from run flow-10), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it; without it the top's stage keys change and its global placement runs again).*

## Status

The design is **not signed off**: no level passes sign-off at this commit.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them.
The figures below come from runs flow-10 and signoff-9, with the scripts of commit `63cc3bd` except where runs/flow-10.rst names older ones for a stage.
Run flow-10 (runs/flow-10.rst) rebuilt the slice from synthesis with a restructured serializer, the front end from its tree stage and the top from its floorplan, and the slice and the front end went through sign-off on their final databases (the slice without `--record`):

- **Slice**: the serializer's row select is now a tree of two-way selects, and its lanes sit in two registers with a `fresh` flag, so the last-group test no longer selects the lanes' next value (runs/serializer-1.rst, the third of three restructurings tried; proved equal to the frozen serializer by `formal/equiv.sh slice_serializer`). Global routing overflows by 320 (772 in flow-9), the ECO stage's second routing pass ends with 0 violations (125 in flow-9), and the final database reads -0.129 ns (-0.197), TNS -5.4 ns (-51.5), hold -0.006 ns, on the last-group test's `pop` into the FIFO's pointers. Sign-off (run signoff-9) now passes its routing, drc and lvs; setup, hold, the feedthrough's output setup, clock slew and skew, pin slew and IR drop (7.36%) stay open.
- **Front end**: its collector input buffers become delay cells before the tree stage's hold repair, which then adds 2,521 buffers instead of 3,568, and the ECO stage's global route no longer overflows (995 in flow-9). Its first routing pass ends clean. The second pass makes `col_valid`'s delay cell a BUFx4 for setup, and the final stage swaps three cells of the worst path to SLVT: the final database reads +0.005 ns and +0.005 ns of hold, with 0 routing violations. Sign-off (run signoff-9) fails on two items only: hold -0.0048 ns at FF on `col_valid` into `u_skid.head_valid`, which the BUFx4 took below the estimate's margin, and a clock slew of 61.7 ps against 60 at one pin. Its lvs, drc, routing, IR and 21 other checks pass.
- **Top**: routed on the partitions' early views (the slice's of flow-9, with the frozen serializer, and the front end's of flow-10), it reads -0.022 ns (-0.067 in flow-9), through the front end's early view of `col_valid`, and -0.014 ns of hold at FF, with 0 routing violations. It was not built on the partitions' final views and not signed off.

The front end was signed off in run signoff-7 (SIGNOFF PASS, +0.015 ns) on the databases of run flow-7, before the broadcast pins moved. Those databases no longer match the flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.005 ns in sign-off (signoff-9, on flow-10); `lsu_slice` -0.129 ns on its final database of flow-10 (open); top -0.022 ns after its ECO stage on the partitions' early views (open); last sign-off of the top -0.542 ns | flow-10; signoff-9; signoff-1 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` -0.074 ns (open, flow-10, restructured serializer; -0.001 ns with the frozen one in flow-8), `lsu_frontend` +0.002 ns (flow-8's placement, kept); `tarland_lsu` +0.093 ns | flow-10; flow-8 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` -0.0048 ns at FF in sign-off, on `col_valid` (open); `lsu_slice` -0.006 ns on its final database (open); top -0.014 ns at FF after its ECO stage (open) | flow-10 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,774 per slice (restructured serializer; 28,347 frozen), 38,275 front end; after the ECO stage 39,902 per slice, 38,512 front end and 18,501 top (open: the flow adds repair and hold cells) | flow-10 |
| SLVT share | <= 35% | slice 1,895 of 39,903 (4.7%), front end 409 of 38,512 (1.1%) on their final databases (target check); top 86 of 18,501 after its ECO stage | flow-10 |
| Starting utilization | slice 41%, front end 48% | 41.0%, 47.8%; revision B 52.8% and 55.6% (floorplan check) | flow-8 floorplan; revision B floorplans of `fad573d` |
| Outline | about 8:1 | 896.994 x 108.840 um, 8.24:1 | flow-8 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 97,629, slice 16,563, front end 10,044 um2 | flow-8 floorplan; signoff-7 |
| Global route overflow | none | top 0; `lsu_frontend` 0 at its global-route stage and in the ECO stage's; `lsu_slice` 320 after the tree and 371 in the ECO stage's (open) | flow-10 |
| Detailed routing violations | none | 0 at every level after the ECO stage (the top on the partitions' early views) | flow-10 |
| Static IR drop | <= 2% | `lsu_frontend` passes (signoff-9); slice 7.36% on VDD at the SRAMs (open, signoff-9) and the top passes (signoff-1) (estimates, typical-only SRAM model) | signoff-9; signoff-1 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain of the slice and the front end shifts through in simulation on their final netlists of flow-10 (`scan_shift.sh`, 2 chains each); the top's on the netlists of flow-2 | flow-10; signoff-1 |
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
- Clean routing of both partitions (0 violations after the ECO stage) and the front end's global route without overflow at every stage (run flow-10).
- The front end's sign-off of run signoff-7 (SIGNOFF PASS, with its own floorplan, target and scan shift checks passing), on the databases of run flow-7. The front end was built again in flow-8 and flow-9 with the new broadcast pins and is open again (below).
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The front end's hold at FF: -0.0048 ns in sign-off on `col_valid` into `u_skid.head_valid`, after the ECO stage's second pass made `col_valid`'s collector delay cell a BUFx4 for setup on an estimate that kept +7.6 ps (runs/flow-10.rst). Setup passes (+0.005 ns).
- The slice's timing: -0.129 ns on its final database of run flow-10, on the last-group test's `pop` from `u_serializer.fresh` through the select tree, the compare and the 256-lane last-group test to the FIFO's pointers; three restructurings of the loop are in runs/serializer-1.rst, and none closes it. Its placement misses the placed-slack gate (-0.074 ns against -0.055).
- The slice's congestion: 320 overflow after the tree and 371 in the ECO stage's global route (runs/flow-10.rst); its routing ends clean nonetheless.
- The top: routed in run flow-10 on the partitions' early views (the slice's of flow-9, before the serializer changed), -0.022 ns through the front end's early view of `col_valid`, and -0.014 ns of hold at FF between `lrq_lanes` port registers; it has not been built on the partitions' final views, and its stage keys are not this commit's (runs/flow-10.rst).
- The slice's other open sign-off items (run signoff-9): output setup -0.124 ns on the feedthrough `bc_in_lane_row` to `bc_out_lane_row`, hold -0.016 ns on `bc_in_lane_row` into the FIFO words, clock slew 115.9 ps at 38 pins, port-register skew 66 ps against 55.6 (the new `loaded_lanes` registers), 43 slew pins, IR drop 7.36% on VDD at the SRAMs against 2%, and its figures not recorded.
- The front end's clock slew: 61.7 ps against 60 at one pin (run signoff-9).
- The top's lvs under sign-off (`tool:` row): sign-off 1.6d ran out of memory at 48.9 GB, where each partition's drc and lvs together peak at about 2.5 GB; it was not tried again in run flow-10: the installed sign-off is still 1.6d, the version that ran out of memory, no top GDS exists at the current floorplan (the top was routed on the partitions' early views only), and the run needs the whole machine, which the partitions' runs held. Nothing stands in for it yet.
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
