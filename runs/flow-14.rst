flow-14: the FIFO's slot gates on registers, the feedthroughs spared by hold repair and sized for their wires, hangs on their best nets
====================================================================================================================================

Run flow-14 rebuilt the slice from synthesis and the top from synthesis, at the flow's thread counts (slice 8, top 4), with the RTL of ``ed72f85`` and the scripts of ``bbb8655``.
The front end was not rebuilt: its stage keys were moved by hand (see Scripts and stage keys), and its databases are flow-12's.

What changed, and from which report
-----------------------------------

Each change answers a cause read from the final slice of run flow-13 and its sign-off, run signoff-13:

- **FIFO slot gates** (``ed72f85``). The enables ``bc_valid & write_slot[slot]`` of the entry and lane slots' clock gates missed setup by 0.133 ns at SS from the ``bc_in_valid`` port. The slot at the write pointer now loads the bus in every cycle unless the FIFO is full (``count[2]``), so the enables come from registers alone. ``formal/equiv.sh slice_fifo`` proves the FIFO equal to its frozen version (doc/verification.rst), and a copy without the full test fails it.
- **Hold repair spares the feedthroughs** (``bbb8655``). Hold repair buffers a path at its first driver whose loads miss, and on an input path that is the port: flow-13's tree stage put an HB4xp67 (83 ps at SS) on 102 bc_in ports' nets, ahead of the feedthrough. The slice's tree, ECO and resize stages now keep every net from a bc_in port to its bc_out port untouched during hold repair, so the delay goes behind the tap buffers and the logic. On flow-13's tree database with those cells removed, the repair took hold from -8.3 ps to +5.0 ps with 84 cells, none on a chain.
- **Feedthrough repeaters** (``bbb8655``). In the ECO stage every feedthrough buffer but the one at the bc_out pin becomes at least a BUFx6f: flow-13's ``bc_in_lane_row[152]`` spent 124 ps in its BUFx2 port buffer's first 52 um.
- **Hangs on their best net** (``bbb8655``). The tree stage's hang of a clock pin ends on the tree net whose measured arrival came nearest its target. In flow-13 the sixth round moved ``u_fifo.g_entry[1].u_gate.u_icg_copy3`` on an estimate, unmeasured, to the root net 55 um away, and its 47 registers came 100 ps early: sign-off's port-register skew of 0.101 ns.
- **Top root chain** (``bbb8655``). The 24 delay buffers at the top's clock pin stand in a block of four columns 6 um apart and rows 3.24 um apart instead of at one place, where they and the hangs' first repeaters gave 1.11% of VSS drop in run signoff-14.

A first slice run on another form of the full test
--------------------------------------------------

The first slice run of flow-14 wrote the full test as ``count == 3'd4``.
Synthesis then gave 30,695 cells and 4,521.4 um2 (flow-13: 29,512 and 4,362.5), most of the difference in cells that the change does not touch (424 more XOR2x2, 202 more OR4x1), and the outline came out 184.248 um wide, 17,378 um2 against the 17,100 um2 goal.
Scratch syntheses of the same flow on the unchanged RTL and on ``count[2]``, which is the same test since the count never exceeds 4, gave 29,516 and 29,647 cells (on one thread, where the flow's synthesis runs on eight); the run was stopped after its global route and the RTL takes ``count[2]``.
On that netlist the flow's own synthesis gave 29,556 cells and 4,347.6 um2, and the slice is 179.496 um wide (16,930 um2).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Step
     - flow-13
     - flow-14
   * - Synthesis
     - 29,512 cells, 179.928 um wide
     - 29,556 cells (4,347.6 um2), 179.496 um wide, 41.0%
   * - Placement
     - +0.008 ns, TNS 0, overflow 84; 35,884 cells
     - -0.046 ns, TNS -1.32 ns, overflow 121; 35,959 cells; the worst paths are the serializer's loop (``u_serializer.fresh[7]`` to ``u_fifo.lane_next_slot``)
   * - Tree
     - -0.045 ns, hold +0.003 ns
     - 24 of 144 gates hung later, four hung pins put back on their best measured nets; hold repaired with the 2,116 feedthrough nets kept; -0.093 ns, TNS -3.52 ns, hold -0.004 ns
   * - Global route
     - 212 overflow, -0.156 ns
     - 276 overflow, -0.551 ns on global-route wires, at feedthroughs whose 180 um wires the ECO stage buffers (``bc_in_lane_row[37]``); -0.184 ns on the serializer's loop
   * - Detailed route
     - 77 violations after three rounds
     - 197 violations after three rounds
   * - ECO stage
     - -0.193 ns on the routed block; 76 feedthroughs straightened; first pass 0 violations, -0.142 ns
     - -0.367 ns and 298 slew misses on the routed block; 103 feedthroughs straightened (387 buffers), 1,403 feedthrough buffers made BUFx6f, 26 far-sink buffers, 181 input hold cells, 2,619 cells added and 1,531 resized; full global route 359 overflow; passes of 41, 1 (a pin without access) and 0 violations; -0.119 ns, TNS -13.77 ns, hold -0.041 ns at SS and -0.031 ns at FF, 11 slew misses
   * - Resize stage
     - 129 cells added; -0.143 ns, hold 0.000 ns, 0 slew misses
     - 516 cells added, 2,543 nets routed again in one pass, 0 violations; -0.133 ns, TNS -17.27 ns, hold +0.005 ns at SS and -0.005 ns at FF, 31 slew misses
   * - Final
     - -0.143 ns, TNS -12.04 ns, hold 0.000 ns, 42,014 cells (2,734 SLVT)
     - 94 SLVT swaps; -0.094 ns, TNS -14.60 ns, hold -0.005 ns, 41,844 cells (2,095 SLVT), 0 routing violations

The floorplan check (22 items), the target check (5.0% SLVT) and the scan shift (2 chains, 0 wrong bits) pass on the final database.
Sign-off is run signoff-15 (runs/signoff-15.rst).

What the final slice's paths show
---------------------------------

- The FIFO's gate enables are gone from the failing paths, and so is port-register skew: 50.8 ps at SS against 55.6 (100.6 ps in signoff-13).
- The feedthroughs went from -0.135 ns (110 outputs) to -0.061 ns (19 outputs, ``bc_in_valid`` to ``bc_out_valid`` the worst).
- The serializer's loop is the worst path again, -0.094 ns from ``u_serializer.fresh[1]``: on the tree stage's estimate the shares' gated registers were clocked 44 ps after ``u_fifo.head_copy`` (403 against 359 ps at SS on global-route wires), and ``fresh[1]``'s buffers drive its share's AO21 gates over a wire that took 154 ps.
- ``u_decode_stage.compare_bank_row`` to ``u_hazard.bank_lanes`` misses by 0.093 ns behind a NOR2x1 that drives 29.9 fF at 0.386 ns of slew, one of 31 nets over the slew limit: the resize stage repairs slew once, before its routing pass, and that pass's own timing read 31 misses that no later stage repairs.
- Hold at the FIFO's entry words misses by up to 16 ps at FF from ``bc_in_lane_row[149]``, whose word's clock comes 66 ps after the input delays' reference register. The flow's final database read -0.005 ns of hold at FF, at an SRAM's write data; hold repair keeps a 5 ps margin on the flow's own extraction.

Top
---

The top was built from synthesis with the scripts of ``bbb8655``: its floorplan and placement on the slice's early views of this run, and from its tree stage on the partitions' routed views.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-13
     - flow-14
   * - Synthesis and outline
     - 914.274 x 108.840 um
     - 11,499 cells; 912.546 x 108.840 um (8.38:1, 99,322 um2)
   * - Placement
     - +0.009 ns, 16,859 cells, overflow 0
     - -0.002 ns, TNS -0.003 ns, 16,781 cells, overflow 0
   * - Tree
     - five hclk registers moved to nearer leaves; -0.094 ns and hold +0.003 ns after repair
     - 25 delay buffers at the root in the new block beside the clock pin; four registers moved to nearer leaves and four buffers removed; 130 of the hangs' repeaters moved off the strip's lane; the partitions' hangs miss their targets by -37 to -6 ps at SS and +31 to +41 ps at FF; -0.035 ns and hold +0.004 ns after repair
   * - Global route
     - overflow 0, -0.174 ns on global-route wires
     - overflow 0, -0.115 ns on global-route wires
   * - Detailed route
     - 9 violations
     - 10 violations
   * - ECO stage
     - -0.134 ns on the routed block; first pass 0 violations, -0.144 ns
     - -0.076 ns and 129 slew misses on the routed block; 15 far-sink buffers, 287 cells added and 27 resized; full global route overflow 0; first pass 0 violations; -0.085 ns, hold -0.011 ns at FF, 6 slew misses
   * - Resize stage
     - 71 cells added and 4 resized; -0.145 ns, hold +0.002 ns, 1 slew miss
     - 66 cells added or resized, 191 nets routed again in one pass, 0 violations; -0.085 ns, hold +0.000 ns at FF, 3 slew misses
   * - Final
     - -0.145 ns, TNS -0.172 ns, hold +0.002 ns, 18,939 cells (182 SLVT)
     - -0.085 ns, TNS -0.085 ns, hold +0.000 ns, 18,714 cells (164 SLVT), 0 routing violations

The setup miss is one path through the slices' views: the front end's ``bce_valid`` through slice 2's feedthrough (0.349 ns in its view against the 0.300 ns share) into slice 3's ``bc_in_valid`` (runs/signoff-16.rst).
The project's floorplan check (32 items), target check (3 items; 4.0% SLVT over the unit) and scan shift (12 chains, 0 wrong bits) pass on the final database.
Sign-off is run signoff-16, with ``--only``: its static IR drop is now 0.59% on VDD and VSS, at slice 3, against 1.11% at the clock pin in run signoff-14.

Scripts and stage keys
----------------------

The slice and the top ran every stage with the scripts of ``bbb8655``.
The front end's keys of the stages from placement to its views and GDS were moved by hand to the new scripts' (the moves are logged beside the build): ``clock_hang.tcl``'s changed ``hang_on_tree`` and its new feedthrough and hold procedures are called only in the slice's branches, and ``cts.tcl``, ``eco.tcl`` and ``resize.tcl`` change only those branches, so the front end runs the same commands as before.
The front end's databases are therefore flow-12's, and its sign-off of run signoff-13 stands on them.
