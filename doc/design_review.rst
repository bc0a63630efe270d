Design review
=============

The plan of Tarland-LSU was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case.
The plan was then fixed, and every finding below is either fixed or kept with its reason.
R13 to R15 were found after that review and are listed here because the plan as reviewed contained them.
Later work that changes the architecture is reviewed in the same way, and its findings are added to this table.

The last column names the test or run that covers the finding.
A bench run is the top-level testbench with the named ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A store S0 and a load L1 of the same warp hit, so L1 is replayed. If a younger store S1 of that warp to the same word is sent before the replay, the replayed L1 reads the value of S1 instead of S0.
     - serious
     - The scheduler keeps at most one instruction per warp between acceptance and acknowledge, and it re-sends replayed lanes before the warp's next instruction. This is rule 1 of the neighbours, which the testbench's scheduler model keeps and asserts.
     - Murphi message model, bench run ``test=hazards``
   * - R2
     - A store has lanes in slices 0 and 2. Slice 0 sends its part at once, while slice 2 sends its part five cycles later behind a conflicting load. The banks cannot tell when the store is complete, commit it after the first part, and a later load misses its hazard on the second part.
     - serious
     - Every slice raises ``bank_done`` with ``bank_tag`` on the final group of every instruction, an empty group included. The banks commit a store only after all four slices have shown it.
     - Murphi message model, bench run ``test=workload`` (the bank model commits only after four ``bank_done``) and ``test=hazards``
   * - R3
     - A fifth store of a warp with four pending entries is accepted and waits in the input buffer. A conflict-free load of another warp behind it sends its first bank request 14 cycles after acceptance, and every warp stalls meanwhile.
     - moderate
     - The registered flags ``rpl_full`` tell the scheduler which warps are full, and it sends them no shared or generic store. The wait in the input buffer remains as a backstop, during which the latency bound is not promised.
     - Bench run ``test=full_warp``, Murphi message model run with ``rpl_full`` ignored (a store waits for an entry and everything drains)
   * - R4
     - A global load whose 32 lanes fall in 32 lines keeps the coalescer busy for 32 cycles. The next global load reaches the coalescer one cycle later and overwrites the lanes still waiting, because nothing stops edge 2.
     - moderate
     - Edge 2 advances only when every slice has a credit, the coalescer input register is free and a tag is free.
     - Bench run ``test=conflicts`` (back-to-back fully divergent global loads)
   * - R5
     - A core reset arrives while the commit of a store is still owed. The store entry table is cleared, a new store after the release takes the same entry, and the old commit then frees it early, so a later load misses its hazard.
     - serious
     - A core reset resets the whole core domain of the load-store pipe, so the banks drop the commits that they owe and the collector drops what awaits an acknowledge. This is rule 3 of the neighbours, and the testbench's models do the same.
     - Bench run ``test=reset_core``
   * - R6
     - After a reset of one domain alone, the core's copy of the window and enables differs from the AHB-Lite registers. After a core reset, the first generic access to the window is sent as global while an AHB read still returns the window.
     - serious
     - The core copies reset to the registers' reset values. After either reset the fabric side sends the registers again, and after a core reset ``col_ready`` stays low until that copy has arrived.
     - Bench runs ``test=reset_core`` and ``test=reset_fabric``
   * - R7
     - AHB-Lite releases ``hresetn`` on an ``hclk`` edge and may start a transfer in the next cycle. A two-stage reset synchronizer would hold the slave in reset through that address phase, and the transfer would be lost. Gating every ready output with reset would also pull ``ahb_hreadyout`` low in reset, which AHB-Lite forbids.
     - serious
     - The fabric domain uses ``hresetn`` directly as a synchronous reset, and ``ahb_hreadyout`` stays high in reset. Only ``col_ready`` and ``cmt_ready`` are gated by the core reset.
     - Bench runs ``test=reset_fabric`` and ``test=ahb``
   * - R8
     - A west or east pin placed 48 um above the south edge of the 101 um base outline lies in the northern half of the 91 um revision B edge, where short-edge pins may not go.
     - moderate
     - West and east pins lie within 45 um of the south edge.
     - Floorplan check (pin sides) on both revisions, report of kept-pin displacement
   * - R9
     - The broadcast bus on M6 over the 46.8 um SRAM band needs 77% of the 731 tracks there. Supply straps and a routing derating of 0.25 leave fewer tracks than the bus has wires.
     - serious
     - The feedthrough is split between M6 over the SRAMs and M4 and M6 in the southern band, and the M6 straps over the SRAMs have a wider pitch.
     - Slice global route with no overflow
   * - R10
     - The front end's large registers (input buffer, broadcast register, coalescer input register) take more than 60% of the 2,800 um\ :sup:`2` that 20,000 cells at 0.14 um\ :sup:`2` would give, so a 67 um front end cannot start at 48%.
     - moderate
     - The front end is sized from its flops, about 75 um wide, with an outline of about 820 um. The first synthesis gives the real width.
     - First synthesis cell count, floorplan check (utilization)
   * - R11
     - Five store entries need five SRAMs in a slice. With their channels the slice is about 208 um wide and the outline near 9.8:1, outside the 8:1 outline.
     - moderate
     - ``PENDING_ENTRIES`` is 4. Five are allowed only if a floorplan that fits them within 8:1 is shown first.
     - First synthesis cell count, floorplan check (macro placement)
   * - R12
     - The SRAMs do not shrink, so removing 10% of the height cuts the free area of a slice by 20%. Revision B starts near 51% (slice) and 54% (front end), not near the 48% and 53% that the requirements expect.
     - moderate
     - None needed. Both pairs of figures are estimates of the same arithmetic, no target changes, and the specification states 51% and 54% until the measured figures replace them.
     - Floorplan check (utilization) on revision B
   * - R13
     - A global store follows an acknowledged shared store of the same warp. It passes every slice as an empty group with ``bank_done``. Without an entry-valid bit the banks could take it as the earlier store and commit that store's entry, which frees the entry early, and a later load of that row misses its hazard.
     - serious
     - An entry-valid bit travels with every instruction. A slice raises ``bank_write`` only when the bit is set, and the banks commit only such stores (rule 2 of the neighbours).
     - Bench run ``test=hazards``, Murphi message model
   * - R14
     - ``hresetn`` is used directly as a synchronous reset of the fabric domain but had no timing constraint, so its release was never checked against ``hclk``.
     - moderate
     - ``hresetn`` is constrained against ``hclk`` like the ``ahb_`` inputs (0 to 1.25 ns) in ``func`` mode, and setup and hold are checked. The locked port limits name only the ``ahb_`` ports, so the sign-off port check does not cover ``hresetn``. The constraint stays an open item until the limits name it.
     - Sign-off setup and hold in ``func`` mode at both corners, bench run ``test=reset_fabric``
   * - R15
     - A reset of one domain changes the handshake data while the other domain captures it, and the receiver takes a torn window or error count.
     - serious
     - Both directions send from a holding register that is loaded only when a handshake starts and is cleared by no reset. Each minimum reset length covers the withdrawal of the old request and acknowledge.
     - Bench run ``test=reset_min``

The reviewers also recomputed and found sound the latency of 7 cycles to the first bank request, the layout of the (32,26) codeword, the single SRAM access stage without a bypass, the absence of deadlock among tags, credits and the input buffer, the capacity of the south strip and the split of the IR-drop budget.
