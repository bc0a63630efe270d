# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top of run flow-14 (on the partitions' routed views, its GDS merged with their final GDS), signal metals M2 to M5: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, runs flow-14 and flow-15, which drew it alike, and `lsu_frontend_routed.png`, run flow-15), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it).*

## Status

The design is **not signed off**, and no level passes sign-off at this commit.
The front end misses hold by 0.0019 ns at FF on one input path (run signoff-18), and the slice's and the top's misses are listed below.
Every level was rebuilt from synthesis in run flow-15 (runs/flow-15.rst), with the RTL of commit `5ff2d33` and the scripts of commit `bbb8655`, which differ from this commit's only in the bench, documents and run records; `make` finds nothing to do for the slice and the front end at this commit, and the top's stages from its resize stage on had not finished.
The slice's inputs are those of run flow-14, and flow-15 repeated that run at every stage to the figure, so its sign-off figures are still those of run signoff-15. The front end's come from run signoff-18, on the databases of flow-15.

- **Front end**: the coalescer now starts at the lowest global lane, so a generic stream whose lowest active lane is shared runs at one instruction per cycle. Setup passes (+0.0068 ns on its outputs, +0.0245 ns inside), and so do port-register skew (23.7 ps), clock slew (43.0 ps), IR (0.32%, an estimate), drc, lvs, bench, mutants and equivalence. Still open: hold -0.0019 ns at FF from `col_base[18]` to the input buffer, where the flow's own extraction read +0.003 ns, and its recorded figures (synthesized cells and power moved with the RTL, and a run that does not pass is not recorded).
- **Slice**: unchanged since run flow-14. Its port-register skew passes (50.8 ps against 55.6), with clock slew, IR, drc, lvs, bench, mutants and equivalence. Still open: setup -0.094 ns on the serializer's loop and on the decode stage's compare into the hazard registers, -0.061 ns on 19 feedthrough outputs, hold -0.016 ns at FF on 10 FIFO words behind the bc_in ports, and 31 slew pins that the resize stage's routing pass left.
- **Top**: the register copy to the core is withdrawn while the core is in reset, so after a core reset the core takes only a copy loaded after that reset. Its rebuild in run flow-15 is worse than flow-14's and was not finished at this commit: its tree stage clocked the strip's config-pipe and completion-relay registers up to 214 ps after the registers' mean, hold repair added 2,478 buffers, global route after the tree overflowed (661), after its ECO stage it read -0.090 ns of setup and hold -0.066 ns at FF, and after its resize stage's first routing pass -0.023 ns (TNS -0.327 ns), hold +0.004 ns at FF, 8 slew misses and 1 routing violation. Its resize stage's last passes, final and GDS stages were still running, and it has no sign-off run on flow-15; its last partial sign-off is run signoff-16, on flow-14's top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.0068 ns in sign-off; `lsu_slice` -0.094 ns in sign-off (open); top -0.023 ns after flow-15's first resize routing pass, not signed off (-0.085 ns in signoff-16 on flow-14's top) (open) | signoff-18; signoff-15; flow-15 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_frontend` 0.000 ns, `lsu_slice` -0.046 ns, `tarland_lsu` -0.027 ns | flow-15 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` -0.0019 ns at FF (open); `lsu_slice` -0.016 ns at FF (open); top +0.004 ns at FF on the flow's own extraction after flow-15's first resize routing pass, not signed off (open) | signoff-18; signoff-15; flow-15 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 on the all-shared stretch, and exactly 1.000 on the generic stream with one line request per instruction | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,556 per slice (28,347 frozen), 39,338 front end, 11,532 top; after the ECO and resize stages 41,844 per slice and 39,894 front end (the top's are not final) (open: the flow adds repair and hold cells) | flow-15 |
| SLVT share | <= 35% | slice 2,095 of 41,884 (5.0%), front end 576 of 39,894 (1.4%), target check; the top's and the unit's share are not read on flow-15 | flow-15 |
| Starting utilization | slice 41%, front end 48% | 41.0% and 48.0%; revision B 52.5% and 55.5% (run revb-flow-1, on the RTL before the coalescer's change) | flow-15 floorplans; revb-flow-1 |
| Outline | about 8:1 | 914.274 x 108.840 um, 8.40:1 (the slice is 179.496 um wide, the front end 108.216 um) | flow-15 floorplans |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 99,510, slice 16,930, front end 10,207 um2 | flow-15 floorplan; signoff-15; signoff-18 |
| Global route overflow | none | `lsu_frontend` 0 after the tree and 3 in the ECO stage's global route (open); top 661 after the tree and 0 in the ECO stage's (open); `lsu_slice` 276 after the tree and 359 in the ECO stage's (open) | flow-15 |
| Detailed routing violations | none | 0 in the slice and the front end after the resize stage, and sign-off's routing check passes on both; the top 1 after its resize stage's first pass (open) | flow-15; signoff-15; signoff-18 |
| Static IR drop | <= 2% (partitions), 1% (top) | `lsu_slice` 0.41% VDD, 0.40% VSS; `lsu_frontend` 0.32% and 0.32% (estimates, typical-only SRAM model); the top's not measured on flow-15 (0.59% in signoff-16) | signoff-15; signoff-18; signoff-16 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists (`scan_shift.sh`): the slice's 2 chains and the front end's 2 (flow-15), the top's 12 (flow-14) | flow-15; flow-14 |
| No control output unknown after reset | none | none (four-state reset check) | CI trial on `423b3c3` |

The cell target is corrected to the synthesized counts: with `PENDING_ENTRIES` = 4, at the top of its range, the synthesized levels hold about 155,000 cells, and the requirements' 126,000 was planned for fewer entries.
The worst setup and hold paths of each level from signoff-1's reports are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

## Closed and open

Closed:
- Specification, interface, partition interfaces, integration notes for the chip (their outline and pin figures are still those of runs flow-4 and revb-grid-2, see Open) and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with twelve runs at the top, seven at the front end and eight at the slice, all passing in sign-off's bench check. The workload run ends with generic streams whose lowest global lane takes every position, which must run at exactly one instruction per cycle, and the `reset_copy` run resets the core right after register writes. Mutants: the front end 30 of 30 and 18 of 20 (run signoff-18's function checks with the final bench), the slice 28 of 30 and 19 of 20 after the builder per SRAM pair, where the `row_sets` run catches the two mutants of the second builder that no run reached before (runs/mutants-3.rst), the top 29 of 30 and 19 of 20 in CI (survivors: `ack_stage[0]` stuck at 1 and `u_credit.tag_free` stuck at 1, which no run reaches yet).
- Equivalence proofs of the modules reworked after the RTL freeze (`formal/equiv.sh all`, six units, the coalescer again after its starting lane's change), four-state reset check, and Murphi models of the messages and of the slice pipeline (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; the broadcast's shares are derived again for the scan flop's clock to output (front end 200 ps, far slice 564 ps). `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI).
- Full scan with the project's scripts, and a shift simulation of every chain that fails on a broken link.
- Flow stages for every step to GDS and views at every level, with an ECO stage on the routed block (repair on extracted wires, legalization of the changes with the clock tree's cells locked, a new global route and detailed routing of every signal net in fresh sessions, the clock nets keeping their wires); `make signoff` ran to its end once (signoff-1).
- The keep-out around the SRAMs holds from global placement on (CI floorplan check).
- The die-area goals at every level.
- Clean routing of the slice and the front end (0 violations after the resize stage, and sign-off's routing check passes on both, runs signoff-15 and signoff-18), and global routes without overflow at every stage of the top in runs flow-13 and flow-14.
- The slice's and the front end's lvs, drc, routing, static IR drop, port-register skew and clock slew, and the front end's setup, in sign-off (runs signoff-15 and signoff-18); the top's lvs, run alone on its flow-11 GDS at a 10.2 GB peak (run signoff-10), and its drc, run alone on its flow-12 GDS (run signoff-12, 3 h 4 min on one thread).
- The front end's own floorplan, target and scan shift checks on its flow-15 final database.
- The placed-slack gate at every level (front end 0.000 ns, slice -0.046 ns, top -0.027 ns), run flow-15.
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The front end's hold: -0.0019 ns at FF from `col_base[18]` to `u_skid.slot1[1106]` (run signoff-18), where the flow's final database read +0.003 ns. A resize stage with a 10 ps hold margin in place of 5 added 688 hold cells and left -0.020 ns of setup and 20 slew misses, and was withdrawn (runs/flow-15.rst). The front end signed off last in run signoff-17, before the coalescer's change, and its figures in runs/signoff.csv are still those of signoff-11. Its ECO stage's global route has 3 overflow.
- The slice's timing, run signoff-15: setup -0.094 ns on the serializer's loop (`u_serializer.fresh[1]` to the FIFO's head pointers), whose shares' gated registers were clocked 44 ps after those pointers on the tree stage's estimate, and -0.093 ns from the decode stage's compare into `u_hazard.bank_lanes`, behind a NOR2x1 on a long wire at 0.386 ns of slew; output setup -0.061 ns on 19 feedthroughs; hold -0.016 ns at FF on 10 FIFO words from bc_in ports, whose gated clocks come 66 ps after the input delays' reference register. Repeaters in the channels between the SRAMs were tried for the feedthroughs and overflowed the global route (1,138), runs/flow-13.rst. Its sign-off figures are not recorded.
- The slice's slew: 31 pins over the limit, up to 0.497 ns, on nets that the resize stage's routing pass changed after its repair, which no later stage repairs (run signoff-15).
- The slice's congestion: 276 overflow after the tree and 359 in the ECO stage's global route (runs flow-14 and flow-15); its routing ends clean nonetheless.
- The top: its flow-15 rebuild, unfinished at this commit, read -0.090 ns of setup and hold -0.066 ns at FF after its ECO stage, and -0.023 ns, hold +0.004 ns at FF, 8 slew misses and 1 routing violation after its resize stage's first routing pass. Its tree stage's hangs swung from round to round (worst miss +294, +108, +57, -59, +115 ps and on) and clocked the strip's config-pipe and completion-relay registers up to 214 ps late; hold repair then put 2,478 buffers on 3,178 endpoints, some in chains of eleven on relay outputs that also drive the completion logic (runs/flow-15.rst). Run signoff-16 on flow-14's top read -0.085 ns of setup, hold -0.0042 ns at FF and 3 slew pins. Its sign-off has run only with `--only` and drc alone since signoff-1, and `levels` fails while the slice does.
- Revision B: its front end (106.488 x 81.360 um, 55.5%) places and builds its tree cleanly, but overflows the ECO stage's global route (743) and keeps 990 routing violations; its slice (179.496 x 81.360 um, 52.5%) places legally with a five-round overflow estimate of 1,882 in the southern band, which is 34.5 um high against the base's 47.5 um, and was stopped there; its top has not been built on these partitions (run revb-flow-1, on the RTL before the coalescer's change). Earlier, revision B ran through the power grid with its top on stand-in views, and no top pin is displaced against the base (run revb-grid-2). The integration notes' outline and pin figures are still those of runs flow-4 and revb-grid-2.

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
| `make -f flow/flow.mk LEVEL-STAGE` | One stage of the flow, for LEVEL `lsu_slice`, `lsu_frontend` or `tarland_lsu` and STAGE `synth`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `early` (views after the tree, for the top), `groute`, `droute`, `eco` (repair of the routed block), `resize` (repair again on the ECO stage's extracted wires), `final`, `gds` or `views`. A stage runs again only when its inputs' content changes. Each level has a fixed thread count (8 for the slice, 4 for the front end and the top), which is part of a stage's key, since results depend on it. |
| `LEVEL=lsu_slice scripts/scan_shift.sh` | The scan shift simulation of one level (doc/verification.rst). |
| `scripts/path_excerpts.sh base RUN` | The worst setup and hold paths of each level from the last full sign-off runs, into doc/reports. |

`build/` holds every result and is not committed.
