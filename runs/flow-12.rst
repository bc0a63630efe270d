flow-12: the resize stage, far clock sinks on their leaf's input, and the top's grid and tree
=============================================================================================

Run flow-12 rebuilt the front end and the slice from their ECO stages and the top from its floorplan, at the flow's thread counts (slice 8, front end and top 4).
It answers the items that run signoff-10 left open (runs/signoff-10.rst), each at the cause read in the reports and databases named below.

What changed, and from which report
-----------------------------------

- **Front-end hold** (-3.5 ps at FF, ``col_opcode[1]`` to ``u_skid.slot1[1137]``, behind the HB4xp67 that the ECO stage had put beside the two skid registers for slew). ``input_hold_cells`` left every path through a delay cell to hold repair, because extra loads on a collector input's own delay cell, which drives a long net, broke the slew limit in flow-11. The load-side delay cells drive a few pins beside them, so their paths now get the HB1xp67 too (``bcf836a``).
- **Front-end port-register skew** (62.6 ps against 55.6 at ``u_broadcast_west.lane_row[98]``). Its far-sink BUFx4 hung on the leaf net, 71 um from the leaf's BUFx12, and its clock arrived 54 ps after the leaf's output (358.4 against 304.6 ps at SS on flow-11's final database). ``clock_far_sinks`` now drives the buffer from the leaf buffer's input net, so the far pin keeps its siblings' latency, and groups a net's far pins into boxes of at most 60 um, each with its own buffer (``054f926``; at the top one buffer had served pins in the strip and in the north margin, 230 um apart).
- **Wires that the ECO stage had not drawn.** The ECO stage routes every net again after its repairs, and on flow-11's final slice 34 pins missed the slew limit and a register drove 26 fF at 263 ps of slew on a setup path (``u_decode_stage.compare_bank_row[78]``, -0.061 ns into ``u_hazard.bank_lanes``). A new stage, ``resize.tcl``, repairs slew, setup and hold once more on the last routing pass's extraction, legalizes the changes as the ECO stage does, destroys only the wires of the nets that reach a changed or moved cell, and routes those in up to three passes (``bcf836a``). The ECO stage's record, legalization and touched-cell steps moved to ``eco_edit.tcl``, which both stages use.
- **Top IR drop** (11.16% on VSS at y = 11.9 um under slice 0). Every pin above 20 mV in sign-off's voltage map lay on one rail, the strip's top VSS rail at y = 11.88 um, 0.216 um below the partitions. That rail had 16 M2-M5 via stacks where every other rail has 170, since the partition grid's halo of 0.2 um ended at 11.896 um and pdngen dropped each via that reached it. pdngen trials on the top's pin database kept every stack at a halo of 0.1 um, and the drop recomputed with sign-off's own IR script and the stacks added read 1.51% (an estimate, not a sign-off run). The top's partition grid now keeps 0.1 um (``ef58b46``); the same fault had left the first VDD rail above the partitions with 17 stacks.
- **Top port-register skew** (0.166 ns against 0.056, 198 of 340 clk port registers, all ``lrq_*`` at the east edge). The tree stage estimated clock wires at M5's resistance, and on that estimate each of the 17 east clusters' own 950 um repeater chains came out on target; routed, they came 93 to 210 ps later, and 32 ps apart from one another. At twice M5's resistance the estimate of flow-11's tree came within 2 ps of the routed registers' mean at SS and FF. ``cts_top.tcl`` now estimates clock wires at that resistance, gives each east cluster a buffer and hangs the 16 buffers as one item on a shared trunk at a 50 um repeater step, and counts 0.75 ps per um for the root chain (``cfefa57``). On flow-11's placement the tree stage's own estimate put every clk port register within 55.6 ps of the mean at SS, TT and FF (-28.7 to +17.5 ps at SS, against -31.2 to +126.5 with the old script).
- **Top hold on the partitions' views** (-0.026 ns in the flow, -0.038 ns in sign-off). The views written after the partitions' trees put their clock to output 25 to 37 ps (median) later at FF than the routed blocks' views (slice 25.7, front end 31.2 ps at FF, 26.2 and 37.0 ps at SS), so a top tree balanced to them is off by that much. The top now reads the routed views from its tree stage on and waits for them; its floorplan and placement still read the early views (``e2b7fb3``).

Front end
---------

The front end ran from its ECO stage with the scripts of ``bcf836a``; its earlier stages are flow-11's, with keys moved by hand (see Scripts and stage keys).

.. list-table::
   :header-rows: 1

   * - Step
     - flow-11
     - flow-12
   * - Routed block, extracted
     - -0.020 ns, hold -0.012 ns at FF, 73 slew misses
     - the same database
   * - ECO stage
     - far-sink buffer on the leaf net; no input hold cell; 170 added, 174 resized
     - far-sink buffer driven from ``clknet_0_u_broadcast_west.field_clk_copy15``; HB1xp67 before ``u_skid.slot0[1137]`` and ``slot1[1137]``; 173 added, 162 resized
   * - Routing passes
     - 0 violations; -0.064 ns, then 0.000 ns after the col_valid delay cell became a BUFx4
     - 3 violations, then 0; -0.059 ns (``col_valid`` through its load-side HB4xp67 to the skid's gate enables), the third pass keeping that cell for hold
   * - Resize stage
     - (none)
     - 4 Vt swaps and 1 size-up on that path, 2 hold buffers, 1 input hold cell (``u_skid.head_valid``); 27 nets routed again, 0 violations; -0.000 ns, hold +0.005 ns at FF
   * - Final
     - +0.009 ns, hold +0.004 ns; 38,548 cells (407 SLVT)
     - +0.008 ns, hold +0.005 ns; 38,554 cells (410 SLVT), 0 routing violations

The second routing pass was ended by mistake 9 minutes in, by a kill meant for a trial session of the resize stage on flow-11's front end; it was run again by hand with the flow's own commands for the second and third passes, and the stage's stamp was then touched, so the database is the one the flow would have written.
The project's floorplan check (12 items), target check (1.1% SLVT) and scan shift (2 chains) pass on the final database.
Sign-off is run signoff-11 (runs/signoff-11.rst): SIGNOFF PASS.

Slice
-----

The slice ran from its ECO stage with the scripts of ``bcf836a`` (its ECO session) and later ones (see Scripts and stage keys); its earlier stages are flow-11's.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-11
     - flow-12
   * - Routed block, extracted
     - -0.195 ns (global route), -0.193 ns extracted
     - the same database
   * - ECO stage
     - 13 far clock sinks buffered on their leaf nets; 189 input hold cells; 2,382 added, 1,145 resized; overflow 338
     - 13 far clock sinks, driven from their leaves' inputs; 190 input hold cells; 2,368 added, 1,112 resized; overflow 358
   * - Routing passes
     - 30, 4, 0 violations; -0.136 ns, hold -0.018 ns at FF, 34 slew misses
     - 24, 1, 1 violations; -0.139 ns, hold -0.019 ns at FF, 19 slew misses
   * - Resize stage
     - (none)
     - hold only: 76 hold buffers and 43 input hold cells, 470 nets routed again, 0 violations; -0.139 ns, hold +0.004 ns at FF
   * - Final
     - 437 SLVT swaps; -0.066 ns, TNS -6.731 ns, hold -0.018 ns; 41,676 cells (2,495 SLVT)
     - 129 SLVT swaps; -0.086 ns, TNS -5.387 ns, hold +0.004 ns; 41,781 cells (2,159 SLVT), 0 routing violations

The resize stage first ran with the full repair of slew, setup and hold.
With the ECO stage's 80 um wire limit it found 491 routed nets longer, buffered all of them (511 buffers), and took the block from -0.139 to -0.193 ns before its setup repair; that session was stopped, and the limit taken out (``9d09d24``).
Without it, setup repair reached -0.031 ns on its estimates (1,413 cells resized, 362 added, 55 input hold cells), the legalizer moved 1,574 unchanged cells beside them, and 7,453 nets had to be routed again.
The first routing pass stopped on a pin without access (``DRT-1231``) after two rounds, the second started that route again (45,991 violations after its first round, 6,664 after its sixth) and ended with 6,000 violations, -0.221 ns, TNS -18.0 ns and 65 slew misses, and the run was stopped in its third pass.
In the congested slice, a repair of that size costs more on the new wires than it gains, so the slice's resize stage now repairs hold only (``d259218``), and its slack stays with the ECO stage and the final swaps.
The final stage's swaps stopped after 129 cells, where flow-11's took 437: each round swaps one cell of the worst path that no round has tried, and the loop ends at the first round that finds none to keep, which came earlier on this block's paths; that limit of the swap loop was not changed in this run.
The project's floorplan check (22 items), target check (5.2% SLVT) and scan shift (2 chains) pass on the final database.
Sign-off is run signoff-11.

Top
---

The top's floorplan, grid and placement ran again with the scripts of ``054f926``, since its floorplan key follows the partitions' early views, whose keys the scripts' changes moved.
Its placement is flow-11's to the cell (-0.012 ns, hold -0.011 ns, 16,877 cells), and its new grid keeps all 170 M2-M5 via stacks on the strip's VSS rail at y = 11.88 um and on every other rail (counted on ``4_pdn.odb``; 16 in flow-11).
Its tree stage, with the scripts of ``d259218`` and the partitions' routed views of this run, hung the east clusters on one trunk (19 repeaters, against 175 for the 37 other hangs and about 389 in all before), and read the top's registers at a mean of 945 ps (slow) and 587 ps (fast) on the corrected estimate; the partitions missed their targets by -36 to -17 ps at the slow corner and +15 to +58 ps at the fast one, and the east trunk by -16 and +28 ps.
After its repair the stage read +0.018 ns and +0.003 ns of hold; on global-route wires -0.020 ns and -0.084 ns of hold, with an overflow of 333 (378 in flow-11).

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-11 (early views)
     - flow-12 (routed views from the tree on)
   * - Detailed routing, violations after the last round
     - 1
     - 4
   * - Routed block, extracted
     - 
     - -0.039 ns, hold -0.022 (SS) and -0.035 ns (FF), 99 slew misses
   * - ECO stage
     - 22 far clock sinks buffered; 549 added, 98 resized; overflow 166
     - 28 far-sink buffers (one per 60 um box); 334 added, 59 resized
   * - First routing pass
     - 0 violations, 9 slew misses
     - 0 violations; +0.001 ns, hold +0.007 (SS) and -0.016 ns (FF), 8 slew misses
   * - Resize stage
     - (none)
     - 66 cells added and 4 resized, mostly for hold; 298 nets to route again

The resize stage's first routing pass was still running when this record was written (1,279 violations after its first round), so the top's final database, its GDS and its sign-off do not belong to this run yet.

Scripts and stage keys
----------------------

The scripts changed seven times during the run (``bcf836a``, ``e2b7fb3``, ``ef58b46``, ``054f926``, ``cfefa57``, ``9d09d24``, ``d259218``).
A stage's key hashes its scripts' content, so the keys of the partitions' stages that a change did not reach were moved by hand to the new content each time:

- at ``bcf836a``, the partitions' place, tree, global and detailed route and early-view keys: ``clock_hang.tcl``'s changed procedures (``input_hold_cells``, ``clock_far_sinks``) are called only by the ECO and resize stages;
- at ``054f926``, the partitions' grid, global-placement, place, tree, routing and early-view keys: the grid change is in the top's partition branch of ``pdn.tcl``, and ``clock_far_sinks`` is called only by the ECO stage; also the slice's ECO key, whose stage ran with ``bcf836a``'s ECO session, since each of the slice's 13 far-sink nets fits one 60 um box (the widest 51.9 x 55.1 um, counted on its ECO database), so the grouping leaves its ECO stage as it was;
- at ``9d09d24`` and ``d259218``, the front end's resize, final, view and GDS keys: both changes are in the slice's branch of ``resize.tcl``.

The ECO stage's routing passes source ``clock_hang.tcl`` when they start, and some of them started after ``054f926``; they call none of its changed procedures.
The front end's ECO stage was finished by hand after its second pass was ended by mistake (see Front end).
At ``d259218``, ``make`` finds nothing to do for either partition, and the top's stages from its tree on run with the scripts of that commit.
