flow-10: the front end's collector delay cells at the tree stage
=================================================================

Run flow-10 built the slice again from synthesis, with the restructured serializer (runs/serializer-1.rst), the front end from its tree stage and the top from its floorplan, at the flow's thread counts (slice 8, front end and top 4).
Its changes since run flow-9:

- the slice's serializer: the lowest lane's row from a tree of two-way selects, and the lanes in two registers with a ``fresh`` flag (commit ``42ec3fc``);
- the tree stage makes the front end's collector input buffers HB4xp67 delay cells before hold repair, where hold misses and 100 ps of setup remain, with the procedure that the ECO stage used (``collector_delay_cells`` in ``clock_hang.tcl``, commit ``62405f7``);
- the ECO stage makes such a delay cell a BUFx4, which has its width, where it misses setup and hold holds at both corners, first on the routed block's extraction and, in its later routing passes, on the extraction of the pass before, whose two nets it then routes again (commit ``bc0f0d3``);
- the final stage swaps the LVT logic cells of the worst path below a 5 ps margin to their SLVT twins, one a round, where hold still holds (commit ``902add7``), timed on the last routing pass's extraction (commit ``63cc3bd``).

Where each level was built:

- The slice was built as trial 3 of runs/serializer-1.rst, in a clone of ``ea7910b`` outside ``build/`` with the new serializer, from synthesis to its final database, and then copied into ``build/``. Its synthesis to placement keys are this commit's. Its tree, global-route, detailed-route and ECO keys were moved by hand to this commit's scripts, which differ from ``ea7910b``'s there only in steps that find nothing in the slice: the collector steps of the tree and ECO stages (the slice has no collector port: ``cts: 0 of 0 collector input buffers made delay cells`` in trial 2, built in ``build/``), and the later routing passes' collector check, which runs only after a clean pass (the slice's third pass came after a clean second one, and found nothing to route). Its final, views and GDS stages ran in ``build/`` with this commit's scripts.
- The front end's tree, routes and ECO stage ran in ``build/`` with the scripts of ``bc0f0d3``, and its final, views and GDS stages with those of ``63cc3bd``. A first ECO stage with the scripts of ``62405f7`` ended at -0.017 ns (below).
- The top ran in ``build/`` on the partitions' early views: the slice's of run flow-9 (frozen serializer) and the front end's of this run. Its ECO stage ran with the scripts of ``62405f7`` and its later passes and final stage with later ones, so its keys do not match this commit's, and its figures are of the partitions' early views, not their final ones.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-9 (frozen serializer)
     - flow-10
   * - Synthesized cells
     - 28,347
     - 29,774
   * - Placement WNS, TNS (ns); cells
     - -0.001, -0.001; 34,814 (flow-8's placement)
     - -0.074, -2.3; 36,253
   * - Tree before and after repair (ns); hold buffers
     - -0.245, -0.113; 1,801
     - -0.126, -0.075; 13
   * - Global route WNS, TNS (ns); overflow
     - -0.211, -49.9; 772
     - -0.233, -17.3; 320
   * - Detailed routing, violations after each round
     - 24,422, 8,352, 7,420, 1,696
     - 19,791, 3,750, 3,048, 189
   * - Extracted routed block (ns)
     - -0.309
     - -0.255, TNS -21.2
   * - ECO stage: repair; full global route overflow
     - 1,000 added, 1,433 resized; 1,108
     - 637 added, 1,177 resized; 371
   * - ECO stage: routing passes
     - 225, 158, 125 violations
     - 16 (21,597 ... 16 in seven rounds), then 0 (142, 30, 28, 21, 21, 0); the third had nothing to route
   * - Final
     - -0.197 ns, TNS -51.5 ns, hold -0.011 ns, 38,909 cells (2,456 SLVT), 125 routing violations
     - -0.129 ns, TNS -5.389 ns, hold -0.006 ns, 39,902 cells (1,895 SLVT), 0 routing violations; no SLVT swap (its worst path had no LVT logic cell whose swap kept hold)

Its worst path on the final database runs from ``u_serializer.fresh`` through the select tree, the compare and the last-group test to the FIFO's pointers (``u_fifo.lane_next_slot``, -0.129 ns); its worst hold, -0.006 ns, is on ``bc_in_lane_row[114]`` into the FIFO words.
Sign-off on it is run signoff-9 (runs/signoff-9.rst): routing, drc and lvs now pass, and setup, hold, the feedthrough's output setup, clock slew and port-register skew, pin slew and IR drop stay open.

Front end
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-9 (flow-8's tree and routes)
     - flow-10
   * - Tree: hold endpoints, hold buffers; WNS and hold after repair (ns)
     - 2,777, 3,568; +0.008, +0.002
     - 2,651, 2,521 (1,146 collector input buffers made delay cells first); +0.008, -0.001
   * - Global route WNS, TNS, hold (ns); overflow; wire (um)
     - -0.027, -0.081, -0.043; 0; 396,658
     - -0.035, -0.094, -0.006; 0; 381,754
   * - Detailed routing, violations after each round
     - 29 at the end
     - 10,904, 1,408, 822, 16
   * - ECO stage: repair
     - 211 added (198 hold buffers), 304 resized; 185 collector buffers made delay cells
     - 134 added, 144 resized; the other 24 collector buffers made delay cells
   * - ECO stage: full global route overflow; wire (um)
     - 995
     - 0; 375,507
   * - ECO stage: first routing pass, violations after each round
     - 15,260 ... 1,325
     - 11,176, 1,048, 409, 8, 0
   * - Extracted after the first pass (ns)
     - -0.005, hold -0.007 at FF
     - -0.017 (TNS -0.066), hold +0.005 at FF, no slew miss
   * - Final stage
     - -0.005 ns, hold -0.006 ns, 1,432 routing violations
     - +0.005 ns, TNS 0, hold +0.005 ns, 38,512 cells (409 SLVT), 0 routing violations

The delay cells took 1,047 buffers out of the tree stage's hold repair.
Read on the global route's database in bins of 5 um, the cell area in the row band at y = 80 to 85 um fell from 60 to 92% to 58 to 72% of the bin, while the top band (y = 85 to 95 um) stayed at 74 to 101%.
The ECO stage's legalizer still moved 14,222 unchanged cells, but its global route now has no overflow, and its first routing pass ended clean.

Its one miss after that pass is ``col_valid``: the tree stage made its input buffer a delay cell on the estimate, and on routed wires the cell, ahead of the 64 skid gate enables that ``col_valid`` drives, took 163 ps and missed setup by 17 ps (``col_valid`` to ``u_skid.u_slot0_gate.u_icg_copy27/ENA``).
A session on the final database that swapped the cell gave, at its output pin: HB4xp67 -16.7 ps setup and +60.0 ps hold; BUFx4 +122.9 and +7.6; HB3xp67 -0.2 and +51.5.
The ECO stage therefore gained the BUFx4 swap; at its start, on the routed block's extraction, the cell still met setup and nothing was swapped, and its second routing pass, on the first pass's extraction, swapped it (hold held) and routed its two nets in six rounds (1 violation, then 0).
The block then read -0.009 ns, on two endpoints from ``u_skid.read_select[17]`` to ``u_broadcast_east.entry``, and the final stage's SLVT swaps (three cells on that path) brought it to +0.005 ns, hold +0.005 ns, on the same wires.
The final stage of ``902add7`` extracted the block before writing it, to time the swaps. The extraction rewrites each net's wire in its own order: the DEF written after it held 13.6 MB of nets against 34.4 MB, its GDS was 49.8 MB against 54.0 MB, and a sign-off run on it failed one of its seven lvs items, where the run on the GDS written before had passed all seven (that run was stopped after its lvs, to rebuild). With ``63cc3bd`` the swaps are timed on the last routing pass's extraction, and the block, its GDS (54.0 MB) and its figures are as before the change, with the same three swaps.
Sign-off on it is run signoff-9 (runs/signoff-9.rst): SIGNOFF FAIL on two items, hold -0.0048 ns at FF on ``col_valid`` into ``u_skid.head_valid`` (the BUFx4 took the delay cell's 60 ps of hold margin down to less than the estimate's 7.6 ps), and a clock slew of 61.7 ps against 60 at one pin; its lvs, drc, routing, IR, electrical and 21 other checks pass.

Top
---

The top was rebuilt on the partitions' early views: the slice's of run flow-9 and the front end's of this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-9
     - flow-10
   * - Placement WNS, hold (ns); cells
     - +0.091, -0.024
     - +0.093, -0.024; 16,389
   * - Tree: hold buffers; WNS, hold after repair (ns)
     - 497; -0.048
     - 570; -0.050, +0.003
   * - Global route WNS, hold (ns), overflow
     - -0.055, -0.027, 0
     - -0.050, -0.032, 0
   * - Detailed routing, violations after each round
     - 9,618 ... 5
     - 8,537, 1,249, 882, 24, 2, 2
   * - ECO stage
     - 
     - extracted -0.110 ns, hold -0.063 ns at FF; 527 added, 83 resized; first pass 9,412, 930, 600, 8, 1, 1, 0
   * - Final (ns), routing violations, cells
     - -0.067, hold -0.021, 0
     - -0.022, hold -0.014 at FF, 0; 18,501 (86 SLVT)

The top's worst setup path is the front end's ``col_valid`` miss seen through its early view (``col_valid`` to ``u_frontend``, -0.022 ns), which that view took from the front end's tree stage, with the delay cell in place; its worst hold, -0.014 ns at FF, is between the port registers ``lrq_lanes[7]`` and ``lrq_lanes[15]``.
The top's figures time the partitions by their early views, not their final ones, and the top was not signed off.

After the run, the collector check that the ECO stage and its later routing passes each carried was made one procedure (``collector_buffers_for_setup`` in ``clock_hang.tcl``), with the same behaviour (on the front end's first final database of this run it makes ``input5820``, ``col_valid``'s cell, a BUFx4, as the stage's own loop did). Since ``clock_hang.tcl`` and both ECO scripts are in the tree and ECO stages' keys, the slice's and the front end's keys from the tree stage on were moved to the new scripts by hand; nothing was rebuilt.
