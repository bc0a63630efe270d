Tarland-LSU specification
=========================

Tarland-LSU is the address coalescing and shared-memory hazard unit of a GPU multiprocessor's load-store pipe.
It sits between the operand collector to the north and the shared-memory banks to the south.
Every cycle it can take one warp memory instruction, add its 32 lane addresses, group the global lanes into 128-byte line requests for the L1 tag stage, and turn the shared lanes into bank requests with one distinct row per bank and cycle.
A shared load whose bank and row are still owed by an uncommitted store of its own warp is not issued.
Its lanes are returned to the scheduler, which sends them again.

The unit is built in ASAP7 for a 900 MHz core clock.
It has three levels of hierarchy and 16 SRAMs (``fakeram7_64x256``), and the plan's estimate is about 126,000 placed cells.
The chip places one unit per multiprocessor, 132 in all.

What you see at the ports and registers is specified in *Tarland-LSU interface*, which is the reference for the testbench.
The ports between the levels are given in *Partition interfaces*.
The pins, budgets, supplies and scan ports that the chip connects to are given in *Integration notes*.
This page describes the structure behind them and derives the main sizes and margins.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``tarland_lsu``
     - 1
     - Completion table and replay masks, acknowledge to the scheduler, commit port, AHB-Lite registers and their clock crossing, core reset synchronizer and distribution, long-wire pipeline stages
   * - partition
     - ``lsu_frontend``
     - 1 (``u_frontend``)
     - Input buffer, lane address adders, window classification, store entry table with allocation and stall, instruction tags and slice credits, coalescer, broadcast to the slices
   * - partition
     - ``lsu_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - Bank selection, bank serializer, row-set builder, pending-store SRAMs with SEC-DED, hazard compare, bank request registers, broadcast feedthrough

Each slice serves one bank group of 8 banks.
The slice is hardened once and placed four times, so it cannot take a parameter override.
It learns its bank group from the 2-bit input ``slice_id``, which is tied at the top.

SRAMs, clock gates and synchronizers are always instantiated through their wrappers:

- ``lsu_sram_64x256`` around ``fakeram7_64x256``, which also holds the chip enable off in shift mode,
- ``lsu_clock_gate`` around an ``ICGx*_ASAP7_75t`` cell,
- ``lsu_sync``, a two-flop synchronizer.

Operation
---------

Addresses and classification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An instruction carries a warp, an opcode, a 48-bit base, an immediate, 32 lane offsets and an active mask.
The front end adds the base, the sign-extended immediate and each lane's offset, and classifies every active lane as shared or global from the opcode's space.
A generic lane is shared when it falls in the window that the AHB-Lite registers set, and global otherwise.
Shared memory is 256 KB, organized as 32 banks of 4-byte words with 2048 rows, so a shared lane is given by a 5-bit bank and an 11-bit row.
The exact address slices and the classification table are in *Tarland-LSU interface*, section Operand collector.

Shared lanes
^^^^^^^^^^^^

The front end broadcasts the bank and row of all 32 lanes to every slice, because any lane can address any bank.
Each slice keeps the lanes of its own 8 banks and serializes them one group per cycle.
In a group, each bank takes its lowest-numbered remaining lane and serves every remaining lane with the same row.
An instruction therefore needs as many groups in a slice as the largest number of distinct rows in one of its banks.
A slice that has no lane of an instruction still passes it as one empty group, so that every slice raises ``bank_done`` once per instruction.

Global lanes
^^^^^^^^^^^^

The coalescer in the front end takes the global lanes of one instruction at a time.
Every cycle it sends one line request with the lowest remaining global lane and every remaining lane of the same 128-byte line.
Line requests leave through a register stage at the east end of the top.

Completion and acknowledge
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each slice and the coalescer report completion in instruction order, with the slice's replay mask.
The top merges these five streams by instruction tag (32 tags) and sends one acknowledge per instruction in acceptance order through a register stage at the west end.
The replay mask of the acknowledge is the union of the lanes that the slices suppressed.
The registered per-warp flags ``rpl_full`` tell the scheduler which warps have no free store entry.

Pipeline
--------

Cycle 0 is the cycle in which ``col_valid`` and ``col_ready`` are both high.
Edge *n* is the clock edge at the end of cycle *n*-1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Registered at this edge
   * - 1
     - front end
     - The instruction, in the two-entry input buffer. Two entries let ``col_ready`` come straight from a flop.
   * - 2
     - front end
     - Lane addresses, classification, store entry allocation, load snapshot and tag. The broadcast register (one copy on each side edge) and the coalescer input register are loaded.
   * - 3
     - slice
     - Slice input FIFO, four entries with credit flow control back to the front end.
   * - 4
     - slice
     - One group from the serializer. Per bank, the first remaining lane is found, its row is selected and all 32 lanes are compared with it.
   * - 5
     - slice
     - SRAM access. A load reads its snapshot entries on its first group, and a store writes its entry on its last group.
   * - 6
     - slice
     - SEC-DED corrected row sets, registered beside the group.
   * - 7
     - slice
     - Hazard compare. The bank request is registered at the south edge, or it is suppressed and its lanes are added to the replay mask.

Edge 2 advances only when every slice has a credit, the coalescer input register is free and a tag is free.
The front end stops accepting while all 32 tags are in flight.

Latency
^^^^^^^

Without bank conflicts, the first bank request of an instruction accepted in cycle 0 leaves in cycle 7.
The requirement is at most 8 cycles, so the pipeline has one cycle of margin.
The bound holds only while the scheduler keeps the rules in *Tarland-LSU interface*, section Rules the unit relies on, and sends no store to a full warp.

Throughput
^^^^^^^^^^

Each of the 32 banks can take one request per cycle, so the unit issues at most 32 bank requests per cycle.
It reaches that rate with one instruction per cycle when every instruction has one group in each slice and at most one line request, and when these conditions hold:

- Four FIFO entries per slice cover a credit loop of up to four cycles, so credits never stop edge 2 in a conflict-free stream.
- Each instruction holds a tag from edge 2 until its acknowledge. With 32 tags, acceptance continues at one per cycle while that time stays below 32 cycles.
- A store finds a free entry in its warp.

Bank conflicts and line requests beyond the first cost one cycle each in the slice or coalescer concerned.
The sustained workload run (``test=workload``) measures instructions per cycle, bank requests per cycle and cycles to the first bank request against the limits of the top.

Ordering and hazards
--------------------

The rules at the ports are binding as stated in *Tarland-LSU interface*, sections Store entries, Hazard rules, Ordering and Rules the unit relies on.
The design behind them is summarized here.

Store entries
^^^^^^^^^^^^^

Each warp has ``PENDING_ENTRIES`` store entries, four in this design.
An entry is pending from the acceptance of its store until the commit port returns it, and for a store held in the input buffer from the cycle before it leaves the buffer.
A store is given the lowest free entry of its warp at edge 2 when it has at least one shared lane after classification.
A global store, a generic store whose lanes all turn out global and an instruction of the reserved space take none.

A store that needs an entry while its warp has none free waits in the input buffer and ``col_ready`` falls.
The latency bound does not hold for the instructions behind it, which is why the scheduler watches ``rpl_full`` and sends no shared or generic store to a full warp.

Each instruction carries an entry-valid bit through the broadcast and the slices, beside its entry number.
A slice raises ``bank_write`` only when that bit is set, and the banks commit only stores shown with ``bank_write`` high.
A global store therefore passes every slice as an empty group with ``bank_done`` but can never cause the commit of another store's entry.

Snapshots
^^^^^^^^^

A load takes a snapshot of its warp's pending entries at edge 2, and only those entries are read and compared.
A commit that arrives after the snapshot can cause a spurious replay, but never a missed hazard.

Every instruction passes the SRAM access stage of every slice exactly once.
A store with an entry therefore writes that entry in all four slices, and an empty row set clears whatever an older store of the entry left there.
Reads and writes happen only in that stage and in acceptance order, so a load always reads after every older store of the same slice has written.
No bypass is needed.

A request of a load hits when its row is in the row set of its bank in any snapshot entry, when that row set has overflowed, or when the row set's codeword has a double error.
A hit is not issued and its lanes are replayed.
Stores never hit.

Rules of the neighbours
^^^^^^^^^^^^^^^^^^^^^^^

The unit is correct only when the scheduler, the banks and the collector keep three rules.
The scheduler has at most one instruction per warp in flight and re-sends a load's replayed lanes before that warp's next instruction, so a replay never passes a younger store.
The banks commit a store only after its writes are done and all four slices have shown ``bank_done`` with ``bank_write`` for it.
A core reset resets the whole core domain of the load-store pipe, so owed commits and unacknowledged instructions are dropped together with the unit's state.
The testbench's models keep and check the same rules.

The message protocol between the unit and its neighbours and the slice pipeline are model-checked in Murphi (``make model``).
The models page of this documentation describes what they cover and what they leave out.

Memories
--------

Each slice contains one ``lsu_sram_64x256`` per store entry, four per slice and 16 in the unit.
The SRAM is addressed by warp, so 48 of its 64 words are used.
A 256-bit word holds the row sets of one warp and entry for the eight banks of the slice, one 32-bit codeword per bank.

Row sets
^^^^^^^^

A row set records which rows of one bank a store has written.
It has two row slots, each an 11-bit row with a valid bit, and an overflow flag that stands for every row of the bank.
The serializer fills it as the store's groups pass: the first group's row goes to the first slot, the second group's row to the second slot, and a third or later group sets the flag.
One reserved bit is written as 0.
The row set thus needs 2 x 12 + 1 + 1 = 26 data bits.

Two slots were chosen because they fit the code exactly.
A Hamming code with 5 check bits protects up to 2\ :sup:`5` - 1 - 5 = 26 data bits in a 31-bit word, and one overall parity bit makes it 32 bits.
A third slot would need 36 data bits and a wider code.
A store with three or more rows in one bank has bank conflicts anyway, and its overflow flag only makes later loads of that bank replay more often.

SEC-DED
^^^^^^^

Every codeword is an extended Hamming (32,26) code, which corrects a single error and detects a double error.
The Hamming code and its use against single upsets in memories are discussed in E. L. Rhod, *Proposal of two solutions to cope with the faulty behavior of circuits in future technologies*, master's dissertation, Universidade Federal do Rio Grande do Sul, Porto Alegre, 2007, section 2.3.3.2.2, "Error Detection and Correction Codes - EDAC".
The overall parity bit added here is the usual extension that separates double errors from single ones.
The bit positions, the syndrome rules and the placement of the codewords in the SRAM word are given in *Tarland-LSU interface*, section SEC-DED codeword.

A single error is corrected and counted.
A double error is counted and makes every request of the load to that bank hit, so the lanes are replayed rather than trusted.
Corrected words are not written back, so an error is counted on every read until a store writes the entry again.
An all-zero codeword is the empty row set, which is what a store with no lanes in a slice writes.

The SRAM contents are not reset.
After a core reset no snapshot contains an entry until a store has taken it and written its row sets in all four slices, so stale contents are never read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - Everything but the AHB-Lite slave and its registers
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - AHB-Lite slave and its registers

Timing is signed off at SS (0.63 V, 100 C) and FF with 5% OCV.
Setup uncertainty is 33 ps and hold uncertainty 8 ps, at both corners.
The modes are ``func`` and ``shift``.

Core reset
^^^^^^^^^^

``rst_n`` enters one synchronizer at the top, which asserts asynchronously and releases on ``clk`` after two stages.
Its output then passes two shared register stages and a third stage that is duplicated for every consumer block, each copy clearing at most 64 flops, so that every partition and the top's own core registers leave reset in the same cycle.
The flops use it as a synchronous reset, because the kit's scan flop has no reset pin.
Data-path registers are not reset.
``col_ready`` and ``cmt_ready`` are gated with the raw ``rst_n``, so they fall as soon as ``rst_n`` falls and no transfer is accepted while the core is in reset.
In ``test_mode`` the synchronizer is bypassed.

A core reset alone clears every core register, including the core copies of ``WINDOW`` and ``ENABLE``, the error counts and the core side of both handshakes.
The AHB-Lite slave keeps working.
It reports the core reset in ``STATUS`` and answers ERROR to a transfer to ``ERR_COUNT``, because the counts live in the core domain.
After the release, ``col_ready`` stays low until the fabric side has sent a fresh copy of ``WINDOW`` and ``ENABLE``.
The cycle-level effects are listed in *Tarland-LSU interface*, section Resets.

Fabric reset
^^^^^^^^^^^^

AHB-Lite already asserts and releases ``hresetn`` on an ``hclk`` edge, and a master may start a transfer in the first cycle after the release.
The fabric domain therefore uses ``hresetn`` directly as a synchronous reset, with no added stages.
For the same reason ``hresetn`` is timed against ``hclk`` like the ``ahb_`` inputs (0 to 1.25 ns in ``func`` mode), with setup and hold checked.
``ahb_hreadyout`` stays high during the reset, as AHB-Lite requires.

A fabric reset alone clears ``WINDOW``, ``ENABLE``, the fabric copy of the counts, the slave and the fabric side of both handshakes.
The core keeps working with its copy of the registers until the copy sent after the reset arrives with the reset values.
No instruction is stalled or lost.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

A reset must last long enough for the other domain to withdraw an open request or acknowledge, or the handshake restarts from a state that neither side expects.
One four-phase round trip has four crossings through two-flop synchronizers.
Each crossing takes up to three cycles of the receiving clock, and the responding side needs one more register cycle after it.
Two crossings land in each domain, so a round trip takes 2 x (3 + 1) = 8 cycles of ``hclk`` (20 ns) and 8 cycles of ``clk`` (8.9 ns).
The sum of 28.9 ns is rounded to 12 cycles of ``hclk`` (30 ns), which is 27 cycles of ``clk``.

The core reset reaches its registers only after the two synchronizer stages and the three distribution stages, five ``clk`` cycles that come on top of the round trip.
That gives 27 + 5 = 32 cycles of ``clk``, together with the 12 cycles of ``hclk``.
The fabric reset has no stages of its own, but the core side still needs the same round trip to see the withdrawn request and drop its acknowledge.
Both resets are therefore given the same two lengths, and both counts must be met because the round trip is made of cycles of both clocks.
The binding figures are in *Tarland-LSU interface*, section Resets.
Both clocks must run during a reset, because the synchronizers move only on clock edges.

Register crossing
^^^^^^^^^^^^^^^^^

``WINDOW``, ``ENABLE`` and a count clear cross from ``hclk`` to ``clk`` as one 33-bit value (30 bits of window, two enables and the clear).
The two 16-bit error counts cross from ``clk`` to ``hclk`` as one 32-bit value.
Each direction is a four-phase request and acknowledge handshake whose request and acknowledge pass ``lsu_sync`` synchronizers.
The data is not synchronized.
It is sent from a holding register that is loaded only when a handshake starts and is cleared by no reset, so it is stable for at least two receiving cycles before the receiver captures it.
A reset of either domain in the middle of a transfer therefore never shows the receiver a torn value, only the old or the new one.

The fabric side sends a copy after every write of ``WINDOW`` or ``ENABLE``, after a clear, after ``hresetn`` and after a core reset, once the previous handshake has finished.
While it sees the core in reset, the fabric side withdraws an open request and starts no handshake, so that after a core reset the core takes only a copy loaded after the fabric saw that reset.
The core side sends the counts again as soon as the previous handshake has finished.

Test
----

The design is full scan.
Every flop is an SDFH scan flop, and each partition stitches its own chains with a project script, two chains per partition.
The top adds one chain per clock domain, so 12 chains reach the ``scan_in`` and ``scan_out`` ports of the top, in the order given in *Tarland-LSU interface*, section Test.
Keeping each chain in one clock domain avoids a crossing inside a chain.
Both clocks run at 10 ns (100 MHz) in shift mode.

The wide register groups are gated through ``lsu_clock_gate``.
The ICG takes ``scan_en`` on its SE input, so every register shifts regardless of its functional enable.
The SRAM wrapper holds the chip enable off while ``scan_en`` is high, so shifting never reads or writes a pending-store SRAM.
A scan shift simulation through every chain is one of the project's own checks.

Floorplan
---------

The outline is long and thin, with the collector along the north edge and the shared-memory banks along the south edge.
The partitions stand in one row above a strip of top routing along the south edge.
The figures below are the plan's estimates at 0.14 um\ :sup:`2` per cell, and the first synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - Outline
     - about 820 x 101 um (8.1:1)
     - about 820 x 91 um
   * - South strip (top routing and repeaters)
     - 12 um
     - 12 um
   * - Partition row
     - 87 um
     - 77 um
   * - Margin along the north edge
     - 2 um
     - 2 um
   * - Slice
     - 166 um wide, 41% starting utilization
     - 51% (estimate)
   * - Front end
     - 75 um wide, 48% starting utilization
     - 54% (estimate)
   * - Channels between partitions
     - 10 um (at most 12)
     - 10 um

Utilization is the synthesized standard-cell area over the core area less the SRAMs.

Order from west to east
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Orientation
     - Contents
   * - top, west region
     - 0 to 24
     -
     - AHB-Lite slave and registers, commit registers, acknowledge stage
   * - ``u_slice0``
     - 24 to 190
     - MY
     - banks 0 to 7
   * - ``u_slice1``
     - 200 to 366
     - MY
     - banks 8 to 15
   * - ``u_frontend``
     - 376 to 451
     - R0
     - collector pins above it
   * - ``u_slice2``
     - 461 to 627
     - R0
     - banks 16 to 23
   * - ``u_slice3``
     - 637 to 803
     - R0
     - banks 24 to 31
   * - top, east region
     - 803 to 820
     -
     - line-request stage

The front end is placed in the middle so that the broadcast runs across at most two slices each way.
A slice takes the broadcast on its west edge and drives it, buffered and unregistered, to its east edge.
Slices 0 and 1 are mirrored (MY), so the same implementation feeds outward on both sides of the front end.
The feedthrough outputs of the end slices drive nothing.

Inside a slice
^^^^^^^^^^^^^^

The four SRAMs (33.25 x 46.8 um each) sit along the north edge of the slice in two facing pairs.
In each pair the west SRAM is mirrored, so both have their pins toward a shared channel of about 14 um, which holds the read registers and the SEC-DED logic.
Two pairs take 2 x (33.25 + 14 + 33.25) = 161 um of the 166 um slice width.
The serializer, the hazard compare and the bank request registers fill the southern band (40.2 um tall in the base, 30.2 um in revision B), under the bank pins.

Top routing
^^^^^^^^^^^

The completion buses, the line requests, the commit path and the register paths run in the south strip.
The strip has 770 horizontal tracks on M2, M4 and M6 (333, 250 and 187 at pitches of 0.036, 0.048 and 0.064 um), about 580 after a routing derating of 0.25.
Its busiest part, over slice 2, carries the line-request bus (242 wires) and the completions and error counts of slices 2 and 3 (50 wires each), about 340 wires in all.
The top routes no signal above M7, and over the partitions it has only M7, which runs north to south.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``col_``
     - 1,147
     - Over the front end, on M3 and M5
   * - south
     - ``bank_``
     - 1,468
     - Under the slice that drives them
   * - west
     - ``ahb_``, ``cmt_``, ``rpl_``, clocks, resets, scan
     - 213
     - Within 45 um of the south edge
   * - east
     - ``lrq_``
     - 242
     - Within 45 um of the south edge

The 45 um limit keeps the west and east pins in the southern half of the revision B edge (91 um / 2 = 45.5 um), so they need not move between revisions.
The north pins are the densest.
Every other track of M3 (0.072 um) and M5 (0.096 um) over the 75 um front end gives 1,041 + 781 = 1,822 pin sites, of which the collector uses 63%.
M3 alone would give only 1,041 sites.

Revision B
^^^^^^^^^^

Revision B gives the north 10% of the outline height to the collector, whose register-file banks grew.
The partition row loses 10 um from its north side, the north pins keep their x-coordinates on the new edge, and the south, west and east pins do not move.
The RTL is frozen, and one slice implementation still serves all four instances.
The displacement of every kept pin against the base is reported and must be zero.

The SRAMs do not shrink, so the free area of a slice falls from 8,218 um\ :sup:`2` to 6,558 um\ :sup:`2`.
With the estimates above, revision B starts near 51% (slice) and 54% (front end), against the requirements' figures of about 48% and 53%.
Both are estimates of the same arithmetic, and the measured figures replace them.

Power
-----

The partitions carry M1 rails with M2, M5 and M6 straps, and their M6 straps are their supply pins.
Nothing in a partition is above M6.
Over the SRAM band the M6 straps are placed at a wider pitch, to leave tracks for the broadcast.
The top adds M7 straps that connect to the partitions' M6 straps, and it routes no signal or supply above M7.

Static IR drop must stay within 3% of each rail at the SS corner, which is 18.9 mV of 0.63 V.
Because the drops of the levels add, the budget is shared as 2% (12.6 mV) inside a partition and 1% (6.3 mV) at the top.
Each SRAM is taken at 3 mW, 12 mW per slice and 48 mW for the unit.
The standard-cell power comes from the activity of the sustained workload run.

Sizes and margins
-----------------

Cells per level
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated cells
     - Ceiling in the limits
     - Estimated cell area
   * - ``tarland_lsu`` (own logic)
     - 10,000
     - 20,000
     - 1,400 um\ :sup:`2`
   * - ``lsu_frontend``
     - 20,000
     - 40,000
     - 3,140 um\ :sup:`2`
   * - ``lsu_slice``, each of four
     - 24,000
     - 48,000
     - 3,360 um\ :sup:`2`
   * - Total placed
     - 126,000
     -
     -

The ceilings are twice the estimates.
At most 35% of the cells may be SLVT, and LVT is the main flavour.

Slice
^^^^^

The slice's cell area is 24,000 x 0.14 = 3,360 um\ :sup:`2`.
Its row area is 166 x 87 = 14,442 um\ :sup:`2`, and its four SRAMs take 4 x 33.25 x 46.8 = 6,224 um\ :sup:`2`.
The 8,218 um\ :sup:`2` left give a starting utilization of 3,360 / 8,218 = 41%.

Front end
^^^^^^^^^

The front end is dominated by wide registers, so it is sized from its flops rather than from the average cell.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
   * - Input buffer, 2 entries of 1,145 bits (warp, opcode, base, immediate, 32 offsets, mask)
     - 2,290
   * - Broadcast register, two copies of 564 bits
     - 1,128
   * - Coalescer input register, up to 46 address bits for each of 32 lanes
     - 1,472
   * - Total
     - 4,890

A scan flop (SDFHx1) is 1.35 x 0.27 = 0.3645 um\ :sup:`2`, so these flops take about 1,782 um\ :sup:`2`.
The other 15,100 cells of the estimate (adders, comparators, multiplexers, the store entry table and the line-request register) are taken at about 0.09 um\ :sup:`2` each, between a NAND2xp5 (0.058 um\ :sup:`2`) and an XOR2xp5 (0.131 um\ :sup:`2`), which adds about 1,360 um\ :sup:`2`.
The resulting 3,140 um\ :sup:`2` at 48% need 6,540 um\ :sup:`2`, which is 75 um of an 87 um row.
The average of 0.14 um\ :sup:`2` per cell would have given only 67 um, less than the flops alone allow.

Broadcast bus
^^^^^^^^^^^^^

The broadcast carries 564 wires: 544 for the lanes (32 valid bits, 32 banks of 5 bits and 32 rows of 11 bits) and 20 for the instruction (valid, warp, write, entry, entry valid, snapshot and tag).
It runs east to west across each slice on the horizontal layers M4 and M6.
Over the SRAMs only M5 and above are free, and the SRAM band of 46.8 um holds 46.8 / 0.064 = 731 M6 tracks.
The bus would need 77% of them, and after the supply straps and a routing derating of 0.25 fewer than 548 remain.
The feedthrough is therefore split between M6 over the SRAMs and M4 and M6 in the southern band, with the M6 straps over the SRAMs at a wider pitch.
Slice global route must show no overflow.

The broadcast reaches the far slice in one cycle across at most two channels and two slices, about 350 um of wire.

Store entries per warp
^^^^^^^^^^^^^^^^^^^^^^

``PENDING_ENTRIES`` is 4.
It is set once inside ``lsu_slice`` and ``lsu_frontend``, and the port widths of the store entry (2 bits) and of the snapshot (4 bits) follow from it.
Each entry costs one SRAM per slice, which is the largest single effect on size.

Five entries do not fit.
Two pairs and one single SRAM with its channel need 161 + 33.25 + 14 = 208 um, so a slice grows from 166 to about 208 um.
The outline then grows by 4 x 42 = 168 um to about 988 um, near 9.8:1, which the 8:1 outline does not allow.
Four entries are kept unless a floorplan that fits five within 8:1 is shown first.

Port timing budgets
^^^^^^^^^^^^^^^^^^^

The external delays below are the limits of the top in ``func`` mode.
A ready output takes the budget of its interface's inputs.
The time left inside the unit is the period less the external delay and the setup uncertainty, before clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - External delay
     - Left inside
   * - ``col_`` inputs and ``col_ready``
     - north
     - 445 ps
     - 633 ps
   * - ``cmt_`` inputs and ``cmt_ready``
     - west
     - 500 ps
     - 578 ps
   * - ``bank_`` outputs
     - south
     - 445 ps
     - 633 ps
   * - ``rpl_`` outputs
     - west
     - 610 ps
     - 468 ps
   * - ``lrq_`` outputs
     - east
     - 555 ps
     - 523 ps
   * - ``ahb_`` and ``hresetn`` (against ``hclk``)
     - west
     - 1.25 ns
     - 1,217 ps

Every output comes straight from a flop.
The acknowledge stage and the line-request stage sit in the west and east regions next to their pins, and the collector inputs are captured in the front end under the north pins.
The tightest budget (468 ps for ``rpl_``) therefore covers a clock-to-output delay and a short wire.

Hazard path
^^^^^^^^^^^

The hazard path is split over three edges.
From edge 5 to edge 6 the SRAM read and the SEC-DED correction share one cycle.
The SRAM model gives 218 ps from clock to read data, in a single table for every corner, so any margin that rests on it is an estimate.
From edge 6 to edge 7 each slice compares the row of each of its 8 banks with two slots of each of 4 entries, 64 compares of 11 bits (256 in the unit), and merges the hits into the request registers.
The serializer and coalescer loops (edge 3 to edge 4, and inside the coalescer) are each a find-first, a 32-way select and a 32-lane compare in one cycle, and they remain the main timing risk together with the density of the north pins.
