flow-8: the broadcast split, the collector's hold budget and every level rebuilt
==============================================================================

Run flow-8 built every level of the base again in ``build/``, at the flow's thread counts (slice 8, front end and top 4).
Three changes since run flow-7 reach every level:

- the lane split's broadcast fields (193 wires) run at the top of the slice's southern band, and the FIFO word (371 wires) over the SRAMs (commit ``fad573d``, run slice-place-7);
- the front end's ``col_`` inputs carry a -50 ps minimum input delay, so that the front end holds them against the top's clock derates itself (commit ``4b1a467``);
- the ECO stage's setup repair keeps every buffer, since removing one merged two nets that the incremental global route could not follow (commit ``069ddd5``, ``GRT-0013`` in run flow-7).

The global stage's unused hook for a level's own steps was removed in the same commit as the hold budget.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-7
     - flow-8
   * - Placement WNS (ns), overflow
     - -0.003, 1,416
     - -0.001, 577
   * - Tree, after repair (ns)
     - -0.116
     - -0.167
   * - Global route WNS (ns), overflow
     - -0.432, 1,672
     - -0.290, 785
   * - Detailed routing, violations after the first round and at the end of the capped rounds
     - 24,633, 1,540
     - 23,829, 1,196
   * - Extracted routed block (ns)
     - -0.409
     - -0.375
   * - ECO stage
     - stopped in setup repair (``GRT-0013``)
     - repair done; each routing pass stopped on a pin without access (``DRT-1231``)

The split cut the overflow by half at every stage, but the detailed router's counts after the first rounds barely moved, so most of its violations are local and not from the global route's overflow.
The tree stage is now worse, on a new path from ``bc_in_valid`` to the FIFO's clock gates (-0.167 ns): hold repair at the tree put an 80 ps delay cell (``HB4xp67``) on that input, whose other fanout holds the lane split's and the count's registers, and the gates' clock pins lie 140 ps ahead of the registers' mean.
On global-route wires the worst path is the serializer's loop from ``u_fifo.head_copy`` to ``u_serializer.pending`` (-0.290 ns), where the launching register's clock is 92 ps later than the capturing one's: the free registers' tree reads 431 ps, and the gated ones' 339 ps, where the tree stage had 380 ps for the free registers.

The ECO stage's setup repair no longer crashed. The stage added 1,128 cells and resized 1,489, and wrote its database.
Each of its three routing passes then stopped on a register pin without an access point::

    [ERROR DRT-1231] Pin u_fifo.g_entry\[2\].word\[203\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_fifo.g_entry\[1\].word\[252\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_fifo.g_lane_slot\[1\].lanes\[18\]$_DFF_P_/D does not have access point

The last pass fails the stage, so the slice again has no final database.
The three pins differ, so the cause is where the ECO's legalization leaves the changed registers, which was not examined.

Reading the routing passes' script showed a fault of its own: it reads the nets of each violation from the report as a Tcl list, which drops the backslashes of escaped names such as ``completion\[2\].u_relay...``, so ``findNet`` misses those nets and their wires stay.
At the top one violation stayed through all three passes for that reason (``wires of 0 nets in 1 routing violations destroyed``).
Commit ``847f69d`` splits that line on spaces instead.
Run again by hand on a copy of the top's ECO database, its second pass freed the net (``wires of 1 nets in 1 routing violations destroyed``, against 0 before), and the router's five rounds went from 14 violations to 1, the same M3 spacing, with the new wire end 13 nm below slice 2's south edge.
That last violation therefore lies between a top wire and the slice's abstract at its edge, which was not examined further.
The fix changes the ECO stage's key at every level, so the databases of this run predate it.

Front end
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-7
     - flow-8
   * - Placement WNS, hold (ns)
     - 0.002, -0.001
     - 0.002, -0.049
   * - Tree, after repair (ns)
     - 0.003, 0.004
     - 0.008, 0.002
   * - Global route WNS, hold (ns), overflow
     - -0.013, -0.001, 0
     - -0.027, -0.043, 0
   * - Detailed routing, violations after the capped rounds
     - (not recorded)
     - 29

The -50 ps budget shows as -0.049 ns of hold at placement, and the tree stage repaired it.
The ECO stage then added 372 hold buffers, most of them in the front end's north 25 um where the collector's inputs enter, resized 143 cells, and routed 1,115 nets again; its first routing pass ended with 4,156 violations and read -0.344 ns on the extracted block, and its second freed the wires of 1,504 nets and ended with 4,564 violations and -0.345 ns.
In run flow-7 the same stage rerouted 352 nets and its second pass was clean; why the router does so much worse here was not examined.
The third pass was still running when this record was written.

Top
---

The top was rebuilt on the partitions' early views of this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-7
     - flow-8
   * - Placement WNS, hold (ns)
     - +0.087, -0.037
     - -0.089, -0.023
   * - Tree: hold endpoints, hold buffers
     - 1,789, 2,217
     - 736, 425
   * - Global route WNS (ns), overflow
     - -0.050, 27,105
     - -0.274, 0
   * - ECO and final (ns), routing violations
     - not routed
     - -0.209, hold +0.001, 1

With the front end holding its collector inputs, the top's hold repair at the tree needs 425 buffers instead of 2,217, and global routing has no overflow.
The top's remaining setup misses are the broadcast into the far slices (``u_frontend`` to ``u_slice3``, ``u_slice0``), whose setup time in the slice's view carries the slice's own miss on ``bc_in_valid`` above, and a completion gate enable (-0.040 ns at global route).
Detailed routing went from 8,765 violations to 6 in its five rounds, and the ECO stage's passes left one, an M3 spacing between a completion relay wire and slice 2's south edge, which they never freed for the reason given above; freed by the fixed script, it came back in the same place.
The top's final figures time the partitions by their early views, not their final ones, and the top was not signed off.
