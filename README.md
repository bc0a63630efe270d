# Tarland-LSU

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It takes one warp memory instruction per cycle from the operand collector, adds the 32 lane addresses, groups global lanes into 128-byte line requests for the L1 tag stage, and serializes shared lanes into bank requests, one distinct row per bank per cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued, and its lanes are returned to the scheduler for replay.
The unit is built in ASAP7 for 900 MHz, as a top level (`tarland_lsu`) with one front-end partition (`lsu_frontend`) and four bank-group slices (`lsu_slice`), and 16 SRAMs (`fakeram7_64x256`, four per slice, one per pending-store entry).

![tarland_lsu after routing](doc/images/tarland_lsu_routed.png)

*The routed top (run flow-2), signal metals M2 to M5 from its GDS: the four slices and the front end in the middle, each with its SRAMs and logic. Pictures of each routed partition are in doc/images (`lsu_slice_routed.png`, `lsu_frontend_routed.png`), drawn by `make -f flow/flow.mk LEVEL-routed-image` (for the top with `UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`, as `make flow` sets it; without it the top's stage keys change and its global placement runs again).*

## Status

The design is **not signed off**: no level passes sign-off at this commit.
The last full sign-off of every level is run signoff-1 (runs/signoff-1.rst), on commit `614d248` with the routed databases of run flow-2; its figures stand in the table below where no later run measured them.
Run flow-8 (runs/flow-8.rst) rebuilt every level with the scripts of commit `fad573d`; the later commits change documents, the floorplan check and the ECO passes' reading of net names (`847f69d`), which was not yet used in a run of the flow:

- **Slice**: the lane split's broadcast fields now run in the southern band, and the global-route overflow fell from 1,416 to 577 at placement and from 1,672 to 785 after the tree (runs/slice-place-7.rst). It is still above the gate of none. Detailed routing, run past the gate, left 1,196 violations after its capped rounds, the extracted block reads -0.375 ns, and the ECO stage's routing passes stopped on register pins without access, so there is no final slice.
- **Front end**: it takes the slices' new broadcast pins and holds its collector inputs 50 ps longer for the top's clock derates. Placement, the tree and global routing meet their gates (+0.002 ns placed, 0 overflow), and detailed routing leaves 29 violations, but the ECO stage then added 372 hold buffers, most of them in the north 25 um where the collector enters, and its routing passes left 4,156 violations after the first pass and 4,564 after the second, with -0.345 ns on the extracted block. Why they route so much worse than in flow-7 (352 nets, clean) was not examined, and sign-off was not run on it.
- **Top**: with the front end holding the collector inputs, hold repair at the tree needs 425 buffers instead of 2,217 and global routing has no overflow (27,105 in flow-7). Routed on the partitions' early views, it reads -0.209 ns, from the slice's own miss on `bc_in_valid` seen through its view, with one routing violation, an M3 spacing to slice 2's south edge that comes back when its net is routed again.

The front end was signed off in run signoff-7 (SIGNOFF PASS, +0.015 ns) on the databases of run flow-7, before the broadcast pins moved. Those databases no longer match the flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | `lsu_frontend` -0.344 ns extracted after the ECO stage's first routing pass with 4,156 violations (open; +0.015 ns in sign-off of flow-7, before the pins moved); `lsu_slice` -0.375 ns extracted after detailed routing with 1,196 violations (open); top -0.209 ns after its ECO stage on the partitions' early views (open); last sign-off of the slice -0.437 ns and of the top -0.542 ns | flow-8; signoff-7; signoff-1 |
| Placed slack within 5% of the period | WNS >= -0.055 ns | `lsu_slice` -0.001 ns, `lsu_frontend` +0.002 ns; `tarland_lsu` -0.089 ns (open), on the broadcast into the far slices, whose views carry the slice's own miss | flow-8 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | top +0.001 ns after its ECO stage; `lsu_frontend` -0.001 ns at FF after the ECO stage's first pass (open); last sign-off of the slice -0.037 ns at FF | flow-8; signoff-1 |
| Instructions per cycle, conflict-free | >= 1.0 | 1.000 | bench `test=workload` |
| Bank requests per cycle, conflict-free | >= 32 | 32.0 | bench `test=workload` |
| Acceptance to first bank request | <= 8 cycles | 7 | bench `test=workload`, sign-off goal |
| Cells | about 126,000 placed; corrected to the synthesized counts | synthesized: 28,347 per slice, 38,275 front end; placed 34,814 per slice, 34,461 front end, 16,409 top; top after its ECO stage 18,279 (open: the flow adds repair and hold cells) | flow-8 |
| SLVT share | <= 35% | 3.4% (slice), 4.7% (top) after routing in signoff-1; 502 of 37,382 front-end cells (1.3%) in flow-7; top 70 of 18,279 after its ECO stage in flow-8 | signoff-1 (target check); flow-7 (target check); flow-8 (final stage) |
| Starting utilization | slice 41%, front end 48% | 41.0%, 47.8%; revision B 52.8% and 55.6% (floorplan check) | flow-8 floorplan; revision B floorplans of `fad573d` |
| Outline | about 8:1 | 896.994 x 108.840 um, 8.24:1 | flow-8 floorplan (top) |
| Die area | top <= 100,000 um2, slice <= 17,100, front end <= 10,250 | top 97,629, slice 16,563, front end 10,044 um2 | flow-8 floorplan; signoff-7 |
| Global route overflow | none | `lsu_frontend` 0; top 0; `lsu_slice` 785 after the tree (open) | flow-8 |
| Detailed routing violations | none | top 1 after its ECO stage (open); `lsu_slice` 1,196 after the capped rounds, and its ECO passes stop on pins without access (open); `lsu_frontend` 29 after the capped rounds and 4,156 after the ECO stage's first pass (open) | flow-8 |
| Static IR drop | <= 2% | `lsu_frontend` passes (signoff-7); slice 6.6% on VDD at the SRAMs (open) and the top passes (estimates, typical-only SRAM model) | signoff-7; signoff-1 |
| Channels between partitions | <= 12 um | 10.152 um | floorplan |
| Full scan | every flop | every chain shifts through in simulation on the final netlists of flow-7 (front end) and flow-2 (the others); not run on flow-8 | flow-7; signoff-1 |
| No control output unknown after reset | none | none (four-state reset check) | CI trial on `cc69455` |

The cell target is corrected to the synthesized counts: with `PENDING_ENTRIES` = 4, at the top of its range, the synthesized levels hold about 155,000 cells, and the requirements' 126,000 was planned for fewer entries.
The worst setup and hold paths of each level from signoff-1's reports are in doc/reports (written by `scripts/path_excerpts.sh base signoff-1`).

## Closed and open

Closed:
- Specification, interface, partition interfaces, integration notes for the chip and the review table (doc/).
- Full-size RTL of all three levels, with `PENDING_ENTRIES` = 4. Three entries saved only about 650 cells per slice at synthesis (30,047 against 30,693) and would leave 12 SRAMs, so four was kept.
- Self-checking testbench with eleven runs at the top, seven at the front end and eight at the slice, all passing in sign-off's bench check. The entries run now also meets a store with a commit of the entry that it takes, whose outcome *Tarland-LSU interface* (Store commits) settles. Mutants: the front end 30 of 30 and 18 of 20 (runs/mutants-2.rst; sign-off's mutant check passes in signoff-6), the slice 28 of 30 and 19 of 20 after the builder per SRAM pair, where the `row_sets` run catches the two mutants of the second builder that no run reached before (runs/mutants-3.rst), the top 27 of 30 and 19 of 20 in CI.
- Equivalence proofs of the modules reworked after the RTL freeze (`formal/equiv.sh all`, five units), four-state reset check, and Murphi models of the messages and of the slice pipeline (`make model`).
- Constraints for every level in `func` and `shift`, with partition budgets; the broadcast's shares are derived again for the scan flop's clock to output (front end 200 ps, far slice 564 ps). `signoff run --early` gives SIGNOFF PARTIAL with no failing item at every level (CI).
- Full scan with the project's scripts, and a shift simulation of every chain that fails on a broken link.
- Flow stages for every step to GDS and views at every level, with an ECO stage on the routed block (repair on extracted wires, legalization of the changes, incremental routing in fresh sessions); `make signoff` ran to its end once (signoff-1).
- The keep-out around the SRAMs holds from global placement on (CI floorplan check).
- The die-area goals at every level.
- The front end's sign-off of run signoff-7 (SIGNOFF PASS, with its own floorplan, target and scan shift checks passing), on the databases of run flow-7. The front end was built again in flow-8 with the new broadcast pins and is open again (below).
- Revision B's sign-off configurations, its pin displacement report (`make pin-displacement-test` passes on the base and fails on seven bad copies), and the hand-off's pin table and DEF for both revisions.

Open (each with its figure in signoff/pending or runs/):
- The front end of run flow-8: after the ECO stage added 372 hold buffers, most of them in the north 25 um where the collector enters, its routing passes left 4,156 violations after the first pass and -0.344 ns on the extracted block; the cause was not examined, and sign-off was not run on it (runs/flow-8.rst).
- The slice's congestion: 785 overflow after the tree in run flow-8, at the east end where lane rows drop into FIFO words placed there, and in the southern band between x = 50 and 130 um (runs/slice-place-7.rst). Holding the FIFO in a strip under the SRAMs spread its buses and raised the overflow to 26,894. Routed past the gate, the slice keeps 1,196 violations, and the ECO stage's routing passes stop on register pins without access.
- The slice's timing: -0.167 ns after the tree on `bc_in_valid` into the FIFO's clock gates (a hold delay cell on the input, and gate clock pins 140 ps early), and -0.290 ns on global-route wires on the serializer's loop, where the free registers' clock arrives 92 ps after the gated ones' (runs/flow-8.rst).
- The top: routed in run flow-8 on the partitions' early views, -0.209 ns from the slice's miss, and one routing violation, an M3 spacing between a completion relay wire and slice 2's south edge. The ECO passes' script had never freed that net, since it read escaped net names as a Tcl list; with the fix (commit `847f69d`, after flow-8's databases) a pass on a copy freed it, and the rerouted wire ended at the same edge.
- IR drop in the slice (6.6% against 2%), from the last sign-off.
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
