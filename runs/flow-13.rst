flow-13: the serializer's shares on gates of their own, the slice rebuilt, the top's reset budget, far registers and strip repeaters
===============================================================================================================================

Run flow-13 rebuilt the slice from synthesis and the top from synthesis, at the flow's thread counts (slice 8, top 4).
The front end was not rebuilt: its stage keys were moved by hand where the script changes do not reach it (see Scripts and stage keys), and it signed off again on this commit's inputs (run signoff-13).

What changed, and from which report
-----------------------------------

- **Slice serializer** (``0ed64b7``). The eight copies of ``fresh`` that the RTL describes, 32 loads each, had one clock gate and one input, and synthesis merged them into ``u_serializer.fresh[0]`` with 256 loads, whose buffers took 0.14 ns of the worst path in run signoff-11. Each share of 32 lanes now has a gate of its own with the same clock, enable and test enable; synthesis keeps ``fresh[0]`` to ``fresh[7]`` (29,512 cells in sign-off's count, 29,770 before). ``formal/equiv.sh slice_serializer`` proves all 1,316 pairs against the frozen serializer, and ``--break`` leaves 344 unproven.
- **Slice ECO stage** (``b468a26``). Broadcast feedthrough chains more than 15% longer than their straight way get their inner buffers on even steps of that line (at 45 um where the pins lie beside the SRAMs): on flow-12's final slice 114 of 559 chains qualified, up to 343 um against 180. Far clock sinks get a buffer per 30 um box from 50 ps at SS (60 um and 55 ps at the other levels).
- **Slice resize stage** (``b468a26``). The slice gets ``repair_design`` on the extracted wires as the other levels do (19 slew pins in signoff-11); setup repair stays off there.
- **Top** (``31a46e9``, from run signoff-12): the flow's SDC times ``rst_n``'s hold as shift mode does; the tree stage moves a register more than 100 um from its tree buffer to the nearest leaf of its ungated tree; and the repeaters of the tree's hangs on the strip's lane move to five rows 2.16 um apart (runs/signoff-12.rst gives the reports).

A first slice run with repeaters in the channels between the SRAMs
------------------------------------------------------------------

The first slice run of this session also gave every feedthrough whose pins lie beside the SRAMs a repeater in each of the two channels between SRAM columns, so that its wires would run straight over the SRAMs on M5 and M6 (742 repeaters).
It was judged at placement and global route, and stopped in detailed routing:

.. list-table::
   :header-rows: 1

   * - Placement variant (same synthesized netlist)
     - Placed WNS
     - Placement stage's five-round overflow
   * - repeaters on the channels' sides towards the die's centre (the run)
     - -0.001 ns
     - 860; 1,138 after the tree's full global route, with -0.447 ns on global-route wires
   * - repeaters on the channels' west sides (trial, 3 threads)
     - -0.003 ns
     - 864
   * - no channel repeaters (trial, 3 threads)
     - +0.008 ns
     - 84

The overflow sat at the channels' mouths and over SRAM 1 and 3 (M5 462, M6 295), where the SRAMs' read data leave their pins; with the repeaters, the placement stage's estimate used 66% of M6, the only horizontal layer over the SRAMs.
The repeaters were taken out again before the run that follows, and the placement script is the one of ``6d60516``.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Step
     - flow-11 and flow-12
     - flow-13
   * - Synthesis
     - 29,770 cells, one ``fresh`` register
     - 29,512 cells (sign-off's count), eight ``fresh`` registers
   * - Placement
     - -0.074 ns, overflow 145 (five rounds)
     - +0.008 ns, TNS 0, overflow 84; 35,884 cells
   * - Tree
     - -0.066 ns
     - -0.045 ns, hold +0.003 ns
   * - Global route
     - 299 overflow, -0.195 ns
     - 212 overflow, -0.156 ns
   * - Detailed route
     - 
     - 77 violations after three rounds
   * - ECO stage
     - flow-12: -0.139 ns after routing; 358 overflow
     - -0.193 ns on the routed block; 76 feedthroughs straightened (280 buffers), 15 far-sink buffers, 2,983 cells added and 1,536 resized, 266 input hold cells; full global route 265 overflow; first pass 0 violations, -0.142 ns, TNS -13.70 ns, 10 slew misses
   * - Resize stage
     - flow-12: hold only
     - slew and hold: 129 cells added, 646 nets rerouted; passes 1 and 2 each stopped on one pin without access (``DRT-1231``), pass 3 ended with 0 violations; -0.143 ns, TNS -12.04 ns, hold 0.000 ns, 0 slew misses
   * - Final
     - flow-12: -0.086 ns, TNS -5.39 ns, 41,781 cells, 129 SLVT swaps
     - -0.143 ns, TNS -12.04 ns, hold 0.000 ns, 42,014 cells (2,734 SLVT), no swap found, 0 routing violations

Sign-off is run signoff-13 (runs/signoff-13.rst): clock slew (45.5 ps) and electrical now pass, and setup and port-register skew are worse.

What the final slice's paths show
---------------------------------

- The merged ``fresh`` is gone from the worst paths: its buffers now take 0.06 ns where they took 0.14 ns. On the tree of this run, though, the shares' gated branches clock ``fresh`` 73 ps after ``u_fifo.lane_next_slot`` (443 against 370 ps at SS on the ECO stage's routed block), where flow-12's tree had clocked it 105 ps before, and the copies' own loop (``fresh[5]`` to ``fresh[1]``) read -0.165 ns before repair.
- The worst path, -0.133 ns in sign-off, runs from ``bc_in_valid`` to the FIFO entry gates' enables. Those gates' clock pins stand about 150 ps before the mean arrival (274 against 428 ps at SS in the flow), the gated subtree's depth, and the enable's 0.36 ns budget from the port cannot absorb that.
- The same gated branches put the FIFO entry words, port registers behind those gates, 100 ps before the mean (0.294 against 0.394 ns at SS), hence sign-off's port-register skew of 0.101 ns; and hold repair on the inputs that they capture put an HB4xp67 on 48 bc_in ports' nets ahead of the feedthrough, which costs the feedthrough 83 ps (``bc_in_lane_row[29]``, -0.135 ns).
- These three point at the tree stage's hang of the FIFO entry gates, which on this run's routed wires came out early, and at hold cells that belong on the feedthroughs' tap branches. Neither was changed in this run.

Top
---

The top was built from synthesis with the scripts of ``31a46e9``: its floorplan and placement on the slice's early views of this run (written after the slice's tree), and from its tree stage on the partitions' routed views.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-12
     - flow-13
   * - Placement
     - -0.012 ns, 16,877 cells
     - +0.009 ns, 16,859 cells, overflow 0
   * - Tree
     - 
     - five hclk registers moved to nearer leaves (256 to 259 um from their tree buffers before, 48 to 49 um after) and three buffers removed; 131 of the hangs' repeaters moved off the strip's lane; the partitions' hangs miss their targets by -8 to -34 ps at SS and +15 to +58 ps at FF; -0.094 ns and hold +0.003 ns after repair
   * - Global route
     - overflow 333
     - overflow 0, -0.174 ns on global-route wires
   * - Detailed route
     - 4 violations
     - 9 violations
   * - ECO stage
     - +0.001 ns, hold -0.016 ns at FF
     - -0.134 ns on the routed block; 11 far-sink buffers, 324 cells added, 56 resized; full global route overflow 0; first pass 0 violations, -0.144 ns, hold -0.035 ns at FF, 4 slew misses
   * - Resize stage
     - 66 cells added
     - 71 cells added and 4 resized, 266 nets routed again in one pass, 0 violations; -0.145 ns, hold +0.002 ns, 1 slew miss
   * - Final
     - +0.013 ns, hold +0.005 ns, 19,247 cells (183 SLVT)
     - -0.145 ns, TNS -0.172 ns, hold +0.002 ns, 18,939 cells (182 SLVT), 0 routing violations

The setup miss comes through the slice's views: the path runs from the front end's ``bce_valid`` through slice 2's feedthrough to slice 3's ``bc_in_valid`` (runs/signoff-14.rst).
The project's floorplan check (32 items), target check (3 items) and scan shift (12 chains, 0 wrong bits) pass on the final database; on the slice's final database the floorplan check (22 items), the target check (6.5% SLVT) and the scan shift (2 chains) pass.
Sign-off is runs signoff-13 (the slice and the front end) and signoff-14 (the top).

Scripts and stage keys
----------------------

The slice and the top ran every stage with the scripts of this run (the slice from ``b468a26``, the top from ``31a46e9``).
The front end's keys were moved by hand (the moves are logged beside the build):

- place to views, GDS and early views, while ``place.tcl`` carried the channel repeaters: that block acted only on feedthroughs, which the front end does not have; the keys went back once the block was removed;
- ECO, resize, final, views and GDS, for ``eco.tcl`` (the straightening and the far-sink change run only in the slice) and ``resize.tcl`` (the front end runs the same ``repair_design`` and setup repair in the same order as before).

The front end's databases are therefore flow-12's, and its sign-off at this commit (run signoff-13) passes on them.

After the run, ``cts_top.tcl``'s own walk of the clock tree was replaced by ``walk_tree`` in ``clock_hang.tcl``, which lists the same ungated buffer nets in the same order. The tree stage's far-register step, run on this run's top placement with the new script, moved the same five registers to the same leaves in the same order, and removed the same three buffers, as the flow's tree stage had; the top's keys from its tree stage on were moved by hand to the new script's.
