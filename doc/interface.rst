Tarland-LSU interface
=====================


This page states what you see at the ports and registers of ``tarland_lsu``.
It is the reference for the testbench and for the blocks around the unit.
Times are in cycles of ``clk`` unless a port belongs to ``hclk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz) in mission mode, 10 ns in shift mode.
   * - ``rst_n``
     - in
     - Core reset, active low. It is asserted asynchronously and released on ``clk`` inside the unit.
   * - ``hclk``
     - in
     - AHB-Lite fabric clock, 2.5 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk``. It must be asserted and released on an ``hclk`` edge, as AHB-Lite requires.

Operand collector (``col_``, north)
-----------------------------------

An instruction is accepted in the cycle in which ``col_valid`` and ``col_ready`` are both high.
That cycle is called cycle 0 of the instruction below.
Until it is accepted, an offer may be changed or withdrawn.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``col_valid``
     - in
     - An instruction is offered.
   * - ``col_ready``
     - out
     - The unit can accept an instruction. It comes from a flop, gated by ``rst_n`` so that it falls as soon as ``rst_n`` falls.
   * - ``col_warp[5:0]``
     - in
     - Warp, 0 to 47. Values 48 to 63 must not be sent.
   * - ``col_opcode[2:0]``
     - in
     - Bit 2 is 1 for a store and 0 for a load. Bits 1:0 give the space: 0 shared, 1 global, 2 generic, 3 reserved.
   * - ``col_base[47:0]``
     - in
     - Base address of the instruction.
   * - ``col_imm[31:0]``
     - in
     - Immediate, sign-extended to 48 bits.
   * - ``col_offset[1023:0]``
     - in
     - Lane offsets, lane ``i`` in bits ``32*i+31:32*i``, zero-extended to 48 bits.
   * - ``col_mask[31:0]``
     - in
     - Active lanes. An inactive lane is ignored everywhere.

The address of lane ``i`` is ``col_base + sext(col_imm) + zext(offset[i])`` modulo 2\ :sup:`48`.
Every access is one 32-bit word, and address bits 1:0 are ignored.

A lane is classified as follows.

.. list-table::
   :header-rows: 1

   * - Space
     - Lane is shared when
   * - shared
     - always
   * - global
     - never
   * - generic
     - ``WINDOW_EN`` is 1 and address bits 47:18 equal ``WINDOW``
   * - reserved
     - never, and the lane is not global either

A shared lane goes to bank ``addr[6:2]`` and row ``addr[17:7]``.
Bits 47:18 of a shared lane are not used.
A global lane belongs to the 128-byte line ``addr[47:7]`` at word ``addr[6:2]``.
An instruction with the reserved space is accepted, issues no request, takes no store entry and is acknowledged with an empty replay mask.

``col_ready`` is low while the core is in reset, after a core reset until the core's copy of ``WINDOW`` and ``ENABLE`` has arrived (see `Register crossing`_), while the two-entry input buffer is full, and from the cycle after a store starts waiting there for a free entry (see `Store entries`_).
When the scheduler keeps the rules below, ``col_ready`` never falls for a full input buffer in a conflict-free stream, and the unit accepts one instruction per cycle.

Store commits (``cmt_``, west)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cmt_valid``
     - in
     - The banks return a store entry.
   * - ``cmt_ready``
     - out
     - High whenever the core is out of reset. Gated by ``rst_n`` so that it falls as soon as ``rst_n`` falls.
   * - ``cmt_warp[5:0]``
     - in
     - Warp of the committed store.
   * - ``cmt_entry[1:0]``
     - in
     - Entry of the committed store.

A commit returns its entry when that entry is pending in the cycle in which the commit is accepted (see `Store entries`_), and it is ignored otherwise.
The banks commit only a store that holds its entry (rule 2 of `Rules the unit relies on`_), so in operation every commit names a pending entry, and a commit of a free entry must not be sent.

If one is sent anyway, it can meet the store of its warp that takes the same entry.
For a commit accepted in cycle ``c`` and a store accepted in cycle ``a`` that is not held in the input buffer, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Store accepted
     - Outcome
   * - ``a >= c+1``
     - The commit is ignored, and the store keeps its entry.
   * - ``a <= c``
     - The commit returns the store's entry.

A store whose entry is returned is otherwise served as usual, with its entry in ``bank_entry``, ``bank_write`` high and one acknowledge.
The entry is then free as after any other commit, so loads of the warp no longer hit on the store's rows, and the next store of the warp can take the same entry.
If the store took the last free entry, ``rpl_full[w]`` can rise for it, and it falls as after any other commit.

Bank requests (``bank_``, south)
--------------------------------

All ``bank_`` outputs come straight from flops.
Bank ``b`` belongs to slice ``b/8``.
The per-slice fields of slice ``s`` qualify every bank request of banks ``8s`` to ``8s+7`` in the same cycle, and the ``bank_done[s]`` pulse.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``bank_valid[31:0]``
     - out
     - One request to bank ``b`` in this cycle.
   * - ``bank_row[351:0]``
     - out
     - Row of bank ``b`` in bits ``11*b+10:11*b``. Zero when ``bank_valid[b]`` is low.
   * - ``bank_lanes[1023:0]``
     - out
     - Lanes served by the request of bank ``b``, in bits ``32*b+31:32*b``. Zero when ``bank_valid[b]`` is low.
   * - ``bank_done[3:0]``
     - out
     - Slice ``s`` sends the final group of an instruction in this cycle. The group may be empty.
   * - ``bank_write[3:0]``
     - out
     - The instruction of slice ``s`` is a store that holds a store entry.
   * - ``bank_warp[23:0]``
     - out
     - Warp of slice ``s`` in bits ``6*s+5:6*s``.
   * - ``bank_entry[7:0]``
     - out
     - Store entry of slice ``s`` in bits ``2*s+1:2*s``. Zero unless ``bank_write[s]`` is high.
   * - ``bank_tag[19:0]``
     - out
     - Instruction tag of slice ``s`` in bits ``5*s+4:5*s``.

The per-slice fields of slice ``s`` are zero in a cycle in which slice ``s`` sends neither a request nor ``bank_done[s]``.

Serialization
^^^^^^^^^^^^^

Each slice serves its eight banks independently of the other slices, in groups of one cycle each.
An instruction's groups in a slice leave in consecutive cycles, the last with ``bank_done[s]``.
In every group, each bank with remaining lanes of the instruction takes the lowest-numbered remaining lane, and the request serves that lane and every remaining lane of the same bank with the same row.
Those lanes then leave the remaining set.
The number of groups of an instruction in a slice is the largest number of distinct rows in one of its banks, and at least one.
An instruction with no shared lane in a slice passes that slice as one empty group, which carries only ``bank_done[s]``.

Two lanes of one bank and row address the same word.
They are served by one request that names both lanes.
For a store, the banks decide which lane's data is written.

A request of a load is suppressed when it hits (see `Hazard rules`_).
A suppressed request does not appear on the port, and its lanes are added to the load's replay mask.
Suppression does not change the grouping or the cycle of any other request.

Line requests (``lrq_``, east)
------------------------------

All ``lrq_`` outputs come straight from flops, and all but ``lrq_valid`` are zero when ``lrq_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lrq_valid``
     - out
     - One line request in this cycle.
   * - ``lrq_addr[40:0]``
     - out
     - Line address, lane address bits 47:7.
   * - ``lrq_lanes[31:0]``
     - out
     - Lanes served by this request.
   * - ``lrq_word[159:0]``
     - out
     - Word in the line of lane ``i`` in bits ``5*i+4:5*i`` (address bits 6:2). Zero for a lane not in ``lrq_lanes``.
   * - ``lrq_write``
     - out
     - The instruction is a store.
   * - ``lrq_warp[5:0]``
     - out
     - Warp of the instruction.
   * - ``lrq_last``
     - out
     - Last line request of the instruction.

The global lanes of an instruction are grouped one line per cycle.
Each request takes the lowest-numbered remaining global lane and every remaining global lane of the same line.
Line requests leave in acceptance order, and an instruction without global lanes sends none.

Acknowledge and replay (``rpl_``, west)
---------------------------------------

All ``rpl_`` outputs come straight from flops, and ``rpl_warp`` and ``rpl_replay`` are zero when ``rpl_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rpl_valid``
     - out
     - Acknowledge of one instruction.
   * - ``rpl_warp[5:0]``
     - out
     - Warp of the acknowledged instruction.
   * - ``rpl_replay[31:0]``
     - out
     - Lanes that the scheduler must send again. Zero for every store and every instruction without a hit.
   * - ``rpl_full[47:0]``
     - out
     - Warp ``w`` has no free store entry.

Every accepted instruction is acknowledged exactly once, in acceptance order, in a cycle after its last bank request, ``bank_done`` and line request.
The unit holds at most 32 instructions between acceptance and acknowledge.

Store entries
-------------

Each warp has four store entries (``PENDING_ENTRIES``).
An entry is pending from its store's acceptance until a commit returns it.
A store is given an entry when it has at least one shared lane after classification.
It takes the lowest-numbered free entry of its warp.
A global store, a generic store whose lanes are all global and an instruction of the reserved space take none.

A store leaves the input buffer in the cycle after its acceptance, unless the unit holds it there (behind an older instruction, for credit or a tag, or for a free entry).
The entry of a store that is held there is pending from the cycle before the store leaves.

A store that needs an entry while all four of its warp's entries are pending waits in the input buffer until one is free.
``col_ready`` is low meanwhile, and the latency bound does not hold for the instructions behind it.
The scheduler avoids this case with ``rpl_full``.

A commit accepted in cycle ``c`` frees its entry for every instruction accepted in cycle ``c+4`` or later.
``rpl_full[w]`` rises no later than cycle ``a+5`` for a store of warp ``w`` accepted in cycle ``a`` that takes the last free entry, or three cycles after the store leaves the input buffer if that is later.
It falls no later than cycle ``c+6`` after a commit of that warp accepted in cycle ``c``.

Hazard rules
------------

A load carries a snapshot of its warp's pending entries.
The snapshot of a load accepted in cycle ``a`` contains every entry of its warp that is pending in cycle ``a`` and whose commit has not been accepted by cycle ``a``.
It contains no entry that is free for instructions accepted in cycle ``a``.
Whether it contains an entry whose commit was accepted in cycles ``a-3`` to ``a``, or while the load waits in the input buffer, is free.

Each slice keeps, for every warp, entry and bank, the row set of that entry's store in that bank.
A row set holds up to two rows and an overflow flag.
The first group of the store in that bank gives the first row, the second group gives the second row, and any third or later group sets the overflow flag, which stands for every row of the bank.
A store writes its row sets in all four slices, and an empty row set clears what an older store of that entry left.

A request of a load to bank ``b`` and row ``r`` hits when, in any entry of the load's snapshot, the row set of bank ``b`` holds ``r`` or has its overflow flag set, or when that row set's codeword has a double error.
Stores never hit.
A hit is only ever found against a store accepted before the load, because reads and writes happen in one pipeline stage in acceptance order.

Ordering
--------

- Order between warps is free.
- Within a warp, requests to one bank leave in acceptance order, and so do line requests.
- Within one instruction and slice, groups leave in the order given in `Serialization`_.
- The order of one instruction's requests between slices, and between the slices and the line requests, is free.

Latency and throughput
----------------------

Without bank conflicts and with credit free, the first bank request of an instruction accepted in cycle 0 leaves in cycle 7.
The requirement is at most 8 cycles.
A conflict-free stream of instructions, each with one group per slice, is accepted at one instruction per cycle and issues up to 32 bank requests per cycle.
An instruction with one group in each slice and at most one line request, accepted in cycle 0 on an idle unit, is acknowledged in cycle 14, so a conflict-free stream runs at one instruction per cycle when it rotates over at least 15 warps.

Rules the unit relies on
------------------------

The unit is correct only when its neighbours keep these three rules.

1. The scheduler has at most one instruction per warp between acceptance and acknowledge, and it sends a load's replayed lanes before that warp's next instruction. A warp's next instruction, a replay included, is accepted no earlier than the cycle after its acknowledge. A replay therefore never passes a younger store of its warp.
2. The banks commit a store only after all its writes are done and all four slices have shown ``bank_done`` with ``bank_write`` high for its warp and tag. A ``bank_done`` with ``bank_write`` low is never committed. Each bank completes its writes in the order in which it takes them.
3. A core reset resets the whole core domain of the load-store pipe. The banks drop the commits that they owe, and the collector drops every instruction that awaits an acknowledge.

AHB-Lite registers (``ahb_``, west)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - Write.
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size. Only word transfers (2) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - The slave ends the data phase. High from the first ``hclk`` edge at which ``hresetn`` is low.
   * - ``ahb_hresp``
     - out
     - ERROR response.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, in the data phase. Zero when no read ends, and in both cycles of an ERROR response.

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
An OKAY transfer has no wait state.
An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
A write takes effect at the end of its data phase.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``WINDOW``
     - RW
     - 0
     - Bits 29:0: address bits 47:18 of the shared window for generic lanes.
   * - 0x004
     - ``ENABLE``
     - RW
     - 0x2
     - Bit 0 ``WINDOW_EN``: generic lanes may be shared. Bit 1 ``COUNT_EN``: errors are counted.
   * - 0x008
     - ``ERR_COUNT``
     - RW
     - 0
     - Bits 15:0: corrected single errors. Bits 31:16: double errors. A write of any value clears both counts.
   * - 0x00C
     - ``STATUS``
     - RO
     - see text
     - Bit 0 ``CORE_RESET``: the core domain is in reset. Bit 1 ``COPY_BUSY``: ``WINDOW`` and ``ENABLE`` have not yet reached the core.

Unused bits read as 0 and are ignored on write.
A write of ``STATUS`` gets an OKAY response and changes nothing.
A transfer whose size is not a word gets an ERROR response and changes nothing.
A transfer to ``ERR_COUNT`` while ``STATUS.CORE_RESET`` is 1 gets an ERROR response, because the counts live in the core domain.
Addresses from 0x010 to 0xFFF read as 0 and ignore writes with an OKAY response.
A read of ``WINDOW`` or ``ENABLE`` returns the register, which may not have reached the core yet (``COPY_BUSY``).
``COPY_BUSY`` reads 1 from one cycle of ``hclk`` after ``CORE_RESET`` is set, and from the end of ``hresetn``, until the copy sent after that reset has arrived.

Each count is the number of codewords read with that kind of error, added for every read of a load while ``COUNT_EN`` is 1 in the core's copy, and it saturates at 0xFFFF.
``COUNT_EN`` is applied where the counts are added, a few cycles after the reads.
A read of ``ERR_COUNT`` returns the last copy that the core sent, which can be some 20 cycles of ``hclk`` old.
A clear reaches the core with the next copy of ``WINDOW`` and ``ENABLE``.

Register crossing
^^^^^^^^^^^^^^^^^

``WINDOW``, ``ENABLE`` and a clear request cross from ``hclk`` to ``clk``, and the counts cross from ``clk`` to ``hclk``.
Each direction uses a four-phase request and acknowledge handshake with two-flop synchronizers.
The sender loads a holding register only when it starts a handshake, and no reset clears a holding register.
The receiver therefore always captures a whole value, old or new, even when either reset falls during the capture.

The fabric side sends a copy whenever ``WINDOW`` or ``ENABLE`` has been written, a clear is requested, ``hresetn`` has ended, or the core has been in reset, once the previous handshake has finished.
The core uses a copy within three cycles after it captures it.
A core reset sets the copy to the reset values of the registers, and ``col_ready`` stays low after a core reset until a copy has arrived that the fabric side loaded after it saw the reset.
The core sends the counts again whenever the previous handshake has finished.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 cycles of ``clk`` and 12 cycles of ``hclk``, both clocks running
     - Every core register: input buffer, store entries, tags, slice pipelines, completion table, commit and output stages, core copies of ``WINDOW`` and ``ENABLE``, error counts, and the core side of both handshakes. The SRAM contents are kept and not used again until a store writes them.
   * - ``hresetn``
     - 12 cycles of ``hclk`` and 32 cycles of ``clk``, both clocks running
     - ``WINDOW``, ``ENABLE``, the fabric copy of the counts, the AHB-Lite slave and the fabric side of both handshakes.

The lengths cover the reset synchronizer and the distribution stages, and one handshake round trip between the clocks, so that the other side has withdrawn its request or acknowledge before the reset ends.

A core reset alone has these effects.
Cycle 0 is the cycle of ``clk`` in which ``rst_n`` changes, so its closing edge is the first to see the change.

- ``col_ready`` and ``cmt_ready`` fall in the cycle in which ``rst_n`` falls.
- ``bank_valid``, ``bank_done``, ``lrq_valid``, ``rpl_valid`` and ``rpl_full`` are low from cycle 5 after ``rst_n`` falls until instructions are accepted again. What they show in cycles 1 to 4 carries no meaning, since every neighbour is in reset too.
- AHB-Lite transfers go on. ``STATUS.CORE_RESET`` reads 1, and ``ERR_COUNT`` answers ERROR. ``STATUS.CORE_RESET``, and the ERROR of a transfer to ``ERR_COUNT``, start no later than 4 cycles of ``clk`` plus 3 cycles of ``hclk`` after ``rst_n`` falls and end no later than 6 cycles of ``clk`` plus 3 cycles of ``hclk`` after it rises, counted to the transfer's address phase. The fabric's copy of the counts reads 0 while the flag is set.
- After ``rst_n`` rises, ``cmt_ready`` rises within 6 cycles, and ``col_ready`` rises once the copy of ``WINDOW`` and ``ENABLE`` has arrived.

A fabric reset alone has these effects.

- ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the first ``hclk`` edge at which ``hresetn`` is low. ``WINDOW``, ``ENABLE`` and the fabric's counts take their reset values.
- The core goes on with its copy, and takes the reset values when the copy sent after the reset arrives.
- No instruction is stalled or lost.

SEC-DED codeword
----------------

Each row set is stored as one 32-bit extended Hamming codeword ``c[31:0]``, single-error correcting and double-error detecting.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - ``c[0]``
     - Overall parity: the XOR of all 32 bits is 0.
   * - ``c[1]``, ``c[2]``, ``c[4]``, ``c[8]``, ``c[16]``
     - Check bits. ``c[k]`` makes the XOR of every ``c[i]`` with ``i`` in 1 to 31 and ``i & k`` nonzero equal 0.
   * - the other 26 positions, in ascending order (3, 5, 6, 7, 9 to 15, 17 to 31)
     - Data bits ``d[0]`` to ``d[25]``.

The data bits hold the row set.

.. list-table::
   :header-rows: 1

   * - Data bits
     - Contents
   * - ``d[10:0]``, ``d[11]``
     - First row and its valid bit.
   * - ``d[22:12]``, ``d[23]``
     - Second row and its valid bit.
   * - ``d[24]``
     - Overflow flag.
   * - ``d[25]``
     - Reserved, written as 0 and ignored.

On a read, the syndrome ``s`` is the XOR of the positions ``i`` (1 to 31) where ``c[i]`` is 1, and ``p`` is the XOR of all 32 bits.
``s = 0`` and ``p = 0`` is a clean word.
``p = 1`` is a single error at position ``s`` (``s = 0`` means ``c[0]``), which is corrected and counted.
``s`` nonzero with ``p = 0`` is a double error, which is counted and makes every request of the load to that bank hit.
An all-zero codeword is the empty row set.

The word of SRAM entry ``e`` at address ``w`` holds the codewords of warp ``w`` for the slice's banks, bank ``8s+k`` in bits ``32*k+31:32*k``.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Low in mission mode.
   * - ``test_mode``
     - in
     - Test mode. Low in mission mode. It bypasses the core reset synchronizer.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs: bits 1:0 slice 0, 3:2 slice 1, 5:4 slice 2, 7:6 slice 3, 9:8 front end, 10 top ``clk`` domain, 11 top ``hclk`` domain.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs, in the same order. Low until chains are stitched.

The SRAM chip enables are held off while ``scan_en`` is high.
The clock gates take ``scan_en`` on their test enable, so every register shifts.
