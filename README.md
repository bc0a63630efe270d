# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top of run flow-16 (on the partitions' routed views, its GDS merged with their final GDS), signal metals M2 to M5: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, runs flow-14 and flow-15, which drew it alike, and `lsu_frontend_routed.png`, run flow-16), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it).*

## Status

The design is **not signed off**. The front end passes sign-off (run signoff-19); the slice and the top do not.
The partitions were taken from their resize stage and the top from its tree stage in run flow-16 (runs/flow-16.rst), with the RTL of commit `5ff2d33`, the partitions' scripts of commit `b659f0d` and the top's of commit `1c4e372`, which differ from this commit's only in documents and run records; `make` finds nothing to do at this commit.
The slice's final netlist, DEF and views are the same files as in run flow-15, which repeated run flow-14 at every stage to the figure, so its sign-off figures are still those of run signoff-15.

- **Front end**: the coalescer starts at the lowest global lane, so a generic stream whose lowest active lane is shared runs at one instruction per cycle. **Signed off** in run signoff-19: setup +0.0069 ns on its outputs and +0.0245 ns inside, hold +0.0017 ns at FF, port-register skew 23.7 ps, clock slew 43.0 ps, IR 0.32% (an estimate), and every other check, its figures recorded. The input paths whose only delay cell was the collector port's own buffer now get a delay cell at their endpoint in the resize stage, which mends the hold miss of run signoff-18.
- **Slice**: unchanged since run flow-14. Its port-register skew passes (50.8 ps against 55.6), with clock slew, IR, drc, lvs, bench, mutants and equivalence. Still open: setup -0.094 ns on the serializer's loop and on the decode stage's compare into the hazard registers, -0.061 ns on 19 feedthrough outputs, hold -0.016 ns at FF on 10 FIFO words behind the bc_in ports, and 31 slew pins that the resize stage's routing pass left.
- **Top**: the register copy to the core is withdrawn while the core is in reset, so after a core reset the core takes only a copy loaded after that reset. Its tree stage now takes the order queue's 32 clock gates, which the placer puts in the strip, off the tree builder's tree and hangs them in groups like the strip's registers: the hangs converge in six rounds, hold repair after the tree adds 707 buffers where flow-15 added 2,478, and global route has no overflow. Its final database reads -0.047 ns of setup (TNS -0.062 ns), on the order queue's read path from `u_completion.read_pointer` through the strip to `head_select`, hold +0.004 ns at FF, 2 slew misses and 0 routing violations. Sign-off with `--only` (run signoff-20) reads setup -0.047 ns at 4 endpoints (the broadcast's valid bit through slice 2's feedthrough, the collector's valid input into the front end and the order queue's read path), hold +0.0039 ns at FF, 2 slew pins in the east region's line-request registers and IR 0.43% (an estimate); `levels` fails while the slice does, and drc and lvs were not run on this GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.0069 ns; `lsu_slice` -0.094 ns (open); top -0.047 ns with `--only` (open) | signoff-19; signoff-15; signoff-20 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_frontend` 0.000 ns, `lsu_slice` -0.046 ns, `tarland_lsu` -0.027 ns | flow-15 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` +0.0017 ns at FF; `lsu_slice` -0.016 ns at FF (open); top +0.0039 ns at FF with `--only` | signoff-19; signoff-15; signoff-20 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 on the all-shared stretch, and exactly 1.000 on the generic stream with one line request per instruction | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,556 per slice (28,347 frozen), 39,338 front end, 11,532 top; final, by the target check: 41,884 per slice, 39,904 front end and 18,595 top, 226,035 in all (open: the flow adds repair and hold cells) | flow-15; flow-16 |
| SLVT share | <= 35% | slice 2,095 of 41,884 (5.0%), front end 577 of 39,904 (1.4%), top 562 of 18,595 (3.0%), the unit 9,519 of 226,035 (4.2%), target check | flow-15; flow-16 |
| Starting utilization | slice 41%, front end 48% | 41.0% and 48.0%; revision B 52.5% and 55.5% (run revb-flow-1, on the RTL before the coalescer's change) | flow-15 floorplans; revb-flow-1 |
| Outline | about 8:1 | 914.274 x 108.840 um, 8.40:1 (the slice is 179.496 um wide, the front end 108.216 um) | flow-15 floorplans |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 99,510, slice 16,930, front end 10,207 um2 | flow-15 floorplan; signoff-15; signoff-19 |
| Global route overflow | none | `lsu_frontend` 0 after the tree and 3 in the ECO stage's global route (open); top 0 after the tree and 0 in the ECO stage's; `lsu_slice` 276 after the tree and 359 in the ECO stage's (open) | flow-15; flow-16 |
| Detailed routing violations | none | 0 at every level after the resize stage; sign-off's routing check passes at every level | flow-15; flow-16; signoff-15; signoff-19; signoff-20 |
| Static IR drop | <= 2% (partitions), 1% (top) | `lsu_slice` 0.41% VDD, 0.40% VSS; `lsu_frontend` 0.32% and 0.32%; top 0.36% and 0.43% (estimates, typical-only SRAM model) | signoff-15; signoff-19; signoff-20 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists (`scan_shift.sh`): the slice's 2 chains (flow-15), the front end's 2 and the top's 12 (flow-16) | flow-15; flow-16 |
| No control output unknown after reset | none | none (four-state reset check) | CI trial on `423b3c3` |

The cell target is corrected to the synthesized counts: with `PENDING_ENTRIES` = 4, at the top of its range, the synthesized levels hold about 155,000 cells, and the requirements' 126,000 was planned for fewer entries.
The worst setup and hold paths of each level from signoff-1's reports are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

## Closed and open

Closed:
- Specification, interface, partition interfaces, integration notes for the chip (their outline and pin figures are still those of runs flow-4 and revb-grid-2, see Open) and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with twelve runs at the top, seven at the front end and eight at the slice, all passing in sign-off's bench check. The workload run ends with generic streams whose lowest global lane takes every position, which must run at exactly one instruction per cycle, and the `reset_copy` run resets the core right after register writes. Mutants: the front end 30 of 30 and 18 of 20 (run signoff-19), the slice 28 of 30 and 19 of 20 after the builder per SRAM pair, where the `row_sets` run catches the two mutants of the second builder that no run reached before (runs/mutants-3.rst), the top 29 of 30 and 19 of 20 in CI. The top's two survivors, `ack_stage[0]` stuck at 1 and `u_credit.tag_free` stuck at 1, change the unit only while all 32 tags are in flight, which no sequence at the top's ports reaches: the slices' credits and the fixed depth of the completion path hold the tags in flight to about 19, and a scratch bench that pressed for them reached 16.
- Equivalence proofs of the modules reworked after the RTL freeze (`formal/equiv.sh all`, six units, the coalescer again after its starting lane's change), four-state reset check, and Murphi models of the messages and of the slice pipeline (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; the broadcast's shares are derived again for the scan flop's clock to output (front end 200 ps, far slice 564 ps). `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI).
- Full scan with the project's scripts, and a shift simulation of every chain that fails on a broken link.
- Flow stages for every step to GDS and views at every level, with an ECO stage on the routed block (repair on extracted wires, legalization of the changes with the clock tree's cells locked, a new global route and detailed routing of every signal net in fresh sessions, the clock nets keeping their wires); `make signoff` ran to its end once (signoff-1).
- The keep-out around the SRAMs holds from global placement on (CI floorplan check).
- The die-area goals at every level.
- Clean routing at every level (0 violations after the resize stage, runs flow-15 and flow-16; sign-off's routing check passes at every level, runs signoff-15, signoff-19 and signoff-20), and global routes without overflow at every stage of the top in runs flow-13, flow-14 and flow-16.
- The front end's sign-off, with every check passing and its figures recorded (run signoff-19). The slice's lvs, drc, routing, static IR drop, port-register skew and clock slew in sign-off (run signoff-15); the top's lvs, run alone on its flow-11 GDS at a 10.2 GB peak (run signoff-10), and its drc, run alone on its flow-12 GDS (run signoff-12, 3 h 4 min on one thread).
- The own floorplan, target and scan shift checks of the front end (12 items, 2 chains) and of the top (32 items, 12 chains) on their flow-16 final databases, and of the slice (22 items, 2 chains) on its flow-15 one.
- The placed-slack gate at every level (front end 0.000 ns, slice -0.046 ns, top -0.027 ns), run flow-15.
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The front end's collector inputs keep a thin hold margin: +0.0017 ns at FF in sign-off (run signoff-19), where the flow reads such paths a few ps better than sign-off. Its ECO stage's global route has 3 overflow (run flow-15), and its routing ends clean nonetheless.
- The slice's timing, run signoff-15: setup -0.094 ns on the serializer's loop (`u_serializer.fresh[1]` to the FIFO's head pointers), whose shares' gated registers were clocked 44 ps after those pointers on the tree stage's estimate, and -0.093 ns from the decode stage's compare into `u_hazard.bank_lanes`, behind a NOR2x1 on a long wire at 0.386 ns of slew; output setup -0.061 ns on 19 feedthroughs; hold -0.016 ns at FF on 10 FIFO words from bc_in ports, whose gated clocks come 66 ps after the input delays' reference register. Repeaters in the channels between the SRAMs were tried for the feedthroughs and overflowed the global route (1,138), runs/flow-13.rst. Its sign-off figures are not recorded.
- The slice's slew: 31 pins over the limit, up to 0.497 ns, on nets that the resize stage's routing pass changed after its repair, which no later stage repairs (run signoff-15).
- The slice's congestion: 276 overflow after the tree and 359 in the ECO stage's global route (runs flow-14 and flow-15); its routing ends clean nonetheless.
- The top's timing, run signoff-20 on flow-16: setup -0.047 ns at 4 endpoints (TNS -0.079 ns), namely `u_frontend/bce_valid` through slice 2's feedthrough to `u_slice3/bc_in_valid` (-0.047 ns, where the slice's own share misses too), `col_valid` into the front end (-0.029 ns) and the order queue's read from `u_completion.read_pointer` through the strip, where the placer puts the queue, back to `head_select` (-0.003 ns; -0.141 ns after the ECO stage in the flow). 2 slew pins at SS in the east region's line-request registers (up to 0.328 ns). Its sign-off has run only with `--only` since signoff-1, its drc last on flow-12's GDS (run signoff-12) and its lvs on flow-11's (run signoff-10), and `levels` fails while the slice does.
- Found by a probe, not reachable at the ports: if all 32 tags were in flight, the front end's edge 2 would stop but `col_ready` would stay high until its two-entry input buffer filled, so 34 instructions could be accepted before the first acknowledge, against the interface's 32. The tags in flight stay near 19 at most (see the mutants above), and the probe held the completion table inside the unit to get there.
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
