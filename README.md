# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-14, on the partitions' routed views, its GDS merged with their final GDS), signal metals M2 to M5: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, run flow-14, and `lsu_frontend_routed.png`, run flow-12), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it).*

## Status

The design is **not signed off**. `lsu_frontend` passes sign-off at this commit (run signoff-17, SIGNOFF PASS, 28 checks, its figures as recorded); `lsu_slice` and `tarland_lsu` do not.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them.
The slice's and the top's figures below come from run flow-14 and its sign-off runs signoff-15 (slice) and signoff-16 (top, with `--only`; runs/flow-14.rst, runs/signoff-15.rst, runs/signoff-16.rst). Both were built from synthesis with the RTL of commit `ed72f85` and the scripts of commit `bbb8655`, which differ from this commit's only in run records and documents; `make` finds nothing to do for any level at this commit. The front end's databases are flow-12's (built with the scripts of commit `d259218`), whose stage keys were moved by hand where the later script changes do not reach it (runs/flow-13.rst and runs/flow-14.rst name each move), and it signed off again on them in run signoff-17. The sign-off runs used the working tree of commit `bbb8655`.

- **Front end**: signed off (run signoff-17, as in signoff-11): setup +0.0049 ns on its outputs, hold +0.0035 ns at FF, port-register skew 26.2 ps, clock slew 42.8 ps, IR 0.30% (an estimate).
- **Slice**: the FIFO's slot gates are now enabled from registers alone (equivalence proven against the frozen FIFO), hold repair leaves the broadcast feedthroughs alone, their repeaters are sized for their wires, and the tree stage keeps each hung gate on its best measured net. Its port-register skew now passes (50.8 ps against 55.6), with clock slew, IR, drc, lvs, bench, mutants and equivalence. Still open: setup -0.094 ns on the serializer's loop and on the decode stage's compare into the hazard registers, -0.061 ns on 19 feedthrough outputs (-0.135 ns on 110 in signoff-13), hold -0.016 ns at FF on 10 FIFO words behind the bc_in ports, and 31 slew pins that the resize stage's routing pass left.
- **Top**: rebuilt on the flow-14 partitions, with no global-route overflow at any stage and 0 routing violations. Its static IR drop passes (0.59% against 1%; 1.11% in signoff-14) since the root's delay chain stands in a block beside the clock pin, and its port-register skew and clock slew pass. Still open: setup -0.085 ns on one path from the front end through slice 2's feedthrough into slice 3's `bc_in_valid`, hold -0.0042 ns at FF on `col_valid` into the front end, and 3 slew pins (0.330 ns at most).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.0049 ns in sign-off (signed off); `lsu_slice` -0.094 ns in sign-off (open); top -0.085 ns in a partial sign-off, through the slices' views (open) | signoff-17; signoff-15; signoff-16 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` -0.046 ns, `tarland_lsu` -0.002 ns (flow-14); `lsu_frontend` +0.002 ns (flow-8's placement, kept) | flow-14; flow-8 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` +0.0035 ns at FF; `lsu_slice` -0.016 ns at FF (open); top -0.0042 ns at FF in func and shift (open), in sign-off (a partial one at the top) | signoff-17; signoff-15; signoff-16 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,556 per slice (28,347 frozen), 38,275 front end, 11,499 top; after the ECO and resize stages 41,844 per slice (flow-14), 38,554 front end (flow-12) and 18,714 top (flow-14) (open: the flow adds repair and hold cells) | flow-14; flow-12 |
| SLVT share | <= 35% | slice 2,095 of 41,884 (5.0%), front end 410 of 38,554 (1.1%), top 164 of 18,722 (0.9%), 4.0% over the whole unit, target check | flow-14; flow-12 |
| Starting utilization | slice 41%, front end 48% | 41.0% (flow-14), 47.8% (flow-11); revision B 52.5% and 55.5% (run revb-flow-1) | flow-14 and flow-11 floorplans; revb-flow-1 |
| Outline | about 8:1 | 912.546 x 108.840 um, 8.38:1 (the slice is 179.496 um wide) | flow-14 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 99,322, slice 16,930, front end 10,044 um2 | signoff-16; signoff-15; signoff-17 |
| Global route overflow | none | `lsu_frontend` 0 at its global-route stage and in the ECO stage's; top 0 after the tree and in the ECO stage's; `lsu_slice` 276 after the tree and 359 in the ECO stage's (open) | flow-14; flow-12 |
| Detailed routing violations | none | 0 at every level after the resize stage (the front end in flow-12); sign-off's routing check passes at every level | flow-14; flow-12; signoff-15; signoff-16; signoff-17 |
| Static IR drop | <= 2% (partitions), 1% (top) | `lsu_slice` 0.41% VDD, 0.40% VSS; `lsu_frontend` 0.30% and 0.30%; top 0.59% and 0.59% (estimates, typical-only SRAM model) | signoff-15; signoff-17; signoff-16 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists (`scan_shift.sh`): the slice's 2 chains and the top's 12 (flow-14), the front end's 2 (flow-12) | flow-14; flow-12 |
| No control output unknown after reset | none | none (four-state reset check) | CI trial on `7f3182c` |

The cell target is corrected to the synthesized counts: with `PENDING_ENTRIES` = 4, at the top of its range, the synthesized levels hold about 155,000 cells, and the requirements' 126,000 was planned for fewer entries.
The worst setup and hold paths of each level from signoff-1's reports are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

## Closed and open

Closed:
- Specification, interface, partition interfaces, integration notes for the chip (their outline and pin figures are still those of runs flow-4 and revb-grid-2, see Open) and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with eleven runs at the top, seven at the front end and eight at the slice, all passing in sign-off's bench check. The entries run now also meets a store with a commit of the entry that it takes, whose outcome *Tarland-LSU interface* (Store commits) settles. Mutants: the front end 30 of 30 and 18 of 20 (runs/mutants-2.rst; sign-off's mutant check passes in signoff-6), the slice 28 of 30 and 19 of 20 after the builder per SRAM pair, where the `row_sets` run catches the two mutants of the second builder that no run reached before (runs/mutants-3.rst), the top 27 of 30 and 19 of 20 in CI.
- Equivalence proofs of the modules reworked after the RTL freeze (`formal/equiv.sh all`, six units, the FIFO again after its slot gates' rework), four-state reset check, and Murphi models of the messages and of the slice pipeline (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; the broadcast's shares are derived again for the scan flop's clock to output (front end 200 ps, far slice 564 ps). `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI).
- Full scan with the project's scripts, and a shift simulation of every chain that fails on a broken link.
- Flow stages for every step to GDS and views at every level, with an ECO stage on the routed block (repair on extracted wires, legalization of the changes with the clock tree's cells locked, a new global route and detailed routing of every signal net in fresh sessions, the clock nets keeping their wires); `make signoff` ran to its end once (signoff-1).
- The keep-out around the SRAMs holds from global placement on (CI floorplan check).
- The die-area goals at every level.
- Clean routing at all three levels (0 violations after the resize stage, and sign-off's routing check passes at each, runs signoff-15, signoff-16 and signoff-17), and global routes without overflow at every stage of the front end (run flow-11) and of the top (runs flow-13 and flow-14).
- The slice's and the front end's lvs, drc, routing and static IR drop, and the slice's port-register skew and clock slew, in sign-off (runs signoff-15 and signoff-17); the top's lvs, run alone on its flow-11 GDS at a 10.2 GB peak (run signoff-10), and its drc, run alone on its flow-12 GDS (run signoff-12, 3 h 4 min on one thread); the top's port-register skew on clk and hclk, clock slew and static IR drop, in a partial sign-off of flow-14's top (run signoff-16; IR figures are estimates).
- The front end's sign-off (run signoff-11, SIGNOFF PASS, 27 checks, figures recorded in runs/signoff.csv; again at this commit's inputs in run signoff-17, 28 checks), with its own floorplan, target and scan shift checks passing on its flow-12 final database.
- The placed-slack gate at the slice (-0.046 ns) and the top (-0.002 ns), run flow-14.
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The slice's timing, run signoff-15: setup -0.094 ns on the serializer's loop (`u_serializer.fresh[1]` to the FIFO's head pointers), whose shares' gated registers were clocked 44 ps after those pointers on the tree stage's estimate, and -0.093 ns from the decode stage's compare into `u_hazard.bank_lanes`, behind a NOR2x1 on a long wire at 0.386 ns of slew; output setup -0.061 ns on 19 feedthroughs; hold -0.016 ns at FF on 10 FIFO words from bc_in ports, whose gated clocks come 66 ps after the input delays' reference register. Repeaters in the channels between the SRAMs were tried for the feedthroughs and overflowed the global route (1,138), runs/flow-13.rst. Its sign-off figures are not recorded.
- The slice's slew: 31 pins over the limit, up to 0.497 ns, on nets that the resize stage's routing pass changed after its repair, which no later stage repairs (run signoff-15).
- The slice's congestion: 276 overflow after the tree and 359 in the ECO stage's global route (run flow-14); its routing ends clean nonetheless.
- The top: setup -0.085 ns on one path through slice 2's feedthrough into slice 3's `bc_in_valid`, where slice 2's feedthrough takes 0.349 ns against its 0.300 ns share; hold -0.0042 ns at FF on `col_valid` into the front end; 3 slew pins in the east region (0.330 ns at most) (run signoff-16). Its sign-off has run only with `--only` and drc alone since signoff-1, and `levels` fails while the slice does.
- Revision B: its front end (106.488 x 81.360 um, 55.5%) places and builds its tree cleanly, but overflows the ECO stage's global route (743) and keeps 990 routing violations; its slice (179.496 x 81.360 um, 52.5%) places legally with a five-round overflow estimate of 1,882 in the southern band, which is 34.5 um high against the base's 47.5 um, and was stopped there; its top has not been built on these partitions (run revb-flow-1). Earlier, revision B ran through the power grid with its top on stand-in views, and no top pin is displaced against the base (run revb-grid-2). The integration notes' outline and pin figures are still those of runs flow-4 and revb-grid-2.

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
