Verification
============

The testbench ``tb_tarland_lsu`` checks ``tarland_lsu`` at its ports against *Tarland-LSU interface*.
It instantiates the design once, as ``dut``, and surrounds it with models of its neighbours that keep the three rules of *Rules the unit relies on*.
Every transfer on every port is compared with a reference model written from the interface page, so a run fails on the first output that the page does not allow.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/lsu_ref_pkg.sv``
     - Reference model: lane addresses, classification, serialization into groups, row sets, hazard decision, coalescing, SEC-DED codeword and register map.
   * - ``tb/lsu_bench_pkg.sv``
     - Neighbour models and port checks, held in one class so that the simulator keeps its functions out of line.
   * - ``tb/tb_tarland_lsu.sv``
     - Clocks, the design, the clock steps and the runs.
   * - ``tb/lsu_sram_fault_pkg.sv``, ``tb/models/fakeram7_64x256.sv``
     - SRAM model with read-bit flips for SEC-DED cases.

Neighbour models
----------------

The scheduler sends at most one instruction per warp between acceptance and acknowledge, sends a load's replayed lanes before the warp's next instruction, and sends no shared or generic store to a warp whose ``rpl_full`` bit is set.
Only the backstop case of the ``full_warp`` run breaks the last rule on purpose.

The bank model applies each store write after a random delay, commits an entry only after every write is applied and all four slices have shown ``bank_done`` with ``bank_write`` for it, and drops the commits that it owes on a core reset.
It fails a run when a ``bank_done`` with ``bank_write`` names an entry that the store does not hold, when a load reads a word before its warp's latest earlier store to that word has been applied, and when a load reads a younger store of its own warp.

The L1 model checks every line request.
When no commit is sent, the commit fields carry random values, and so do the collector's fields when no instruction is offered.
The AHB-Lite master runs on ``hclk``, pipelines transfers, cancels the next transfer after the first cycle of an ERROR response, and can start a transfer in the first cycle after ``hresetn`` ends.

What every run checks
---------------------

- Bank requests: bank, row and lanes of each group, group order within an instruction and slice, one ``bank_done`` per instruction and slice on its final group, the per-slice fields, and zero fields when nothing is sent.
- Hazards: a request is sent only when no entry of the load's snapshot holds its row, and is missing only when one may. The replay mask must equal the lanes of the missing requests under a single snapshot between the bounds of *Hazard rules*.
- Store entries: the lowest free entry, with commits in the free window accepted either way, and a commit of a free entry returning the entry of a store that it meets (*Tarland-LSU interface*, section Store commits).
- Line requests: address, lanes, words, ``lrq_write`` and ``lrq_last``, in acceptance order.
- Acknowledges: one per instruction, in acceptance order, after every request of the instruction, with the exact replay mask. At most 32 instructions are in flight.
- ``rpl_full`` rises by cycle 5 after the store that takes the last entry and falls by cycle 6 after the freeing commit. ``col_ready`` and ``cmt_ready`` follow *Resets*. ``col_ready`` stays high through a conflict-free stream.
- AHB-Lite: OKAY without wait states, two-cycle ERROR, ``ahb_hrdata`` zero when no read ends, read data against the register model, and ``ERR_COUNT`` only ever showing counts that the core has held.
- A watchdog ends a hung run with ``BENCH FAIL``.

Where the interface leaves a choice open, the bench accepts every allowed outcome.
For the register copy, that is any value that ``WINDOW`` and ``ENABLE`` have held since the last copy that the bench knows the core took, and after a core reset only their values from the fall of ``rst_n`` on.
An instruction that has sent nothing yet may use any copy of ``WINDOW`` and ``ENABLE`` that was valid since its acceptance, because it can still wait in the input buffer.

The bench learns a store's entry from its first bank output, and the store left the input buffer no later than six cycles before that output.
A commit of the entry accepted in the store's cycle of acceptance or later, and no earlier than seven cycles before the output, has therefore returned the entry.
A commit accepted between the store's acceptance and that bound may have come before or after a held store left, which the ports do not show, so it fails the run.
No run sends one.

Runs
----

The last column gives the findings of the design review that each run covers, numbered as in that review's table.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Finding
   * - ``+test=workload``
     - 48 warps of mixed shared, global, generic and reserved traffic, then six warps with slow commits and many replays, then 1,600 conflict-free all-shared 32-bank instructions. The stretch gives ``FIGURE instructions_per_cycle``, ``FIGURE bank_requests_per_cycle`` and ``FIGURE first_request_cycles``. Last, generic loads and stores over 48 warps, each with lanes 0 to k-1 in the window (lane i in bank i, so one group in each slice) and lanes k to 31 in one line outside it, with k taking every value from 1 to 31 in turn, must be accepted at exactly one per cycle, and with lanes 16 to 31 in two lines at exactly one per two cycles.
     - 2
   * - ``+test=conflicts``
     - Conflicts from 1-way to 32-way, lanes sharing a word, row sets of one, two and three groups, an empty row set that clears an entry, back-to-back fully divergent global loads and stores, fully divergent loads of all 48 warps at once, slice 2 backed up by conflicts while the other slices stream, the lowest active lane at every position, and every row bit of every entry and bank both set and clear.
     - 4
   * - ``+test=hazards``
     - Latency of isolated instructions (cycle 7), a store, hitting load, replay and younger store to one word, a global store behind a pending shared store, a store whose slices finish far apart, commits of free entries, reserved space, empty masks, generic stores, 48-bit address wrap, and the window switched off.
     - 1, 2
   * - ``+test=full_warp``
     - One warp with all entries pending while the others stream (their first request must stay within 8 cycles), then a store sent to the full warp, which must hold ``col_ready`` low until a commit frees an entry. Last, a store takes a warp's last entry while conflicts in slice 2 hold it in the input buffer, and ``rpl_full`` must still rise by cycle 5.
     - 3
   * - ``+test=ecc``
     - Single errors, corrected and counted, that would otherwise change a row; a parity-bit error; double errors that replay and are counted; clean codewords of other row sets, which check the layout; counting switched off; clear; saturation of both counts.
     -
   * - ``+test=ahb``
     - Reset values, writable bits, unused addresses, every transfer size, back-to-back and SEQ transfers, cycles that start no transfer, and three fabric resets each followed by a transfer in the first cycle after ``hresetn`` ends.
     - 7
   * - ``+test=reset_core``
     - Four core resets in mid-traffic with commits owed and register reads running. A generic store and a hitting load wait for the first cycle after the reset, and the load must be replayed behind the store's entry 0.
     - 5, 6
   * - ``+test=reset_fabric``
     - A fabric reset in a conflict-free stream, which must not stall it, with a write in the first cycle after ``hresetn`` ends, and a second fabric reset in mixed traffic.
     - 6, 7
   * - ``+test=reset_min +seed=1`` to ``3``
     - Each reset at its minimum length, alone and both together, from random traffic, at every offset from a ``WINDOW`` or ``ENABLE`` write and from an error-count change over one crossing round trip. Each seed takes every third offset. Generic probes right after the reset must show a whole copy, and every ``ERR_COUNT`` read must be a whole count.
     - 6
   * - ``+test=reset_copy``
     - A core reset at its minimum length that falls 0 to 1 ns after a write of ``WINDOW``, in steps of 0.1 ns, where that write follows a clear, a write of ``ENABLE`` or a write of ``WINDOW`` in the transfer before. A generic load offered in the first cycle in which ``col_ready`` is high must find its odd lanes in the new window and its even lanes global.
     - 6

Findings 8 to 12 concern pins, routing and floorplan and are covered by the flow's checks, not by the testbench.

Seven more runs are aimed at the partitions' own logic, where the mutant checks of the slice and the front end found faults that the runs above did not reach.
They are part of the partitions' own benches (``designs/lsu_slice.json`` and ``designs/lsu_frontend.json``), so a release counts them there.
The first six are in both, and ``row_sets``, which is aimed at the slice's row-set builders, is in the slice's bench only.
The top level's bench already has the twelve runs that sign-off allows, so the top runs all seven as an extra bench (``[[extra_bench]]`` in its configuration), which the mutant and coverage checks count but a release does not.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=ecc_bits``
     - Each of four warps keeps one pending entry while codewords are injected into all 32 banks. Clean row sets test every data bit at both values, single errors are placed at every position and double errors in eight pairs, and the counts are checked after each sweep.
   * - ``+test=fifo``
     - Heads of one to eight groups with up to eight instructions behind them, back to back or spaced, then a slice full behind a 32-group head and back-to-back pops.
   * - ``+test=carries``
     - Carries made at every bit and carried to each higher bit, with the 1s spread at random over base, immediate and offset, then upper bits for every carry count and immediate sign, and generic lanes in, next to and one bit off the window.
   * - ``+test=entries``
     - Every entry of every warp taken and returned one at a time with the replay probing the rest, in three rounds. In the second, the first store of each warp follows a commit of its entry by one or two cycles and keeps the entry. In the third, a store takes each warp's last entry in the cycle of a commit of that entry, or one or two cycles before it, and the entry must be returned, so the warp's next store takes it again and ``rpl_full`` falls.
   * - ``+test=credits``
     - Isolated loads at latency 7 over every offset of the tag pointers, each slice out of credits, and bursts from full credits.
   * - ``+test=skid``
     - Back-to-back instructions held in the input buffer. Stores that need no entry, sent to a full warp, must pass, and stores that need one must wait until it is returned.
   * - ``+test=row_sets``
     - Four warps at a time take all four entries. One entry is written by a store of four groups in one slice, and the others by one-lane stores outside that slice, which leave it empty row sets. Bank k of the slice gets (k + t) mod 5 rows in turn t, so over five turns every bank holds zero to four rows. A bank with one to three rows has no row in the store's last group, so its slots and overflow flag reach the SRAM only through the builder's accumulator. Each turn runs twice, with the slot rows 0 and 2047 in one and swapped in the other, so every row bit is held at both values. A load then reads both slot rows and two rows outside them in every bank of the slice, and its replay mask must be exactly the held rows and the overflowed banks. Every entry is taken in every slice, so both builders of each slice are checked (entries 2 and 3 are written by the second).

Running the bench
-----------------

The sign-off command builds and runs every run as sign-off does:

.. code-block:: bash

   signoff run signoff/tarland_lsu.toml --only design,bench --out build/test

A run takes ``+keep_going`` to report every error instead of stopping at the first, and ``+trace`` to print each acceptance and acknowledge.

Four-state reset check
----------------------

The bench runs in Verilator, which has two states, so it cannot show a register that leaves reset unknown.
``tb/tb_reset_xprop.sv`` runs ``tarland_lsu`` in Icarus Verilog 13, where every flop and SRAM word starts at X.
Both resets are held for their minimum lengths (*Tarland-LSU interface*, section Resets) with every input idle.
The bench then waits for ``col_ready`` and sends a shared store, a load that hits it, a commit, a load after the commit and a global load, and reads every register.
From the first edge after both resets end, every ``clk`` and ``hclk`` edge checks that the ports below are 0 or 1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Checked
   * - ``col_ready``, ``cmt_ready``, ``bank_valid``, ``bank_done``, ``bank_write``, ``lrq_valid``, ``lrq_write``, ``lrq_last``, ``rpl_valid``, ``rpl_replay``, ``rpl_full``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``
     - on every edge
   * - ``bank_row``, ``bank_lanes`` of bank b
     - while ``bank_valid[b]`` is high
   * - ``bank_warp``, ``bank_entry``, ``bank_tag`` of slice s
     - while slice s sends a request or raises ``bank_done[s]``
   * - ``lrq_addr``, ``lrq_lanes``, ``lrq_word``, ``lrq_warp``
     - while ``lrq_valid`` is high
   * - ``rpl_warp``
     - while ``rpl_valid`` is high
   * - ``ahb_hrdata``
     - when a read ends

Run it with ``scripts/reset_xprop.sh --out build/xprop``; CI runs it on every landing.
The script uses a copy of the SRAM model without its fault hooks, because Icarus has no associative arrays, and the kit's model of ``ICGx2_ASAP7_75t_R`` under the name of the L cell.
``--unreset FILE REGISTER`` removes one reset from a copy of an RTL file, so that you can see the check fail (``--unreset rtl/lsu_top_completion.v ack_valid`` gives ``rpl_valid`` unknown at 37.219 ns).

Its first run found ``col_ready`` unknown two cycles after the first instruction.
The pending table's forwarded row shifted the hit by ``alloc_entry``, which has no reset, and a shift by an unknown amount is unknown in four-state logic even when the hit is 0.
The row now masks the decoded entry with the hit, and the check passes.

The check samples outputs only at rising edges, runs one fixed sequence with both resets together, and checks data fields only while their valid is exactly 1.

Scan shift simulation
---------------------

Once the flow has stitched a level, ``scripts/scan_shift.sh`` shifts a pseudo-random sequence through every chain of the level and compares ``scan_out``, allowing for the inversion at each SDFH flop.
It holds ``scan_en`` and ``test_mode`` high, pulses ``clk`` and ``hclk`` together at 10 ns, and checks every cycle from the chain's length on.
Run it from the project's root:

.. code-block:: sh

   LEVEL=lsu_slice NETLIST_NAME=final.v scripts/scan_shift.sh

It reads ``build/LEVEL/base/NETLIST_NAME`` and ``reports/scan_chains.rpt``, and for the top both partitions' netlists and reports as well.
The cell models come from the flow's Liberty files through Yosys (``read_liberty``), with the clock gate's model in ``tb/models/asap7_cells.sv``, and Verilator builds the bench.
It ends with ``scan_shift: PASS`` or ``FAIL``, and exits with 1 on any mismatch, missing input or build failure.
``BREAK_CHAIN=i`` inverts one link of chain i in a copy of the netlist, so that you can see the check fail (``chain 1, 2573 flops, 129 bits checked, 129 wrong`` on a slice).
Verilator has two states, so a cut link shows up as wrong data rather than X.
On the placed netlists of run flow-1 both partitions passed: the slice's two chains (2,572 and 2,573 flops) and the front end's two chains (2,589 each), with no wrong bit.
On the routed slice's final netlist of run flow-2 both chains passed again, with no wrong bit; the script leaves fill and decap cells out of its copy of a netlist, since they have no model.
``make signoff`` runs it on every level's final netlist.
The top's twelve chains passed on a stitched copy of the earlier top placement, with the partitions' netlists of that time, and have not been simulated on the current flow.

Flat timing
-----------

Sign-off times the top on the partitions' Liberty models, so paths inside the partitions are not seen there.
``scripts/flat_timing.sh`` times the whole unit flat in OpenSTA from the final netlists and parasitics that sign-off writes under ``build/signoff/``, each slice copy's parasitics under its own instance path.
It runs one session for each corner (SS, FF) and mode (``func``, ``shift``), adds the 10% derate on the SRAM, and fails unless setup and hold slack are both at least zero.
It also fails on any link or parasitics warning and on any driver without parasitics.
``--trial`` runs on the placed netlists without parasitics, and marks its figures as a trial.
One session of the placed unit took about 30 s and 0.9 GB.

Target checks
-------------

``scripts/check_targets.tcl`` holds a final database to the targets that sign-off does not measure:

.. code-block:: sh

   LEVEL=lsu_slice DB=build/lsu_slice/base/final.odb openroad -exit -no_init scripts/check_targets.tcl

At every level it counts the SLVT share of the cells, without taps, end caps, fill, decaps and macros, which must be at most 35%.
At the top it also counts the share over the whole unit, each partition once for every copy (``SLICE_DB``, ``FRONTEND_DB``), and requires every top signal wire over a partition to lie on M7, except the stub onto a partition pin.
A top database without signal wires is a miss.
Starting utilization, channel widths and pin sides are items of the floorplan check (*Tarland-LSU constraints*, section Floorplan and scan check).
The latency to the first bank request and the highest routing layer are judged by sign-off itself, by the goal ``bench_first_request_cycles`` and by the routing limits.

Equivalence proofs of reworked modules
--------------------------------------

Six units were rebuilt after the RTL freeze: four to take a same-cycle decision out of their clock-gate enables, one to give each SRAM pair a row-set builder of its own, and the serializer, whose loop was restructured (runs/serializer-1.rst, from the loop's miss in run signoff-8). Each is proved equal at its ports to its frozen version.
The FIFO was reworked a second time, after run signoff-13, where its slots' gate enables, ``bc_valid & write_slot[slot]``, missed setup by 0.133 ns at SS from the ``bc_in_valid`` port: the slot at the write pointer now loads the broadcast bus in every cycle unless the FIFO is full, so its gate's enable comes from registers alone, and a valid broadcast keeps what it wrote by moving the pointer on.
A slot at the write pointer holds no instruction unless the FIFO is full, and the credits never send to a full FIFO (*Partition interfaces*, section Credits), so the miter assumes that no broadcast arrives at a full FIFO; its earlier form also let a broadcast arrive at a full FIFO that popped in the same cycle, which the reworked FIFO would not take.
A copy whose slot gates leave out the full test (``write_slot[slot]`` alone) fails the proof (induction UNKNOWN, run in this rework).
``formal/equiv.sh UNIT`` reads the frozen module from commit ``0803a57`` with ``git show`` at run time and renames it. For five units it runs a SymbiYosys miter of the two by k-induction, with each clock gate modelled as a latch and an AND gate and ``scan_en`` held low; the serializer is proved by Yosys's equivalence passes instead, and the coalescer by both (below).

.. list-table::
   :header-rows: 1

   * - Command
     - Module
     - Compared after the first reset
     - Time on one core
   * - ``formal/equiv.sh slice_fifo``
     - ``lsu_slice_fifo``
     - ``head_valid``, ``credit`` and ``next_lanes`` in every cycle, the head fields while ``head_valid`` is high, and the eight copies of the head pointer equal to it
     - about 6 minutes
   * - ``formal/equiv.sh frontend_skid``
     - ``lsu_frontend_skid``
     - every output, the head data from the first head after each reset
     - about 7.5 minutes
   * - ``formal/equiv.sh frontend_broadcast``
     - ``lsu_frontend_broadcast``
     - ``valid`` in every cycle, the broadcast fields while ``valid`` is high
     - about 2 seconds
   * - ``formal/equiv.sh slice_serializer``
     - ``lsu_slice_serializer``
     - every output, ``busy``, the group registers and both clock gates' enables, each matched by name and proven from equal matched signals one step before; the frozen lanes register against the revised select of its two lane registers
     - about 20 seconds
   * - ``formal/equiv.sh slice_write``
     - ``lsu_slice_sram_stage`` and ``lsu_slice_row_set``
     - every SRAM's chip enable and write enable in every cycle, its address while enabled and its write data while writing, the access stage while valid, and both builders' accumulators against the frozen one
     - about 30 seconds
   * - ``formal/equiv.sh frontend_coalescer``
     - ``lsu_frontend_coalescer``
     - the lane data registers in every cycle from a common power-up state, then every output and register against a mapped frozen copy
     - about 20 seconds

The revised serializer finds each bank's lowest remaining lane's row with a tree of two-way selects, and holds the lanes still to serve in two registers: ``left_lanes``, the lanes that the last group left (zero after a last group or an idle cycle), and ``loaded_lanes``, the next instruction's lanes, taken in every enabled cycle, with ``fresh`` saying which one holds them. ``pending`` is then the wire ``left_lanes | (fresh & loaded_lanes)``, so the last-group test no longer selects the lanes' next value. Each share of 32 lanes, with its copy of ``fresh``, sits behind a clock gate of its own with the same clock, enable and test enable, since under one gate synthesis merged the eight copies of ``fresh`` into one register of 256 loads.
``equiv_make`` pairs the two modules' signals by name, the frozen ``pending`` register with the revised ``pending`` wire among them, and ``equiv_simple -seq 1`` proves each pair equal by SAT from equal pairs one step before; ``equiv_status -assert`` fails on any pair left unproven. All 1,316 pairs are proven (1,326 when the lanes had one gate). Since registers are matched by name, the proof shows that the revised serializer steps as the frozen one from any common state; it says nothing of a power-up state that differs between them before the first load of the lanes, which neither copy resets.
A SymbiYosys miter of the select tree alone against the frozen serializer by k-induction was still running after 10 minutes at depth 2, and was stopped.
For this unit ``--break`` makes a select node take the upper half's row first, and 344 pairs are then left unproven; a copy that loads ``fresh`` from the last-group test alone, without the idle cycles, leaves 256.

The FIFO's environment pops only a valid head and never sends a broadcast to a full FIFO that does not pop, and a cover task must reach a full FIFO that pops and takes a broadcast in the same cycle.
The FIFO's copies of its read pointers are held equal by an invariant of the proof.
The broadcast register takes its fields whenever ``capture`` is asserted, and its environment requires ``load`` to imply ``capture`` in every cycle.
The assumption holds because the front end drives ``capture`` from ``head_valid`` and ``load`` from ``advance``, which contains ``head_valid``.
A cover task must reach a load that follows a cycle with ``capture`` asserted and ``load`` low.
The coalescer's lane data registers take the same change, with the gate opened by ``capture`` and ``load`` selecting new data over the held value.
The coalescer also finds its starting lane itself, as the lowest lane of ``load_lanes``, where the frozen one took it on ``load_first``.
A miter of the whole coalescer against its frozen copy was still undecided after an hour, by k-induction at depths 2 and 4 and by PDR, because both copies' 32-lane key compares enter every step, so the proof is split in two.
The SymbiYosys miter gives the frozen coalescer the lowest lane of ``load_lanes`` on ``load_first`` and shows that the lane data registers of both copies hold the same values in every cycle after a common power-up state.
``equiv.sh`` then maps the frozen module's reworked lines to the current ones (the ``capture`` port, the gate's enable, the six held assignments, and the find-first on ``load_lanes`` in place of the ``load_first`` port), and fails if any mapping edit changes nothing.
Yosys's equivalence passes prove the current coalescer equal to that mapped copy at all 3,175 matched signals, as for the serializer.
A power-up difference in the lane data would reach no output before the first load, which no proof covers.
For this unit ``--break`` feeds the find-first the inverted ``load_lanes``, which leaves 63 signals unproven, and a copy that takes ``key`` on ``capture`` instead of ``load`` fails the miter with a counterexample.
An undecided proof is a failure.
``--break`` runs the proof on a copy with one term changed, so that you can see it fail, and ``--git DIR`` names the repository that holds the frozen commit.
``formal/equiv.sh all`` runs the six proofs in turn, each in its own folder under ``--out DIR`` (by default ``build/formal/UNIT``), and fails if any of them fails.
No proof covers the head fields of an empty FIFO or buffer, or the broadcast fields while ``valid`` is low, which no reader uses.

Cell breakdown
--------------

``scripts/cell_breakdown.sh OUT_DIR [LEVEL...]`` counts the instances of every stage database of each level, and of its synthesized and final netlists, in classes: logic, synthesis buffers and inverters, flops, clock gates, clock tree with the gate copies, port, repair and hold buffers, tie cells, taps and fill, and macros.
For each class it also counts the cells whose outputs reach no other pin and no port.
The clock network is found from the ports through buffers, inverters and gate clock pins up to the pins that the LEF marks ``USE CLOCK``, while the repair and hold buffers are told apart by the names the tools give them.
A run fails when an instance falls in no class or an input is missing.
After the tree only the tree's dummy loads should drive nothing.
