# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-11, built on the partitions' early views, its GDS merged with their final GDS), signal metals M2 to M5: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png` and `lsu_frontend_routed.png`, run flow-12), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it; the top's picture is flow-11's, drawn by the same script on a GDS streamed by hand, and the top is being rebuilt, see below).*

## Status

The design is **not signed off**. `lsu_frontend` passes sign-off at this commit (run signoff-11, SIGNOFF PASS, 27 checks); `lsu_slice` and `tarland_lsu` do not.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them.
The partitions' figures below come from runs flow-12 and signoff-11 (runs/flow-12.rst, runs/signoff-11.rst): the front end's and the slice's ECO, resize, final and view stages ran with the scripts of this run, and their earlier stages are flow-11's, with keys moved by hand where the changes did not reach them (runs/flow-12.rst names each); their databases carry the keys of commit `d259218`, and `make` finds nothing to do for either partition at this commit. The front end's sign-off ran at commit `cfefa57` and the slice's at `d259218`, on those same databases.
The top's sign-off figures are still those of runs flow-11 and signoff-10, on a top built on the partitions' early views; run flow-12 rebuilt it with this run's scripts through its ECO stage, on the partitions' routed views from its tree on, and its resize and final stages had not finished when this commit was made.

- **Front end**: signed off. The far clock sink now hangs on its leaf's input, so the port registers spread 26.2 ps against 55.6 (62.6 in signoff-10); the load-side delay cell's paths get input hold cells, and hold at FF reads +0.0035 ns (-0.0035); the new resize stage repaired `col_valid`'s -0.059 ns on the extracted wires. Setup +0.0080 ns, output setup +0.0049 ns, clock slew 42.8 ps, IR 0.30% (an estimate); its floorplan, target and scan shift checks pass.
- **Slice**: hold is repaired on the routed wires (+0.004 ns in the flow, -0.018 in flow-11), and its routing ends clean. Its final database reads -0.086 ns (flow-11: -0.066 ns), TNS -5.4 ns, 19 slew misses in the flow (34), on the same last-group test's `pop` into the FIFO's pointers. A full slew and setup repair on the routed slice was tried and made it worse (-0.221 ns and 6,000 routing violations after two passes), so the slice's resize stage repairs hold only.
- **Top**: its grid now keeps the via stacks of the rails beside the partitions, whose loss on the strip's top VSS rail caused signoff-10's 11.16% (recomputed at 1.51% with the stacks added, an estimate); its tree estimates clock wires at twice M5's resistance and hangs the east clusters on one trunk, which on flow-11's placement put every clk port register within the skew limit on the tree stage's own estimate. Rebuilt through its ECO stage in flow-12, it reads +0.001 ns and -0.016 ns of hold at FF in the flow with 0 routing violations; its final database and sign-off are still to come.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` +0.0080 ns in sign-off (signed off); `lsu_slice` -0.086 ns in the flow (open); top -0.012 ns in a partial sign-off of flow-11 on the partitions' final views (open) | flow-12; signoff-11; signoff-10 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` -0.074 ns (open, flow-11 as flow-10, restructured serializer; -0.001 ns with the frozen one in flow-8), `lsu_frontend` +0.002 ns (flow-8's placement, kept); `tarland_lsu` -0.012 ns | flow-11; flow-8 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | `lsu_frontend` +0.0035 ns at FF in sign-off; `lsu_slice` +0.004 ns in the flow; top -0.038 ns at FF in a partial sign-off of flow-11 (open) | flow-12; signoff-11; signoff-10 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 29,770 per slice (restructured serializer; 28,347 frozen), 38,275 front end, 11,494 top; after the ECO and resize stages 41,781 per slice and 38,554 front end, and 19,526 top in flow-11 (open: the flow adds repair and hold cells) | flow-12; flow-11 |
| SLVT share | <= 35% | slice 2,159 of 41,821 (5.2%), front end 410 of 38,554 (1.1%), target check; top 223 of 19,526 | flow-12; flow-11 |
| Starting utilization | slice 41%, front end 48% | 40.9%, 47.8%; revision B 52.8% and 55.6% (floorplan check on the revision B floorplans of `fad573d`, with the frozen serializer's narrower slice; not rebuilt) | flow-11 floorplans; `fad573d` |
| Outline | about 8:1 | 916.002 x 108.840 um, 8.42:1 (the restructured serializer's slice is 180.360 um wide) | flow-11 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 99,698, slice 17,012, front end 10,044 um2 | flow-11 floorplan; signoff-10 |
| Global route overflow | none | `lsu_frontend` 0 at its global-route stage and in the ECO stage's; `lsu_slice` 299 after the tree and 358 in the ECO stage's (open); top 378 and 166 in flow-11 (open) | flow-12; flow-11 |
| Detailed routing violations | none | 0 at both partitions after the resize stage (flow-12) and at the top after its ECO stage (flow-11); sign-off's routing check passes at the front end (signoff-11) | flow-12; signoff-11 |
| Static IR drop | <= 2% (partitions), 1% (top) | `lsu_slice` 0.41% VDD, 0.40% VSS; `lsu_frontend` 0.30% and 0.30%; top 11.16% on VSS and 1.30% on VDD in flow-11 (open; its grid is mended in flow-12, not yet signed off) (estimates, typical-only SRAM model) | signoff-11; signoff-10 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain of the slice and the front end shifts through in simulation on their final netlists of flow-12 (`scan_shift.sh`, 2 chains each); the top's on the netlists of flow-2 | flow-12; signoff-1 |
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
- Clean routing at all three levels (0 violations after the ECO stage, and sign-off's routing check passes at each, run signoff-10), and the front end's global route without overflow at every stage (run flow-11).
- The slice's and the front end's lvs, drc, routing and static IR drop, and the slice's hold, in sign-off (run signoff-11), and the top's lvs, run alone on its flow-11 GDS, which sign-off 1.6d ran out of memory on in signoff-1 and now passes at a 10.2 GB peak (run signoff-10; IR figures are estimates).
- The front end's sign-off (run signoff-11, SIGNOFF PASS, 27 checks, figures recorded in runs/signoff.csv), with its own floorplan, target and scan shift checks passing on its flow-12 final database.
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The slice's timing: -0.086 ns in sign-off (run signoff-11; -0.066 in signoff-10), on the last-group test's `pop` from `u_serializer.fresh` through the select tree, the compare and the 256-lane last-group test to the FIFO's pointers; three restructurings of the loop are in runs/serializer-1.rst, and none closes it. Its placement misses the placed-slack gate (-0.074 ns against -0.055).
- The slice's other open sign-off items (run signoff-11): output setup -0.086 ns on the feedthroughs (93 endpoints), clock slew 101.1 ps at 6 pins, port-register skew 59.4 ps against 55.6 (the `loaded_lanes` registers early), and 19 slew pins up to 0.385 ns on nets that the ECO stage's routing passes routed longer than its repair's estimates; its figures are not recorded.
- The slice's congestion: 299 overflow after the tree (run flow-11) and 358 in the ECO stage's global route (run flow-12); its routing ends clean nonetheless.
- The top: its flow-11 database, built on the partitions' early views, read in a partial sign-off on their routed views (run signoff-10) -0.012 ns, hold -0.038 ns at FF into the completion relays, port-register skew 0.166 ns against 0.056, clock slew 341 ps at 47 pins, 9 slew pins, IR drop 11.16% on VSS in the strip against 1% and 1.30% on VDD, and a global-route overflow of 378. Run flow-12 mends the causes found in those reports: the grid's lost via stacks beside the partitions (VSS), the tree's clock-wire estimate and the east clusters' separate chains (port skew), one far-sink buffer for pins 230 um apart (clock slew), and the early views' clock to output (hold); it rebuilt the top with those scripts through its ECO stage (0 routing violations, +0.001 ns and -0.016 ns of hold at FF in the flow, 8 slew misses), and its resize and final stages had not finished when this commit was made. The VDD drop sits at a cluster of clock repeaters in the strip (0.64 mW in 16 x 5 um), which the shared east trunk should thin out; that is not yet measured. Its drc has not been run on any recent GDS.
- Revision B has run only through the power grid (run revb-grid-2), the top on stand-in views of the partitions; no top pin is displaced against the base, and the partitions start at 52.8% (slice) and 55.5% (front end) against the requirements' estimates of 48% and 53%. With the slice of run slice-place-5 its legalization leaves 18 cells without a site (`DPL-0036`). The floorplan check holds each revision B partition to the base's width and reports its utilization (52.8% and 55.6%). These figures are of the frozen serializer's 175.608 um slice; the base slice is now 180.360 um wide, and revision B was not built again.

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
