flow-9: the slice's gate balance, and the ECO stage's full reroute
=================================================================

Run flow-9 built the base again in ``build/``, at the flow's thread counts (slice 8, front end and top 4).
Its changes since run flow-8:

- the slice's tree hangs its clock gates later, so that their registers meet the free registers' mean, and its hold repair at the tree may no longer spend setup (commit ``d42a4a9``);
- the ECO stage routes every signal net again, globally and then in detail, on the repaired and legalized block; the clock nets keep their wires, and only the cells on them are locked while the changes are legalized (commits ``94342d0``, ``06d3240``, ``4f14947``, ``506bda4``);
- the ECO stage makes the front end's collector input buffers delay cells where they miss hold and have setup to spare (commit ``4db7eaa``).

The front end's tree stage came out byte for byte as in run flow-8 (its ``7_cts.odb`` has the same MD5 sum), so its global and detailed routes of flow-8 stand for this run; its stage keys were moved to the new scripts' by hand for that reason.
The slice's placement is flow-8's (its keys did not change).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-8
     - flow-9
   * - Placement WNS (ns), overflow
     - -0.001, 577
     - (the same database)
   * - Tree, before and after repair (ns); hold buffers
     - -0.231, -0.167; 1,519
     - -0.245, -0.113; 1,801
   * - Global route WNS, TNS (ns), overflow
     - -0.290, -59.2, 785
     - -0.211, -49.9, 772
   * - Detailed routing, violations after each round
     - 23,829 ... 1,196
     - 24,422, 8,352, 7,420, 1,696
   * - Extracted routed block (ns)
     - -0.375
     - -0.309
   * - ECO stage: repair
     - 1,128 added, 1,489 resized
     - 1,000 added, 1,433 resized, setup estimate -0.072 ns, hold -0.004 ns
   * - ECO stage: full global route overflow
     - (incremental route)
     - 1,108
   * - ECO stage: first routing pass, violations after each round
     - stopped on a pin without access (``DRT-1231``)
     - 26,940, 5,025, 3,617, 1,215, 678, 415, 225
   * - ECO stage: extracted block after the first pass (ns)
     - 
     - -0.196, hold -0.008 at FF, 79 slew misses
   * - ECO stage: second and third passes (nets freed; violations after each round)
     - 
     - 169; 1,590 ... 158. 110; 1,019, 319, 268, 216, 179, 158, 125
   * - Final stage
     - no final database
     - -0.197 ns, TNS -51.5 ns, hold -0.011 ns, 38,909 cells (2,456 SLVT), 125 routing violations

The gate balance (``balance_gates`` in ``clock_hang.tcl``) found 563 free registers at a mean late arrival of 952 ps at the tree's estimate (counted as its log counts it, with the input's source latency), and 45 of the 136 gates whose registers came earlier by more than 8 ps (by a mean of 28 ps).
It hung those 45 on buffers of their own, and the tree stage's worst slack went from -0.167 to -0.113 ns, still on ``bc_in_valid`` into the FIFO's gates, now without a delay cell on the input.
On global-route wires the serializer's loop is again the worst path (-0.211 ns), from ``u_fifo.head_copy`` at 442 ps of clock to ``u_serializer.pending`` at 358 ps.
``scripts/clock_report.tcl`` (which now also takes ``PARASITICS=global_route``) read the registers' clock latency at SS, the midpoint of the early and late arrival, on the tree's database and on the global route's:

.. list-table::
   :header-rows: 1

   * - Registers (SS)
     - Tree estimate, mean (ps)
     - Global route, mean (ps)
   * - all 5,387
     - 350.6
     - 391.5
   * - behind a clock gate (4,824)
     - 349.9
     - 388.8
   * - on the free tree (563: ``u_hazard``, ``u_fifo.head_copy``, part of ``u_decode_stage``)
     - 356.5
     - 414.3
   * - port registers, worst offset from the mean
     - -48.2
     - -53.1

At the tree's estimate the free and the gated registers lie 7 ps apart, and on global-route wires 26 ps; every register's latency rises by about 40 ps.
On the worst path the launching free register reads 442 ps and the capturing gated one 358 ps; the rest of those 84 ps comes from the two registers' places within their classes and from the 5% derates below the point where their branches part, and how it splits between the two was not measured.
The estimate of the clock's wires at the tree stage, not the balance itself, leaves the gap, so a balance made at the tree stage cannot close it.

Trial beside the run (clone of commit ``06d3240`` in ``/var/cache``, slice from its placement to global route): copies of one gate judged together, every copy of a lagging gate hung.
72 gates were hung (a mean lag of 13 ps), the tree stage read -0.088 ns, and its hold repair reported only 32 buffers for +1.8% of area and left -0.006 ns (not examined); global route read -0.207 ns, TNS -53.3 ns, hold -0.028 ns and 737 overflow, against -0.211, -49.9, -0.023 and 772: no gain worth a change.

The ECO stage repaired the extracted block (-0.309 ns) with 1,000 new cells and 1,433 resized ones, to an estimate of -0.072 ns on the FIFO gates' enables and -0.004 ns of hold.
Its new global route overflowed by 1,108, against 772 at the routing stage, and its first routing pass went from 26,940 violations to 225 in seven rounds, where the routing stage's capped rounds had ended at 1,696.
Extracted, the block then reads -0.196 ns, now on the serializer's loop from ``u_serializer.pending`` to itself (``pending[241]`` to ``pending[209]``): the lowest pending lane of each bank, its row, the compare of every lane's row against it, and the 256-bit test for the last group, all in one cycle.
That loop, and not the clock, is what the slice's setup now waits on.
Its second and third passes freed the nets of the violations left before them and ended at 158 and 125; the final stage then wrote the slice's first final database since run flow-2 (-0.197 ns, hold -0.011 ns, 125 routing violations).
Sign-off on it is run signoff-8 (SIGNOFF FAIL: -0.197 ns, hold -0.009 ns, 34 shorts, 7.41% IR drop; runs/signoff-8.rst).

Front end
---------

Its stages to detailed routing are flow-8's (29 violations, -0.023 ns and hold -0.037 ns at FF on the extracted block, 61 slew misses).
The ECO stage was run six times in this run, each version mending the fault that the one before showed:

.. list-table::
   :header-rows: 1

   * - ECO stage as run
     - Repair
     - Global route before the routing passes
     - First routing pass
   * - incremental global route, every signal wire destroyed at the first pass
     - 385 added (372 hold buffers), 119 resized
     - incremental, with overflow (``GRT-0115``)
     - 21,208, 8,872, 9,068, 6,904 violations in its first four rounds (stopped)
   * - full global route with the wires in place
     - the same
     - routed only the nets without wires (the top: 1,125 of 23,776)
     - (stopped)
   * - every signal and clock wire destroyed, full global route
     - the same
     - 2,376 overflow (M3 1,321, M5 1,042), y = 80 to 90 um, x = 50 to 110 um
     - (stopped)
   * - clock wires kept, every cell on a clock net locked
     - the same
     - legalization failed (``DPL-0033``: six sized-up scan flops overlap their locked neighbours)
     -
   * - clock wires kept, changed cells free
     - the same
     - 2,150 overflow
     - (stopped)
   * - and 185 collector input buffers made delay cells
     - 211 added (198 hold buffers), 304 resized
     - 995 overflow
     - 15,260, 2,845, 2,105, 1,464, 1,428, 1,403, 1,325 violations in its seven rounds; -0.005 ns, hold -0.007 ns at FF, 6 slew misses on the extracted block

The hold misses come from the collector: its skid registers' gates arrive 33 ps later on global-route wires than at the tree's estimate (skid gates 772 against 805 ps at the slow corner; the other gates 10 to 16 ps later), in the north rows where the collector's 1,147 inputs, their 3,568 tree-stage hold buffers and the skid's 2,290 registers lie.
The hold buffers that the ECO stage adds there, with every unchanged cell locked, landed up to 19.9 um from their pins.

With the delay cells the ECO stage's hold buffers fell from 372 to 198, and the overflow of its global route from 2,150 to 995, but every one of the first pass's 1,325 violations lies in the north-east corner, x = 80 to 110 um and y = 80 to 90 um (830 of them in the 10 um square at x = 90 um), where the overflow is.
The second pass freed the wires of 512 nets named in them and ended at 1,383, and the third freed 555 and ended at 1,432 (3,244, 1,885, 1,634, 1,535, 1,521, 1,462, 1,432 in its rounds): the passes do not converge there.
The final database reads -0.005 ns, TNS -0.015 ns, hold -0.006 ns at FF, 39,636 cells (398 SLVT) and 1,432 routing violations; it was not signed off.

A trial in a clone gave the front end's tree-stage hold repair a margin of 45 ps instead of 5: it inserted 11,291 hold buffers and left -0.186 ns of setup, and was stopped.

Top
---

The top was rebuilt on the partitions' early views of this run (the slice's from its new tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-8
     - flow-9
   * - Placement WNS, hold (ns)
     - -0.089, -0.023
     - +0.091, -0.024
   * - Tree: hold buffers; WNS after repair (ns)
     - 425; -0.251
     - 497; -0.048
   * - Global route WNS, hold (ns), overflow
     - -0.274, -0.028, 0
     - -0.055, -0.027, 0
   * - Detailed routing, violations after each round
     - 8,765 ... 6
     - 9,618, 1,371, 1,032, 37, 5, 5
   * - ECO and final (ns), routing violations
     - -0.209, hold +0.001, 1
     - -0.067 ns, hold -0.021 ns, 0 (first pass: 9,224, 1,037, 674, 11, 0)

With the slice's tree-stage miss on ``bc_in_valid`` smaller, its early view asks less of the broadcast, and the top's placed and routed slack moved by about 0.15 ns.
Its ECO stage with every wire destroyed, clock nets too, routed clean in its first pass (0 violations), but the clock's new wires left the port registers ``lrq_word`` 125 ps apart at FF and hold at -0.047 ns; with the clock's wires kept, hold reads -0.021 ns on the same registers (676 against 775 ps of clock at FF), and setup -0.067 ns on the broadcast from the front end into slice 0.
In the stage's last version the collector step found one candidate at the top (a collector input buffer that was still a BUFx2 after the tree stage) and swapped none.
The top's figures time the partitions by their early views, not their final ones, and the top was not signed off.

Noticed and left
----------------

- The front end's north-east corner is where both its global and its detailed route fail after the ECO stage's edits (the violations name ``col_offset`` nets and the skid's gated clocks). Read on the ECO stage's database, the corner from x = 80 um to the east edge (106.5 um) and y = 78 to 92 um holds 2,102 cells: 719 hold cells, 428 skid registers, 291 input buffers, 109 clock cells and 555 others. 280 of the collector's pins enter it from the north, and the 564 east broadcast pins lie below it on the east edge. A placement that spreads the skid, or a pin order that moves part of the collector west, was not tried.
- The top's ``lrq_word`` port registers sit 100 ps apart in clock at FF, on the long hangs of the top's tree; the ECO stage repairs their hold on estimates, and nothing repairs hold after its full reroute.
- The slice's serializer loop is a one-cycle loop of about 1.1 ns; closing it needs a change of the serializer's RTL, with the bench, mutants and equivalence run again, which this run did not attempt.
- The slice's ECO stage ran with the scripts of ``506bda4``. The collector step of ``4db7eaa`` finds no candidate in a block without collector ports (the slice has none), so the slice's ECO, final and views keys were moved to the new scripts' by hand, as the front end's tree keys were. A make started for the slice's GDS before that re-extracted ``9_route.spef`` and began the ECO stage again, and was stopped; it had deleted the pass-3 routing report (``reports/eco_drc.rpt``) and written nothing else.

