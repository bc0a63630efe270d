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
- Store entries: the lowest free entry, with commits in the free window accepted either way.
- Line requests: address, lanes, words, ``lrq_write`` and ``lrq_last``, in acceptance order.
- Acknowledges: one per instruction, in acceptance order, after every request of the instruction, with the exact replay mask. At most 32 instructions are in flight.
- ``rpl_full`` rises by cycle 5 after the store that takes the last entry and falls by cycle 6 after the freeing commit. ``col_ready`` and ``cmt_ready`` follow *Resets*. ``col_ready`` stays high through a conflict-free stream.
- AHB-Lite: OKAY without wait states, two-cycle ERROR, ``ahb_hrdata`` zero when no read ends, read data against the register model, and ``ERR_COUNT`` only ever showing counts that the core has held.
- A watchdog ends a hung run with ``BENCH FAIL``.

Where the interface leaves a choice open, the bench accepts every allowed outcome.
An instruction that has sent nothing yet may use any copy of ``WINDOW`` and ``ENABLE`` that was valid since its acceptance, because it can still wait in the input buffer.

Runs
----

The last column gives the findings of the design review that each run covers, numbered as in that review's table.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Finding
   * - ``+test=workload``
     - 48 warps of mixed shared, global, generic and reserved traffic, then six warps with slow commits and many replays, then 1,600 conflict-free all-shared 32-bank instructions. The stretch gives ``FIGURE instructions_per_cycle``, ``FIGURE bank_requests_per_cycle`` and ``FIGURE first_request_cycles``.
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

Findings 8 to 12 concern pins, routing and floorplan and are covered by the flow's checks, not by the testbench.

Running the bench
-----------------

The sign-off command builds and runs every run as sign-off does:

.. code-block:: bash

   signoff run signoff/tarland_lsu.toml --only design,bench --out build/tb/signoff-bench

A run takes ``+keep_going`` to report every error instead of stopping at the first, and ``+trace`` to print each acceptance and acknowledge.
