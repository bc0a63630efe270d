Floorplan
=========

Tarland-LSU is laid out as one row of five hardened blocks above a strip of top-level routing and repeaters.
From west to east the row holds the top's west region, slices 0 and 1 (placed MY), the front end, slices 2 and 3 (placed R0) and the top's east region.
The collector's pins lie on the north edge over the front end, and the bank requests leave through the south edge under their slices.
The front end sits in the middle, so the broadcast crosses at most two slices on either side.

The figures below are those that the flow computes from the synthesized netlists.
``flow/scripts/plan.tcl`` holds the fixed figures, and ``flow/scripts/floorplan.tcl`` derives the partition widths from them.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - Outline
     - 868.914 x 108.84 um (7.98:1)
     - 868.914 x 97.956 um
   * - South strip
     - 12.096 um
     - 12.096 um
   * - Partition row
     - 94.32 um
     - 81.36 um
   * - North margin over the partitions
     - 2.424 um, eight rows
     - 4.5 um
   * - West region
     - 35.424 um
     - 35.424 um
   * - East region
     - 12.042 um
     - 12.042 um
   * - Channels between partitions
     - 10.152 um
     - 10.152 um

The partition height follows from the SRAMs.
They sit flush with the north edge, and their lower edge must land on the 2.16 um grid that the 0.27 um rows and the 0.048 um M4 tracks share, so that their M4 pins lie on tracks.
The requirement asks for an outline of about 8:1, and the partition widths follow from the starting utilizations, so the height is the one on that grid that brings the outline nearest 8:1.
At the RTL of the last run that is 94.32 um (7.98:1); 92.16 um gives 8.3:1 and 96.48 um leaves the slice's width to its SRAMs, at 38.1% utilization.
The outline is the strip, the partition row and a north margin of eight full rows for the collector's input buffers.
Taps keep 0.2 um above and below a partition, which leaves every row of the strip and the margin whole (42 rows under the front end, eight above it).
The top's grid keeps 0.1 um there, because at 0.2 um pdngen dropped the via stacks of the rails next to the partitions (the strip's VSS rail at y = 11.88 um kept 16 of its 170), and sign-off read 11.16% of VSS drop along that rail in run signoff-10.
At the SRAM halo of 1.08 um they cut the four lowest rows of the margin, and the tree stage found no site for the collector's buffers and their hold cells in the four that were left.
Revision B removes 10% of the outline's height from the north, and the partition height becomes the next lower value on the same grid.

The strip is 12.096 um, 189 M6 tracks, so that the partitions' M4 and M6 pins land on the top's tracks.
Partition origins lie on a 0.432 um grid and partition widths are 0.432 n + 0.216 um.
A partition placed R0 or MY then keeps its M5 pins on the top's M5 tracks, which is why slice pins on the north and south edges use M5 alone.
The channel is the smallest width of at least 10 um that keeps the next origin on that grid.

Partition sizes
---------------

Each partition is sized from its synthesized standard-cell area at its starting utilization, where utilization is cell area over core area less the SRAMs:

   width = (cell area / utilization + SRAM area) / (94.32 um - 0.54 um)

rounded up to the width grid.
The rows start 0.54 um above the south edge, because pdngen drops every via of a rail that lies on the die edge.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - Cell area (um2)
     - SRAM area (um2)
     - Utilization
     - Width (um)
     - Plan's width (um)
   * - ``lsu_slice``
     - 29,556
     - 4,347.6
     - 6,224.4
     - 41.0%
     - 179.496
     - 166
   * - ``lsu_frontend``
     - 39,338
     - 4,867.5
     - 0
     - 48.0%
     - 108.216
     - 75

The front end's width must also carry the collector's 1,147 signal pins on its north edge.
On M3 and M5, each at every fourth track, they need 98.4 um, less than the area gives.
The front end's area includes 1,879 gates that drive nothing, which keep attributes hold through synthesis; the global stage removes them (``runs/outline-1.rst``), so its placed utilization is lower than its start.
The west region is sized for the top's own logic at 50% of its area over the outline height, with each flop counted at its scan flop's area (1,906.5 um2 against 1,703.3 um2 synthesized).
Sized on the plain flops it was 31.536 um, the swapped logic filled 67% of it against global placement's 60% target, and global placement diverged (``GPL-0305``, run flow-4).
The east region holds only the line-request stage and keeps 12 um.
The slice's counts are those of the floorplan stage of runs flow-14 and flow-15 and the front end's those of run flow-15: the slice's RTL has the serializer restructured after freeze (runs/serializer-1.rst), with a clock gate per share of its lanes since run flow-13, and the FIFO's slot gates enabled from registers since run flow-14, which make it 3.888 um wider than the frozen serializer's 175.608 um (180.360 um in runs flow-11 and flow-12, 179.928 um in run flow-13), and the front end's RTL is that of commit ``5ff2d33``, whose coalescer finds its starting lane itself (1,063 cells more than at ``8c43c43``); the first synthesis of each level is in ``runs/synth-1.rst``.
Synthesis maps the whole slice at once, so a small change moves its area: one form of the FIFO's full test gave 4.5% more cell area and a 184.248 um slice, over the die-area goal (runs/flow-14.rst).
The top's outline follows: 35.424 um of west region, four slices, the front end, four channels of 10.152 um and the 12 um east region give 914.274 x 108.840 um (8.40:1, 99,510 um2, within the 100,000 um2 goal) in run flow-15; it was 912.546 um wide in run flow-14, 914.274 um in run flow-13, 916.002 um in runs flow-11 and flow-12, and 896.994 um in run flow-10, built on the frozen serializer's slice.

Slice
-----

The four SRAMs (``fakeram7_64x256``, 33.25 x 46.8 um, all pins on the west edge on M4) stand along the north edge in two facing pairs.
``flow/scripts/macros.tcl`` finds them by master name and places them in name order:

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
     - Orientation
     - Pins face
   * - ``g_sram[0]``
     - 5.022
     - MY
     - west channel
   * - ``g_sram[1]``
     - 53.460
     - R0
     - west channel
   * - ``g_sram[2]``
     - 88.884
     - MY
     - east channel
   * - ``g_sram[3]``
     - 137.322
     - R0
     - east channel

Their lower edge is at y = 47.52 um.
Each pair shares a channel for the read registers, the SEC-DED logic and the pair's row-set builder, 15.17 um wide, which is what the width leaves after the SRAMs, the edge columns and two halos between the pairs; a channel narrower than 10 um is not used.
A 5.022 um column of rows stays free on the west and east edges, where the buffers of the broadcast pins over the SRAMs go.
With the SRAMs flush with those edges too, the legalizer found no site for those buffers (``runs/slice-place-1.rst``), and a 3.024 um column left four of the 564 buffers of each edge without a site.
A 9.72 um west column drew the west builder's accumulator into it instead of the buffers, and its write word then crossed SRAM 0 (``runs/slice-place-5.rst``).

Every cell keeps 1.08 um from every SRAM.
Taps and end caps get the halo from the tap stage, and the other cells from a full placement blockage over each SRAM and its halo, which stays until the end.
Global placement spreads cells by bin density and leaves some partly over a blockage's edge, so the global stage then moves each such cell by the shortest step that clears every halo, before the scan chains are stitched.
A blockage of twice the halo during global placement instead left 950 cells that the legalizer could not place (``runs/outline-1.rst``).
During global placement each channel carries a partial blockage of 60%, because 520 SRAM pins enter it from either side.
The placement stage deletes the channel blockages before legalization, since the legalizer treats every blockage as hard.
The southern band, 47.52 um tall, holds the rest of the logic above the bank pins.

Track budget
------------

A placed slice needs far more horizontal than vertical wire, and over the SRAMs M6 is its only horizontal layer.
``scripts/track_budget.tcl`` sets the demand of each group of nets against the supply of each layer, in columns cut at the SRAMs' sides, above and below their lower edge:

.. code-block:: sh

   LEVEL=lsu_slice DB=build/lsu_slice/base/6_place.odb OUT=budget.csv \
     openroad -no_init -exit scripts/track_budget.tcl

Demand is each net's pin bounding box, spread evenly over the box.
Groups follow buffers from the ports and SRAM pins: the broadcast, the bank requests, the SRAM read data, the SRAM write data and address, scan, clock, control nets with more than 64 pins, and the rest.
Supply is the track length that the SRAMs' obstructions (M1 to M4) and the straps leave, less the router's derating.
Over each SRAM the broadcast alone asks for 14 to 17 mm of the 17.2 mm that M6 offers at 25% derating.
Until run slice-place-5 one row-set builder drove the write word to all four SRAMs, and it added 8.5 mm over each inner SRAM.
With a builder beside each pair, the horizontal demand over the four SRAMs is 87%, 115%, 118% and 115% of that supply, and below the inner SRAMs the slice's own nets use 84% and 89%, where the outer columns use 38% and 45%.

M6 holds no cell or SRAM pin, and over the SRAMs it carries only the broadcast's straight wires from pin to pin, so the partitions' flow derates M6 by 5% where the other layers keep 25%.
The broadcast then fits over every SRAM, and the router's overflow over the inner SRAMs fell from 2,175 to 162.
A builder for each pair had also been tried in run outline-1, with the broadcast's M6 at 25% derating, and raised the overflow there.

What remains open crosses the SRAMs' lower edge, over which M5 is the only vertical layer.
Every net between the SRAM band and the southern band crosses it: the 1,024 read data bits, the broadcast's taps into the FIFO and its lane split, and the builders' inputs.
At the west and east ends that demand exceeds the supply, and most of the remaining overflow lies there (``runs/slice-place-5.rst``).
A broadcast wire drops to its taps wherever they lie, and the lane split, with its 768 slot flops, lies at the slice's west end, so all 160 lane-bank wires crossed the SRAMs' lower edge beside the west column.
Six placement trials (``runs/slice-place-6.rst``) moved the port buffers, the edge columns' use and the density of the band's ends, and each raised the total overflow, and holding the FIFO in a strip under the SRAMs spread its buses over the whole width (``runs/slice-place-7.rst``).
The lane split's fields (193 wires) therefore run in the southern band, as described under Pins, and the placed overflow fell from 1,416 to 577.
What is left lies at the east end, where lane rows drop into FIFO words placed there, and in the southern band between x = 50 and 130 um, where the lane banks' feedthrough joins the serializer's and the compare's buses.

Top
---

The top's logic stays in the west region, and its repeaters and relay stages in the strip.
During global placement the channels and the strip are closed by placement blockages, except for a window at the foot of each channel that reaches 10 um beyond it on either side and may fill to 40%.
The slices' completion pins lie there, and the RTL's completion relays, one stage about every 250 um, take those windows.
Left open, the strip took the completion table itself and overflowed at the channels beside slice 1, and closed entirely it pulled every relay stage into the west region (``runs/top-place-1.rst``, ``runs/top-place-2.rst``).
The placement stage deletes the blockages before legalization, so repair buffers legalize anywhere.

Over a partition the top has no horizontal layer below M7, and M7 runs vertically.
Global placement stops at its overflow target with some cells still over the partitions, and repair puts a long wire's buffers on its straight route across them, so both stages then move every cell over the partition row or in the north margin above it straight down into the strip.
A cell on a collector net goes up into the north margin instead (``col_ready``'s driver).
Left where they were, such cells went into the channels and the margin, and their nets crossed the slices and the front end (2,374 of the 15,905 overflow of run flow-4, run top-place-3).

Pins
----

Every pin is placed by ``flow/scripts/pins.tcl``, which finds ports by name and puts each pin on the centre of a track.
Pins spread along an edge take only tracks 0.1 um clear of the supply straps of that edge: the M5 pairs, whose via stacks also leave M3 patches, on the north and south edges, and the M6 pairs on the west and east edges.

The broadcast (564 wires) crosses every slice on horizontal tracks.
The FIFO word (lane rows and controls, 371 wires) takes M6 over the SRAMs, one wire on every free track from the SRAMs' lower edge up.
Over the SRAMs M6 is the only horizontal layer, and the southern band needs its M4 and M6 tracks for the slice's own logic, whose wiring runs mostly east to west (301 mm of horizontal against 84 mm of vertical half-perimeter wire length in a placed slice).
The lane split's fields (``valid``, ``lane_valid`` and ``lane_bank``, 193 wires) alternate between M4 (every fourth track) and M6 (every second track) from the top of the southern band down, to 28 um above the south edge.
The lane split lies at the slice's west end, and with these wires over the SRAMs its taps made most of the vertical overflow there (``runs/slice-place-7.rst``).
Every M6 slot keeps 0.1 um clear of the straps, whose pairs pdngen centres at 3.24 + 5.4 k um, with the wider straps over the SRAMs on every second of those places.
The slice's ``bc_in_*`` (west) and ``bc_out_*`` (east) and the front end's ``bcw_*`` (west) and ``bce_*`` (east) all take the same list of slots, so neighbouring blocks face each other across a channel at the same height.

.. list-table::
   :header-rows: 1

   * - Block
     - Edge
     - Ports
     - Layers
   * - slice
     - west and east
     - ``bc_in_*`` and ``bc_out_*``, 564 each, 371 on M6 over the SRAMs and 193 at the top of the southern band
     - M4, M6
   * - slice
     - south, west end
     - clock, reset, ``slice_id``, scan, ``credit``, the per-slice ``bank_`` fields, ``cpl_*``, ``ecc_*``
     - M5
   * - slice
     - south
     - ``bank_valid``, ``bank_row`` and ``bank_lanes``, bank 0 to bank 7 from the west
     - M5
   * - front end
     - north
     - ``col_*``, 1,147 pins
     - M3, M5
   * - front end
     - west and east
     - ``bcw_*`` and ``bce_*`` on the slice slots
     - M4, M6
   * - front end
     - south
     - the rest: ``lrq_*``, ``cpl_*``, ``full``, ``credit``, ``cmt_*``, ``ack_valid``, ``cfg_*``, clock, reset, scan
     - M3, M5
   * - top
     - north
     - ``col_*`` in the order of the front end's pins below, on the top's own free tracks
     - M3, M5
   * - top
     - south
     - ``bank_*`` at the x of the slice pin above
     - M5
   * - top
     - west, within 45 um of the south edge
     - ``cmt_*``, ``rpl_*``, ``ahb_*``, clocks, resets, scan
     - M4, M6
   * - top
     - east, within 45 um of the south edge
     - ``lrq_*``
     - M4, M6

In a slice the controls sit at the west end of the south edge in its own frame, which faces the front end whether the slice is mirrored or not.
Every top port has its own buffer, which placement puts beside its pin: the collector's in the eight rows of the north margin above the front end, and the bank requests' in the strip below their slice.
``col_ready``, which top logic drives, has its pin over the channel west of the front end, where rows reach the north edge for its driver.

Power grid
----------

``flow/scripts/pdn.tcl`` builds the grid with pdngen.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Levels
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
     - all
   * - M5
     - vertical straps, over the SRAMs too
     - 0.12
     - 5.4
     - all
   * - M6
     - horizontal straps, the partitions' supply pins
     - 0.288
     - 5.4
     - all
   * - M6
     - horizontal straps over each SRAM (macro grid)
     - 0.288
     - 10.8
     - slice
   * - M7
     - vertical straps over everything
     - 0.544
     - 10.8
     - top

The SRAMs' M4 rails reach M5 through the SRAM macro grid, and M5 reaches the wider M6 over them.
pdngen makes supply pins of the core grid's M6 straps only, and those stop at the SRAMs' halos, so the grid stage makes the macro grid's M6 straps over the SRAMs pins of the same nets too (32 shapes); without them the slice was fed only in the channels between its SRAM pairs and at its edges.
Nothing in a partition lies above M6.
At the top a macro grid over each partition joins the top's M7 to the partition's M6 pins, with vias 0.34 um apart, and nothing lies above M7.
The top's M6 pairs lie at 4.536 + 5.4 k um from the south edge, in line with the partitions' pairs (12.096 + 3.24 um), so that in the channels they continue them.
Half a pitch above the top's own lowest row instead, a VDD strap crossed each channel on 47 of the 564 broadcast tracks.
The grid stage then checks that each supply pin is connected, that each net forms one grid (``check_power_grid``), and that no signal pin lies on or beside a strap of its layer.
Sign-off analyses the static IR drop (2% in a partition, 1% at the top, 3 mW per SRAM). Fed only between its SRAM pairs, the slice dropped 7.36% on VDD at SRAM 2 in run signoff-9; with the straps over the SRAMs made pins on the same database, sign-off's ir check alone read 0.41% on VDD and 0.40% on VSS (runs/flow-11.rst; an estimate, since the SRAMs' power is the assumed 3 mW).

Placement
---------

The figures come from runs flow-4 and slice-place-5, with scan, and for the top from run top-place-3.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Global-route overflow after 5 rounds
     - Run
   * - ``lsu_slice``
     - -0.003
     - -0.007
     - 34,636
     - 1,408
     - slice-place-5
   * - ``lsu_frontend``
     - -0.000
     - -0.000
     - 31,492
     - 0
     - flow-4
   * - ``tarland_lsu``
     - 0.112
     - 0.000
     - 16,297
     - 0
     - top-place-3

The slice meets the -0.055 ns placement target since the FIFO keeps a copy of its head pointer for each share of the head word.
Its overflow lies at the SRAMs' lower edge at the east end and in the southern band between x = 50 and 130 um (see Track budget).
The top missed it in run flow-8 (-0.089 ns), on the broadcast into the far slices, whose views carry the slice's own miss after its tree; with the slice's tree of run flow-9 it meets it (+0.091 ns), and its placement routes without overflow.
The pictures ``doc/images/<level>_placed.png`` and ``doc/images/<level>_congestion.png`` show each placed level of run flow-8 and its global-route overflow.
The table and this paragraph predate the restructured serializer: in run flow-11 the slice places at -0.074 ns (TNS -2.320 ns, 36,536 cells, overflow 145 after five rounds) and misses the target on the last-group test's ``pop``, and the top, at the outline of that wider slice, places at -0.012 ns with no overflow, at a target density of 0.55, since its timing-driven placement diverged at 0.60 (``GPL-0305``).

The placement stage gives every load of a tie cell a tie cell of its own, at every level: in the slice, the tie cell that scan stitching freed from ``scan_out[0]`` drove 40 constant pins across the slice, at 1.66 ns of slew.
In the slice it also hangs the slice's own loads on each broadcast feedthrough's nets on a tap buffer at their centre, and removes synthesis's buffers between the ``bc_in`` and ``bc_out`` port buffers, which global placement had put beside those loads: the port buffer's net used to reach the east pin from a repair buffer beside the FIFO (163 ps of wire on ``bc_in_lane_row[148]`` in run flow-10).

Running the stages
------------------

``flow/flow.mk`` runs every stage of every level, each from the database that the stage before it saved:

.. code-block:: sh

   make -f flow/flow.mk lsu_slice-place         # synth, floorplan, macros, pins, pdn, global, place
   make -f flow/flow.mk lsu_frontend-abstract   # and the LEF abstract and Liberty model
   make -f flow/flow.mk tarland_lsu-place UNCONSTRAINED_ENDPOINTS_tarland_lsu=report
   make -f flow/flow.mk lsu_slice-image         # doc/images/lsu_slice_placed.png
   make -f flow/flow.mk REVISION=B lsu_slice-place

A stage runs again only when the content of one of its inputs changes: each stage leaves a stamp named after a hash of its scripts, its settings and the stamp before it.
``NUM_CORES`` (default 4) sets the threads, and a run repeats exactly at a fixed count.
Results go to ``build/<level>/<revision>/``, with logs in ``logs/`` and timing and congestion reports in ``reports/``.
``ci/flow_slice.sh`` runs the slice from synthesis to global placement at 8 threads.

Clock tree
----------

``flow/scripts/cts.tcl`` builds each level's ``clk`` and ``hclk`` trees with BUFx4, BUFx8 and BUFx12 buffers, the wires estimated on M5 (19 ohm/um) rather than the platform's M2 figure.
Before the tree, ``flow/scripts/clone_gates.tcl`` gives each clock gate one copy for every cluster of 48 of its flops, placed at the cluster.
A gate's clock pin sits high in the tree while its flops, which also launch its enable, get the whole subtree below it, and a gate driving 800 flops lost about 200 ps of its enable's cycle that way.
With copies the loss was 110 ps in the front end and 150 ps in the slice, and the enable nets are repaired after the copies are made (``runs/flow-1.rst``).
The tree balances buffer levels between gated and free branches (``-balance_levels``, which this OpenROAD reports as obsolete, CTS-0132).
The tree builder puts every clock gate's clock pin on the tree it keeps for macros ("clock net clk for macros has 128 sinks" in the slice, 136 in the front end, CTS-0011) and the registers on a second tree, and balances the two coarsely; that is where the gates' early clock comes from.
In the slice, ``balance_gates`` (``flow/scripts/clock_hang.tcl``) then hangs every gate whose registers arrive more than 8 ps before the free registers' mean on a BUFx4 of its own, from the tree net that brings them to that mean: 45 of 136 gates in run flow-9, by a mean of 28 ps at the tree's estimate.
On global-route wires the free registers still come 26 ps after the gated ones, against 7 ps at that estimate (``runs/flow-9.rst``), so the balance is only as good as the tree stage's estimate of the clock's wires.
The slice's hold repair at the tree may not spend setup; in run flow-8 it had put an 80 ps delay cell on ``bc_in_valid``.

The tree builder puts each buffer at the centre of its sinks, which can lie over an SRAM or in the gap between the inner pair, beyond the legalizer's reach of a free site (``DPL-0036`` in run slice-place-5).
The stage therefore moves every tree buffer out of the SRAM halos, with the same step that global placement uses, before anything is legalized.

The SRAMs' clock pins are taken off the clock net before the tree, because the tree builder would give them a macro tree of their own, clocked well before the registers.
After the tree each SRAM gets a BUFx4 of its own beside its clock pin, hung on the tree net within 60 um whose arrival puts the SRAM 30 ps ahead of the registers' mean (``flow/scripts/clock_hang.tcl``, which also serves the top).
The SRAMs' inputs need 50 ps of hold at every corner, and at placement with ideal clocks their write data had 178 ps of setup slack at SS and a worst hold of -4 ps at FF, so a small lead serves hold and costs little setup.
Hung instead on the nearest register's leaf net, 67 to 77 um from their clock pins, the SRAMs were clocked late, and hold repair put 6,154 buffers on their inputs in run flow-3.

After the tree the stage reads the SDC again, so that port delays count from the mean clock arrival at the registers, and repairs setup on the worst path and then hold at both corners with a 5 ps margin.
Hold repair may use the delay cells HB1xp67 to HB4xp67, which the platform bars with every cell of less than unit drive: the front end's collector inputs each need 20 to 40 ps at FF, which one HB4xp67 gives where two or three BUFx2 did before.

``scripts/clock_report.tcl`` reports the clock latency of each class of register at one corner (``VIEW_CORNER``), and lists every register in a CSV file beside the report:

.. code-block:: sh

   LEVEL=lsu_slice BUILD_DIR=build/lsu_slice/base FLOW_SCRIPTS=flow/scripts SDC_FILE=flow/sdc/lsu_slice.sdc \
     VIEW_CORNER=slow OUT=clock_slow.txt openroad -no_init -exit scripts/clock_report.tcl

``DB`` names another database, ``SPEF`` reads its extracted wires, and ``PARASITICS=global_route`` estimates the wires on a routed database's global routes, as the global-route stage does.

Port registers are those that a timed path joins to a port; the port budgets count from the mean of all registers, and the specification allows port registers 5% of the period (56 ps) from it.
The table gives the latency at SS of run flow-4's trees, as the midpoint of the early and late arrival of the rising edge:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers: min / mean / max (ps)
     - Port registers: worst offset from the mean (ps)
     - SRAMs (ps)
   * - ``lsu_slice``
     - 307.0 / 349.1 / 374.3
     - -42.1
     - 325.8 to 340.8
   * - ``lsu_frontend``
     - 266.1 / 274.8 / 302.0
     - 27.3
     - none

The SRAMs come 8 to 23 ps ahead of the registers' mean, where the hang aims at 30 ps by the later clock edge, which reaches the pins a little differently.
With tree nets up to 300 um away the SRAMs had landed 11 to 49 ps from the target, so the hang keeps to 60 um.
The partitions' insertion delay is what the top allows for when it hangs each partition (below), so the partitions' trees need no latency target of their own beyond a small spread.

The top has a tree script of its own, ``flow/scripts/cts_top.tcl``.
It takes the partitions, the 854 registers and the 32 clock gates outside the west region off the clock net, and the tree builder then builds the tree of the west region's registers and clock gates only.
With the strip's relay stages and the east region on the tree, its root lay in the middle of the die, the west region's free registers were reached over about 800 um of wire and the gates through 20 delay buffers, and the two were 120 ps apart at SS and 160 ps at FF.
The placer puts the order queue's clock gates in the strip, 200 to 380 um from the clock pin, and with them on the tree the builder stretched it over that span, and the hangs that tapped its long branches moved those gates' registers from round to round (run flow-15).
A chain of BUFx12 between the clock pin and that tree then delays every west register alike, until the registers lie as late as the farthest hang needs (913 ps at SS for slice 3, 32 buffers in run flow-16).

Each partition, each cluster of at most 24 far registers and each group of far clock gates within 40 um gets a BUFx12 of its own, hung on the chain or on the west tree.
A far gate drives its registers through a BUFx12 of its own, as the tree builder would give it, and its group is hung ahead of the registers' mean by the gates' delay to their registers, which the script measures after a first hang and then hangs the group again with (68 to 95 ps at SS in run flow-16).
The target at each corner is the registers' mean latency at that corner less the partition's insertion delay there (the mean of the first entries of the minimum and maximum clock-tree paths in its view for that corner), and the choice minimises the worse of the two corners' misses.
A way longer than 100 um gets a BUFx12 repeater every 100 um, the first one at the tree net, along the middle of the strip, so the reach is the whole die.
The hangs load the tree, so the script measures the mean and every hang again for up to ten rounds.

.. list-table::
   :header-rows: 1

   * - Hang
     - Miss at SS (ps)
     - Miss at FF (ps)
   * - ``u_frontend``
     - -12
     - +19
   * - ``u_slice0``
     - -1
     - +14
   * - ``u_slice1``
     - -31
     - +9
   * - ``u_slice2``
     - -32
     - +21
   * - ``u_slice3``
     - -31
     - +41
   * - Order queue's gates, three groups
     - -13 to +2
     - +2 to +9

The misses are those of run flow-16, where the registers' mean is 993 ps at SS and 620 ps at FF.
The misses of opposite sign come from the chain's buffers, which are faster at FF than the repeated wire to the far hangs.
The 5% derates on these long paths cost the collector's inputs up to 30 ps of hold at FF, so their port buffers are HB4xp67 delay cells, which leaves 12 ps of setup at SS.
The constraints are read only once the tree is complete, because OpenSTA cannot replace an input delay that has a reference pin, and a reading before the hangs had kept a register 74 ps later at FF than the one that sign-off chooses.
The top is floorplanned and placed against the partitions' views written after their trees (``VIEW_SOURCE=cts``, in ``build/early``), so that those stages need not wait for their routing.
From its tree on, the top reads the routed partitions' views, as sign-off and flat timing do.
The early views put a partition's clock to output 25 to 37 ps (median) later at FF than the routed block's, and a top whose tree and repairs were built on them read -0.026 ns of hold in the flow and -0.038 ns in sign-off (runs flow-11 and signoff-10).

Routing
-------

``flow/scripts/global_route.tcl`` routes each level globally on M2 to M6 (top M2 to M7) with every layer's capacity derated by 25%, but M6 in a partition by 5% (see Track budget) and at the top not at all, and checks antennas.
At the top every broadcast wire crosses its channel on its own M6 track, and a derated M6 read that as overflow (13,531 at 25%, about 1,100 a channel at 5%).
It repairs no timing: on global-route wires, repair_design made no progress on a slice in 15 minutes, setup repair none on either partition in 10, and hold repair took 40 minutes for 238 front-end endpoints and then stopped on the congestion (GRT-0232).
Timing is therefore repaired at placement, after the tree, and on the routed block.
The platform has no antenna diode cell (GRT-0246), so the stage only checks antennas; ``repair_antennas`` could add nothing, and left no global-route parasitics behind it (EST-0005).
It takes the tree's wide-wire rules off the clock nets first, because on any overflow the router drops them one net at a time and restarts its extra rounds for each.
``flow/scripts/detail_route.tcl`` routes in detail for at most a capped number of rounds, so that a block that does not converge still reaches the final stage with its violations, for sign-off to report.
The cap is 3 rounds for each partition and 5 for the top (``ROUTE_ROUNDS`` overrides them all), because the slice's first round alone took 24 minutes and left 52,699 violations, and the front end's took about 30 minutes at four threads.
The ECO stage then repairs the routed block on its extracted wires and routes the changes.
``flow/scripts/extract.tcl`` extracts the routed block in a session of its own, and ``flow/scripts/eco.tcl`` repairs slew and capacitance with a margin of 20% and 10%, setup with the larger scan flops allowed, and hold with the delay cells.
Where a collector input buffer misses hold and has 100 ps of setup to spare, it first becomes an HB4xp67 delay cell (185 of the front end's 1,146 in run flow-9), so that hold repair adds fewer cells to the front end's full north rows.
Where such a delay cell's net reads above 250 ps of slew, the cell becomes a BUFx4 and an HB4xp67 beside its loads takes the delay back, since every delay cell drives a long wire at about 410 ps against the 320 ps limit (run flow-11).
Before the repairs, the clock pins above 55 ps of slew at SS get a buffer for each 60 um box of a clock net's far pins, at their centre and driven from the leaf buffer's input, so that they keep their siblings' latency (hung on the leaf net, the front end's far register came 54 ps later and failed port-register skew in run signoff-10).
After hold repair, an input endpoint with less than 15 ps of hold gets an HB1xp67 at its pin, since sign-off read input paths up to 12 ps below the flow (run signoff-9), unless its path passes a collector input's own delay cell, whose long net the extra loads would slow past the slew limit.
In the slice, repair also keeps every wire within 80 um, since the broadcast feedthroughs run from pin buffer to pin buffer.
It then legalizes the changes with every unchanged cell on a clock net locked, destroys the wires of every signal net (and of the clock nets that reach a changed or moved cell), and routes every net globally again: an incremental route kept the unchanged nets' routes and overflowed where the new cells went (``GRT-0115``), and the clock nets keep their wires because, routed anew, the top's long clock hangs came out differently and missed hold by 47 ps.
``flow/scripts/eco_route.tcl`` routes in detail in up to three passes of their own sessions, the first one every net, each later one after destroying the wires of the nets that the pass before left in a violation or on a pin without access (DRT-1231).
After a clean pass, a collector delay cell with less than 10 ps of setup, or above 300 ps of slew, becomes the slowest of HB3xp67, HB2xp67, HB1xp67 and BUFx4 that meets both and keeps 15 ps of hold, and its two nets are routed again.
The router misread a block that had been extracted, or edited, in the same session (591,091 violations a third of the way into its first round), which is why each step has its own session.
The ECO stage routes every net again, so its repairs are judged on wires that it has not yet drawn: on the slice of run flow-11, 34 pins missed the slew limit after its last pass, and a few drivers, such as a register at 263 ps of slew into 26 fF, sat on setup paths that its estimates had passed.
``flow/scripts/resize.tcl`` therefore repairs slew, setup and hold once more on the last pass's extraction, legalizes the changes as the ECO stage does, destroys the wires of the nets that reach a changed or moved cell only, and closes the incremental global route; ``eco_route.tcl`` then routes those nets in up to three passes.
It also gives the HB1xp67 to input endpoints below 15 ps of hold whose path passes only a collector input's own delay cell, where 100 ps of setup remain: by this stage few are left (10 in the front end of run flow-16), and in run signoff-18 one of them missed hold by 1.9 ps at FF where the flow had read +4.7 ps.
In the slice it repairs hold only: there its full repair changed 1,775 cells, and two routing passes over the 7,453 nets that the changes and the legalizer freed left 6,000 violations and -0.221 ns, against the ECO stage's -0.139 ns (run flow-12).
``flow/scripts/final.tcl`` swaps the LVT logic cells of the worst paths below 5 ps of slack to their SLVT twins, one a round, each kept only where the paths through it keep 15 ps of hold (437 in the slice of run flow-11), fills the empty sites with decaps and fillers, connects every supply, writes the database, DEF and netlist, and extracts parasitics with the kit's rules.
The GDS is streamed by KLayout from the DEF with the cells' layouts merged (and, at the top, the partitions'), and each partition's abstract and three Liberty views (slow, typical, fast) are written in one session per corner from the SDC without driving cells.

Revision B
----------

Revision B gives the north 10% of the outline's height to a neighbouring block.
It is built from the base's RTL and synthesized netlists, one slice implementation still serves all four instances, and only the height of the partition row changes (see Outline).
The top's pins keep their places, so a block that connects to the base connects to revision B in the same way:

.. list-table::
   :header-rows: 1

   * - Pins
     - Revision B
   * - top, north (``col_*``)
     - same x and layer, on the new north edge
   * - top, south, west and east
     - same x, y and layer
   * - partitions, south
     - same x, y and layer
   * - partitions, broadcast (``bc_in_*``, ``bc_out_*``, ``bcw_*``, ``bce_*``)
     - 12.096 to 12.992 um lower on the M6 tracks over the SRAMs, and 12.672 to 13.696 um lower on the same layers in the southern band
   * - front end, north (``col_*``)
     - same x and layer, on the partition's north edge

You build revision B with ``make VARIANT=B``, which passes ``REVISION=B`` to ``flow/flow.mk``.
Synthesis is shared with the base, and every later stage writes to ``build/<level>/B``.
``flow/scripts/plan.tcl`` sets the cut to 10% of the base outline's height and puts the SRAMs' lower edge on the 2.16 um grid below it.
``flow/scripts/floorplan.tcl`` sizes the partition widths and the top's west region on the base's heights, so every block and every north pin keeps its base x-coordinate.
``flow/scripts/pins.tcl`` places the pins of both revisions by the same rules.
The top's pins take their x from the partition pins or from the free tracks of their edge, and the west and east pins lie within 45 um of the south edge, so none of them depends on the height.
The hand-off goes to ``build/handoff/B``, with each level's pins as a DEF of the outline and pins and as a table (``LEVEL.pins.csv``).

Because the SRAMs do not shrink, the partitions start at 52.8% (slice) and 55.5% (front end), against the requirements' estimates of about 48% and 53% (specification, Revision B).
The north margin over the partitions grows to 15 rows, and the top's logic fills 55% of its west region, which was sized at 50% on the base height.
The floorplan check (``scripts/check_floorplan.tcl`` with ``REVISION=B``) reports each partition's revision B utilization beside the figure that the same area gives at the base's height, and holds the latter to the base's target, so a revision B partition that is not the base's width fails.
On the revision B floorplans of commit ``fad573d`` it reports 52.8% for the slice (41.0% at the base's height) and 55.6% for the front end (47.9%), and run on the base's slice as if it were revision B it misses (33.6% at the base's height).

``make signoff VARIANT=B`` signs off each level with ``signoff/B/<level>.toml`` and ``-D variant=B``.
These configurations include the base's, with the same locked limits, and add a ``[frozen]`` table that keeps the ports and the pin order of the base's final database at the same level.
Pin shapes, the outline, the logic and the placement are left out, since revision B changes them.
The run also compares every top pin with the base's (``scripts/pin_displacement.tcl``) and fails on any displacement or missing pin, so the base's final databases must be built first.
The report goes to ``build/signoff-all/pin-displacement-B.txt``, and you can write it from any two top databases:

.. code-block:: sh

   BASE_DB=build/tarland_lsu/base/final.odb REVISION_DB=build/tarland_lsu/B/final.odb OUT=pins.txt \
     openroad -no_init -exit scripts/pin_displacement.tcl

North pins are compared in x and layer, and every other pin in x, y and layer, at the centre of its shape.
``make pin-displacement-test`` runs the report on the base's top pin database (``PIN_TEST_DB``) against itself and against copies written by ``scripts/pin_move.tcl``.
A copy with the north edge cut as in revision B must pass, and copies with one pin moved by a track, one pin on another layer or one pin removed, and inputs that do not read, must fail.

Run revb-grid-2 took revision B through the power grid at every level, the top on stand-in views of the partitions, and found no displaced pin.
With the slice of run slice-place-5 (a row-set builder beside each SRAM pair, 175.608 um wide), revision B's slice places globally, but 18 cells find no site in legalization (``DPL-0036``).
Revision B's trees, routing and sign-off have not been run.
