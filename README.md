# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-13, on the partitions' routed views, its GDS merged with their final GDS), signal metals M2 to M5: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, run flow-13, and `lsu_frontend_routed.png`, run flow-12), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it).*

## Status

The design is **not signed off**. `lsu_frontend` passes sign-off at this commit (run signoff-13, SIGNOFF PASS, 28 checks, its figures as recorded); `lsu_slice` and `tarland_lsu` do not.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them.
The slice's and the top's figures below come from run flow-13 and its sign-off runs signoff-13 (slice) and signoff-14 (top, with `--only`; runs/flow-13.rst, runs/signoff-13.rst, runs/signoff-14.rst). Both were built from synthesis with the scripts of commits `b468a26` (slice) and `31a46e9` (top), which differ from this commit's only in run records, documents and the top tree stage's walk of the clock tree, now the shared `walk_tree`, which gives the same result (runs/flow-13.rst); `make` finds nothing to do for any level at this commit. The front end's databases are flow-12's (built with the scripts of commit `d259218`), whose stage keys were moved by hand where this run's script changes do not reach it (runs/flow-13.rst names each move), and it signed off again on them in run signoff-13, on the working tree of commit `31a46e9`, as did the slice; the top's run signoff-14 used the same working tree.

- **Front end**: signed off (run signoff-13, as in signoff-11): setup +0.0049 ns on its outputs, hold +0.0035 ns at FF, port-register skew 26.2 ps, clock slew 42.8 ps, IR 0.30% (an estimate).
- **Slice**: the serializer's eight copies of `fresh`, which synthesis had merged into one register of 256 loads, now sit behind a clock gate per share and stay eight (equivalence proven against the frozen serializer). Its placement meets the placed-slack gate (+0.008 ns), and clock slew (45.5 ps), slew and capacitance, hold, IR, drc and lvs pass in sign-off. Its final database reads -0.143 ns (flow-12: -0.086 ns): the tree of this run put the FIFO entry gates' branches 100 to 150 ps before the mean, so the gates' enables from `bc_in_valid` miss by 0.133 ns, the entry words spread 0.101 ns against the 0.056 ns port-register limit, and hold repair's delay cells on 48 bc_in ports lie on their feedthroughs (-0.135 ns).
- **Top**: rebuilt on the flow-13 partitions, with no global-route overflow at any stage and 0 routing violations. Its own items of signoff-12 are mended: hold passes in func and shift at every corner (`rst_n`'s shift-mode hold is now repaired by the flow), and the clk and hclk port registers spread 0.048 and 0.018 ns (0.154 ns on hclk before). Still open: setup -0.145 ns on a path through the slice's views into slice 3's `bc_in_valid`, one slew pin (0.339 ns), and IR drop 1.11% on VSS and 1.03% on VDD at the root's delay buffers at the west edge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.0049 ns in sign-off (signed off); `lsu_slice` -0.135 ns in sign-off (open); top -0.145 ns in a partial sign-off, through the slice's views (open) | signoff-13; signoff-14 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` +0.008 ns, `tarland_lsu` +0.009 ns (flow-13); `lsu_frontend` +0.002 ns (flow-8's placement, kept) | flow-13; flow-8 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` +0.0035 ns at FF; `lsu_slice` +0.0003 ns at SS; top +0.0025 ns at FF in func and shift, in sign-off (a partial one at the top) | signoff-13; signoff-14 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,512 per slice (a gate per share of the serializer's lanes; 28,347 frozen), 38,275 front end, 11,494 top; after the ECO and resize stages 42,014 per slice (flow-13), 38,554 front end (flow-12) and 18,939 top (flow-13) (open: the flow adds repair and hold cells) | flow-13; flow-12 |
| SLVT share | <= 35% | slice 2,734 of 42,054 (6.5%), front end 410 of 38,554 (1.1%), target check; top 182 of 18,939 | flow-13; flow-12 |
| Starting utilization | slice 41%, front end 48% | 41.0% (flow-13), 47.8% (flow-11); revision B 52.8% and 55.6% (floorplan check on the revision B floorplans of `fad573d`, with the frozen serializer's narrower slice; not rebuilt) | flow-13 and flow-11 floorplans; `fad573d` |
| Outline | about 8:1 | 914.274 x 108.840 um, 8.40:1 (the slice is 179.928 um wide) | flow-13 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 99,510, slice 16,971, front end 10,044 um2 | signoff-14; signoff-13 |
| Global route overflow | none | `lsu_frontend` 0 at its global-route stage and in the ECO stage's; top 0 after the tree and in the ECO stage's; `lsu_slice` 212 after the tree and 265 in the ECO stage's (open) | flow-13; flow-12 |
| Detailed routing violations | none | 0 at every level after the resize stage (the front end in flow-12); sign-off's routing check passes at every level | flow-13; flow-12; signoff-13; signoff-14 |
| Static IR drop | <= 2% (partitions), 1% (top) | `lsu_slice` 0.41% VDD, 0.40% VSS; `lsu_frontend` 0.30% and 0.30%; top 1.11% on VSS and 1.03% on VDD at the root's delay buffers (open) (estimates, typical-only SRAM model) | signoff-13; signoff-14 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists (`scan_shift.sh`): the slice's 2 chains and the top's 12 (flow-13), the front end's 2 (flow-12) | flow-13; flow-12 |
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
- Clean routing at all three levels (0 violations after the resize stage, and sign-off's routing check passes at each, runs signoff-13 and signoff-14), and global routes without overflow at every stage of the front end (run flow-11) and of the top (run flow-13).
- The slice's and the front end's lvs, drc, routing and static IR drop, and the slice's hold, clock slew, slew and capacitance, in sign-off (run signoff-13); the top's lvs, run alone on its flow-11 GDS at a 10.2 GB peak (run signoff-10), and its drc, run alone on its flow-12 GDS (run signoff-12, 3 h 4 min on one thread); the top's hold in both modes, port-register skew on clk and hclk and clock slew, in a partial sign-off of flow-13's top (run signoff-14; IR figures are estimates).
- The front end's sign-off (run signoff-11, SIGNOFF PASS, 27 checks, figures recorded in runs/signoff.csv; again at this commit's inputs in run signoff-13, 28 checks), with its own floorplan, target and scan shift checks passing on its flow-12 final database.
- The placed-slack gate at the slice (+0.008 ns) and the top (+0.009 ns), run flow-13.
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The slice's timing: -0.133 ns in sign-off on the FIFO entry gates' enables from `bc_in_valid`, and -0.135 ns on the broadcast feedthroughs (110 of 984 outputs), run signoff-13. In run flow-13 the serializer's `fresh` copies stopped being one register, and its loop left the worst paths; the tree of that run, though, put the FIFO entry gates' branches 100 to 150 ps before the mean. Three causes are read from the final slice and not yet mended: the hang of those gates on the routed clock wires (a suspected cause, not measured: the slice's tree stage estimates clock wires at M5's resistance, where the top's estimate needed twice that to match its routed tree), hold repair's delay cells on 48 bc_in ports' nets ahead of the feedthroughs (83 ps each), and the feedthroughs' weak port buffers (a BUFx2 drives the first 52 um of `bc_in_lane_row[152]` at 183 ps). Repeaters in the channels between the SRAMs were tried for the feedthroughs and overflowed the global route (1,138), runs/flow-13.rst.
- The slice's port-register skew, 0.101 ns at SS against 0.0556 (the FIFO entry words behind their gates, 47 of 2,976), run signoff-13; its figures are not recorded.
- The slice's congestion: 212 overflow after the tree and 265 in the ECO stage's global route (run flow-13); its routing ends clean nonetheless.
- The top: setup -0.145 ns on a path into slice 3's `bc_in_valid` that the slice's views carry (the slice's own path), one slew pin (`lrq_lanes[9]/D`, 0.339 ns), and static IR drop 1.11% on VSS and 1.03% on VDD at the west edge, where the root's 24 delay buffers stand at the clock pin with the first repeaters of the hangs (run signoff-14); its sign-off has run only with `--only` and drc alone since signoff-1, and `levels` fails while the slice does.
- Revision B has run only through the power grid (run revb-grid-2), the top on stand-in views of the partitions; no top pin is displaced against the base, and the partitions start at 52.8% (slice) and 55.5% (front end) against the requirements' estimates of 48% and 53%. With the slice of run slice-place-5 its legalization leaves 18 cells without a site (`DPL-0036`). The floorplan check holds each revision B partition to the base's width and reports its utilization (52.8% and 55.6%). These figures are of the frozen serializer's 175.608 um slice; the base slice is now 179.928 um wide, and revision B was not built again.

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
