Protocol models
===============

The store-entry protocol of Tarland-LSU is checked in two Murphi models with rumur, ahead of the RTL.
The message model follows every instruction from the scheduler through the front end, the slices and the banks back to the acknowledge, and every commit from the banks back to the front end.
The slice pipeline model follows one slice cycle by cycle, from its input FIFO through the serializer, the SRAM access stage and the corrected read register to the hazard compare.
Both models take their rules from *Tarland-LSU interface* (sections Store entries, Hazard rules, Ordering, Rules the unit relies on and Resets) and from *Tarland-LSU specification* (sections Pipeline, Ordering and hazards and Memories).

You run both models, and a broken variant of each rule that they check, with ``make model`` (or ``model/run.sh``).
The script needs the Debian package ``rumur`` and a C compiler.
It compiles each generated verifier with ``cc -O2 -mcx16`` and at most three threads, stops any run after 300 s, and exits non-zero when a model fails, a broken variant passes, a run times out or a tool is missing.
Verifiers, logs with the counterexample traces and ``summary.txt`` are written to ``build/model/``.

Message model
-------------

``model/lsu_messages.m`` has two warps, two slices with one bank each, and one lane per slice.
Every instruction is a load or a store, and each lane is inactive or addresses one of the rows of its bank.
A store without an active lane is the global store of the rules, which takes no entry and passes every slice as an empty group with ``bank_write`` low.

Messages travel where the hardware has FIFOs or registers.

.. list-table::
   :header-rows: 1

   * - Path
     - In the model
   * - collector to front end
     - two-entry skid buffer, ``col_ready`` low while it is full or its head is a store that waits for an entry
   * - front end to slice
     - two-entry FIFO per slice, so one slice can lag the other by any number of steps
   * - slice to bank
     - taken by the bank in the step that sends it, since the banks take one transfer per cycle without back pressure
   * - bank write
     - a one-entry write queue per bank that completes at any later step, while a later read of the same word does not wait for it
   * - bank to commit port
     - the banks commit at any step after the store's writes are done and all slices have shown ``bank_done`` with ``bank_write`` high
   * - top to scheduler
     - acknowledge in acceptance order as soon as every slice has completed the oldest instruction, with the replay mask

The scheduler keeps at most one instruction per warp between acceptance and acknowledge and re-sends a load's replayed lanes first.
It sends no store with an active lane to a warp whose entries are all pending, unless that rule is switched off.
The front end gives a store the lowest free entry, gives a load a snapshot of its warp's pending entries, and ignores a commit for an entry that is not pending.
A slice compares a load's lane with the row sets of its snapshot entries, and a store writes its entry's row set in every slice, an empty one included.
A core reset may happen once.
It clears the core domain, the banks' write queues and the commits the banks owe, and it makes every row set unreadable until a store writes it again.

The model stops with an error when:

* a load reads a row set that no store has written since its entry was taken,
* a load returns a word while its warp still owes a write to that word from an earlier store,
* a replayed load returns the value of a store of its warp that is younger than the load,
* a commit frees an entry that another store holds, or arrives for an entry that is not pending,
* the banks owe two commits for one entry,
* an acknowledge comes out of acceptance order or for a warp with nothing in flight, or replays a store or an inactive lane,
* a slice completes an instruction out of order,
* a store waits for an entry although the scheduler obeys ``rpl_full`` (checked only while it does).

A liveness property asks that from every reachable state the model can reach a state in which every instruction is acknowledged and every entry is free.
Rumur also reports a state without any enabled rule as a deadlock.
The reset rule can fire in the start state, so every state is also reached with no reset left, where it cannot help the liveness check.

Slice pipeline model
--------------------

``model/lsu_slice_pipeline.m`` has one slice with two banks, three rows per bank and two entries, and clocks it one edge per rule.
Each edge takes an optional new instruction from the front end.

.. list-table::
   :header-rows: 1

   * - Edge
     - In the model
   * - 3
     - input FIFO, whose credit returns in the cycle in which the head leaves
   * - 4
     - serializer at the FIFO head, one group per cycle, each bank taking its next row, and the row-set builder
   * - 5
     - SRAM access, where a load reads its snapshot entries on its first group and a store writes its entry's row set on its last group
   * - 6
     - corrected read register, holding the row compare of each bank of the group
   * - 7
     - hazard compare, the bank request or its suppression, and ``bank_done`` of a store's last group

The tables are the pending entries, the load snapshots, the SRAM row sets with two slots and an overflow flag, the SRAM read data and the serializer's remaining rows.
The builder fills the first slot from the first group, the second slot from the second group, and sets the overflow flag from the third group on.
There are no stalls after the serializer and no bypass.
A commit can return an entry at any time after the slice has shown ``bank_done`` for its store.

The model stops with an error when:

* a load issues a bank request whose row an older, uncommitted store of its warp in its snapshot still owes,
* a store writes a row set that does not cover every row of that store in the bank,
* a load reads a snapshot entry before the store that holds the entry has written it.

The liveness property asks that the pipeline can always drain and every entry can be returned.

Sizes
-----

The smallest size at which the protocol's requests collide is two warps, two entries per warp, two slices, two banks and two rows, and three rows where the overflow flag is to be reached.
Neither model finishes within five minutes at that size.
The message model with two entries, two rows and a core reset had explored 19 million states after 300 s, with 1.4 million still queued.
The slice pipeline model with two warps had explored 20 million states after 400 s, with 3.8 million still queued.
Each run is therefore cut down as the table shows.

.. list-table::
   :header-rows: 1

   * - Run
     - Warps
     - Entries
     - Slices and banks
     - Rows
     - Core resets
   * - message model, entries size
     - 2
     - 2
     - 2 slices, 1 bank each
     - 1
     - 0
   * - message model, rows size
     - 2
     - 1
     - 2 slices, 1 bank each
     - 2
     - 1
   * - slice pipeline model
     - 1
     - 2
     - 1 slice, 2 banks
     - 3
     - 0

Results
-------

These are the figures of one run of ``model/run.sh`` on the project machine with three threads.
The seconds are those of the check alone and include the liveness pass, which takes most of them.
The whole script took 21 minutes, about half of it in compiling the verifiers.

Rumur also fails a run in which a cover property is never reached.
The passing runs reached a load that hits a pending store, a store that waits for an entry while ``rpl_full`` is ignored, a store that sets the overflow flag, and a load whose first group follows a store of its warp into the SRAM access stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Seconds
   * - message model, entries size
     - no error
     - 2,580,231
     - 192
   * - message model, entries size, ``rpl_full`` ignored
     - no error
     - 2,747,118
     - 210
   * - message model, rows size
     - no error
     - 844,720
     - 43
   * - message model, rows size, ``rpl_full`` ignored
     - no error
     - 1,024,688
     - 50
   * - slice pipeline model
     - no error
     - 586,267
     - 63

Each broken variant is the same model with one constant changed, and the script requires its counterexample.
The message model's variants run at the rows size, and every variant runs on one thread so that rumur reports a shortest trace.

.. list-table::
   :header-rows: 1

   * - Constant set to false
     - Broken rule
     - Error reported
     - States
     - Seconds
   * - ``BANKS_WAIT_FOR_ALL_SLICES``
     - the banks commit after the first slice's ``bank_done``
     - load returns a value older than its warp's earlier store
     - 13,329
     - 1
   * - ``BANKS_NEED_WRITE``
     - the banks commit a store's ``bank_done`` with ``bank_write`` low
     - commit for an entry that is not pending
     - 1,272
     - 0
   * - ``SCHEDULER_REPLAYS_FIRST``
     - the scheduler sends a younger store before a replay
     - replayed load returns the value of a younger store of its warp
     - 1,563,492
     - 49
   * - ``BANKS_DROP_COMMITS_ON_RESET``
     - the banks keep owed commits across a core reset
     - commit frees an entry that another store holds
     - 11,625
     - 0
   * - ``LOAD_READS_AT_SRAM_STAGE``
     - a load reads its snapshot one stage early, at the serializer
     - load reads a row set before the store that holds the entry has written it
     - 137
     - 0
   * - ``OVERFLOW_FROM_THIRD_GROUP``
     - the third row of a bank is dropped instead of setting the overflow flag
     - row set loses a row of its store
     - 669
     - 0
   * - ``COMPARE_USES_OVERFLOW``
     - the compare ignores the overflow flag
     - load request issues while an older store of its warp owes its row
     - 17,210
     - 1

What the models found
---------------------

With the three rules that the unit relies on and the rule that only a ``bank_done`` with ``bank_write`` high is committed, neither model found a violation of ownership, data, order or progress at the sizes above.
Breaking any one of the rules in the table of broken variants gives a counterexample, so none of them can be dropped.

The checks also showed the following.

* While the scheduler obeys ``rpl_full`` and keeps one instruction per warp in flight, no store ever waits in the skid buffer for an entry.
* When the scheduler ignores ``rpl_full``, a store does wait there with ``col_ready`` low, and every instruction is still acknowledged and every entry still returned, so a full warp cannot deadlock the unit. In the slice pipeline model the front end holds such a store back, and the pipeline still drains.
* A commit for an entry that is not pending never occurs while the banks keep the rules. The interface's rule to ignore it only matters for banks that break one.
* No load ever reads a row set that no store has written since its entry was taken, after a core reset too, so the SRAM contents that a reset keeps are never used.
* A multi-group load compares its later groups with the SRAM output of its first group's read. This holds because no other read happens between them and the SRAM output holds until the next read. A following load reads in the same edge in which the last group of the one before captures that output, which is safe because the capture takes the old value.

Decisions taken to write the models
-----------------------------------

* The banks may complete a write at any time after its request, and a later read of the same word does not wait for it. Without that freedom no hazard could arise and the commit would not be needed.
* Each bank completes its writes in the order in which they arrive. Stores never hit, so the unit relies on this for two stores of one warp to one word, although *Tarland-LSU interface*, section Rules the unit relies on, does not state it. The models do not check it.
* The data check counts, per warp and word, the writes that a bank has taken but not yet completed, and a load of that warp must find the count at zero when it reads. A slice sends a warp's requests to one bank in acceptance order, so a younger store's write reaches the bank only after the load.
* The order of a replay against a younger store is checked by its effect, a replayed load that returns the younger store's value.
* A store is identified by its warp, its entry and the number of core resets before it, which tells a stale commit from the current owner's.
* The scheduler reads ``rpl_full`` straight from the pending entries. In the hardware it lags, but it rises within five cycles of the store that fills the warp, and that store is not acknowledged that early.
* A load's snapshot holds exactly the entries that are pending when it leaves the skid buffer. The hardware may also include entries committed up to three cycles earlier, which can only add replays.
* Values that no later step can read are undefined (row sets of free entries without a waiting load, the SRAM read data between loads), so that they do not multiply the states. A read of an undefined value stops the run.

Testbench cases
---------------

Each counterexample of a broken variant is a sequence that the testbench must drive against the real rules.
Warp ``w`` is any warp, and word ``A`` is one shared-memory word.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence of events
     - Expected outcome
   * - commit waits for every slice
     - A store S of warp ``w`` has one lane, to word ``A`` in slice 1, and no lane in the other slices. The other slices show ``bank_done`` with ``bank_write`` high for their empty groups first, while slice 1 is held back by a multi-group instruction of another warp. The bank model keeps S's write to ``A`` open after slice 1 sends it. A load L of warp ``w`` to ``A`` is sent right after S's acknowledge.
     - The bank model sends no commit before the last ``bank_done`` and the write. L is replayed until S's commit is returned, and then returns S's value.
   * - global store commits nothing
     - A global store G of warp ``w`` passes every slice, once while entry 0 of ``w`` is free and once while store S holds it with its write held open.
     - Every ``bank_done`` of G shows ``bank_write`` low and ``bank_entry`` 0, the bank model commits nothing for G, and a load to S's word is still replayed after G.
   * - replay before a younger store
     - Store S0 of warp ``w`` writes ``A``. A load L of ``w`` to ``A`` hits and is acknowledged with a replay mask. S0 commits. The scheduler model then re-sends L's lanes before the next store S1 of ``w`` to ``A``.
     - L's replay returns S0's value. The scheduler model asserts that it never sends S1 first.
   * - core reset with a commit owed
     - Store S of warp ``w`` to ``A`` passes every slice, and its write and commit are still owed when ``rst_n`` falls. After release a store S2 of ``w`` takes entry 0, and a load of ``w`` to S2's word follows its acknowledge.
     - The bank model drops S's commit, the load is replayed until S2's own commit, and no commit frees entry 0 before S2's writes are done.
   * - back-to-back store and load
     - Store S of warp ``w`` with one lane to bank ``b``, row ``r``, accepted in cycle 0, and a load L of ``w`` to the same bank and row accepted in cycle 1.
     - L's first group reaches the SRAM access stage right after S's write, sees S's row set and is replayed.
   * - overflow flag
     - Store S of warp ``w`` with three lanes on three different rows of one bank. Loads of ``w`` follow from the third cycle after S, one to the row of S's third group, one to each of the other two rows, and one to a row of that bank that S does not write.
     - S writes both slots and the overflow flag, and every one of those loads is replayed while S is pending.

What the models leave out
-------------------------

* Lanes beyond one per slice in the message model, and lanes and replay masks altogether in the slice pipeline model, which works on each bank's rows in serializer order.
* Serialization and row sets with more than one row in the message model, which the slice pipeline model covers.
* Two entries, two rows and a core reset in one message run. The runs take two entries with one row and no reset, and one entry with two rows and a core reset, because the three together did not finish within five minutes.
* A second warp in the slice pipeline model. Another warp's instructions only delay this warp's, which idle cycles already do, and use other SRAM words.
* More than two instructions inside the slice at once, an input FIFO deeper than one entry, and instruction shapes other than a lane on one row, a load on two rows of one bank, a store on three rows of one bank, and a store with no lane in the slice.
* SEC-DED errors, so the replay on a double error and the error counts are not modeled.
* Cycle timing in the message model, so the latency bound and the cycle bounds on ``rpl_full`` and on commits are not checked.
* The coalescer and line requests, the AHB-Lite registers, the window and the register crossing.
* The bank request register and the two commit registers at the top, which are folded into the steps next to them. The banks may take, complete and commit at any later step anyway.
* Fabric resets, and more than one core reset.
