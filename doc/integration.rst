Integration notes
=================

Tarland-LSU (``tarland_lsu``) is delivered as one hardened block, which you place once in each multiprocessor, 132 times in all.
It contains one front end and four slices with 16 SRAMs (``fakeram7_64x256``), and it is built in ASAP7 for a 900 MHz core clock.
The operand collector connects on the north edge and the shared-memory banks on the south edge.
The scheduler, the bank commits, the AHB-Lite fabric, the clocks, the resets and the scan ports use the west edge, and the L1 tag stage uses the east edge.
What each port does from cycle to cycle is specified in *Tarland-LSU interface*.

The block is not signed off yet.
Each figure on this page names the run or document that it comes from, and a figure that no run has measured is marked as not run.
The outline, pin places and clock figures below were read from runs flow-4 and revb-grid-2. The base has since been rebuilt at 914.274 x 108.840 um (run flow-15), with the partitions' widths of that run, and those outline, pin and clock figures have not yet been read again from its final databases (see `Open items`_).

Outline
-------

The block ships in two revisions of the same width.
Revision B gives the north 10% of the base's height to the collector, whose register-file banks grew, and keeps the other pins where the base has them.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (run flow-4)
     - Revision B (run revb-grid-2)
   * - Outline
     - 868.914 x 108.84 um (7.98:1)
     - 868.914 x 97.956 um (8.87:1)
   * - Area
     - 94,573 um\ :sup:`2`
     - 85,115 um\ :sup:`2`
   * - North edge
     - y = 108.84 um
     - y = 97.956 um, 10.884 um lower

Coordinates are in um from the south-west corner of the block.
Nothing in the block lies above M7, and M8 and M9 over it are free for your routing.
Over the partitions the top's wires are on M7 alone (*Tarland-LSU specification*, section Top routing).

Pins
----

Each pin is placed on the centre of a track and reaches 0.3 um into the block from its edge.
The north pins lie over the front end and the south pins under the slice that drives them.
The west and east pins stay within 45 um of the south edge, which is why they need not move in revision B.
The counts and places below were read from the top's pin databases of run revb-grid-2, and both revisions give the same figures except for the y of the north edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Layers
     - Place along the edge (um)
   * - ``col_`` inputs
     - north
     - 1,146
     - M3 573, M5 573
     - x 397.305 to 495.516
   * - ``col_ready``
     - north
     - 1
     - M5
     - x 390.396, over the channel west of the front end
   * - ``bank_``
     - south
     - 1,468
     - M5
     - x 37.596 to 854.700
   * - ``ahb_``
     - west
     - 86
     - M4 43, M6 43
     - y 1.168 to 18.492
   * - ``clk``
     - west
     - 1
     - M4
     - y 18.876
   * - ``cmt_``
     - west
     - 10
     - M4 5, M6 5
     - y 18.768 to 21.072
   * - ``hresetn``, ``hclk``
     - west
     - 2
     - M4, M6
     - y 21.372, 21.392
   * - ``rpl_``
     - west
     - 87
     - M4 43, M6 44
     - y 21.756 to 39.312
   * - ``rst_n``
     - west
     - 1
     - M4
     - y 39.468
   * - ``scan_en``, ``test_mode``
     - west
     - 2
     - M6, M4
     - y 39.696, 44.796
   * - ``scan_in``, ``scan_out``
     - west
     - 24
     - M4 12, M6 12
     - y 39.852 to 44.816
   * - ``lrq_``
     - east
     - 242
     - M4 121, M6 121
     - y 1.164 to 44.844

That makes 1,147 pins on the north edge, 1,468 on the south edge, 213 on the west edge and 242 on the east edge, 3,070 in all, as planned in *Tarland-LSU specification*, section Pins.
Each bank port takes the x and layer of the slice pin that it follows, and the collector ports keep the front end's pin order on free tracks of the top.

Pins spread along an edge alternate between the edge's two layers and skip the tracks within 0.1 um of a supply strap, which makes the spacing vary a little along each edge.
The spacings below are those between neighbouring pin centres on one layer in run revb-grid-2, leaving out the wider gaps at the straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Track pitch (um)
     - Pin spacing (um)
     - Pin shape (um)
   * - north
     - M3
     - 0.036
     - 0.144 to 0.180
     - 0.018 x 0.3
   * - north
     - M5
     - 0.048
     - 0.144 to 0.192
     - 0.024 x 0.3
   * - south
     - M5
     - 0.048
     - 0.384 for the bank requests, 0.144 to 0.192 for the per-slice fields
     - 0.024 x 0.3
   * - west
     - M4
     - 0.048
     - 0.384 to 0.432
     - 0.024 x 0.3
   * - west
     - M6
     - 0.064
     - 0.320 to 0.384
     - 0.032 x 0.3
   * - east
     - M4
     - 0.048
     - 0.336 to 0.384
     - 0.024 x 0.3
   * - east
     - M6
     - 0.064
     - 0.256 to 0.320
     - 0.032 x 0.3

The per-slice fields of each slice (``bank_done``, ``bank_write``, ``bank_warp``, ``bank_entry`` and ``bank_tag``) sit together at the end of the slice that faces the front end.

The full pin table is part of the hand-off.
``make`` writes the base's into ``build/handoff/base`` and ``make VARIANT=B`` writes revision B's into ``build/handoff/B``.
For each level there is a table ``LEVEL.pins.csv`` (pin, direction, edge, layer and centre in um), written by ``scripts/pin_table.tcl`` from the level's final database, and a DEF ``LEVEL.pins.def`` with the outline and the pins alone.
Because the top has no final database at this outline yet (see `Open items`_), the figures above were read with the same script from the pin databases of run revb-grid-2, whose base top has the same pins as the flow's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission mode (``func``)
     - Shift mode (``shift``)
     - Setup / hold uncertainty
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 / 8 ps
     - everything but the AHB-Lite slave
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 33 / 8 ps
     - the AHB-Lite slave and its registers

The periods and uncertainties are the locked limits of the top's sign-off and the figures of *Tarland-LSU specification*, section Clocks and resets.
Timing is signed off at SS (0.63 V, 100 C) and FF, with a 5% derate on cells and nets.
The two clocks need no phase relation in mission mode, because each crossing between them is synchronized inside the block (*Tarland-LSU specification*, section Register crossing).
In shift mode they must leave the tester on the same edge (see `Scan test`_).

The port budgets count from the mean clock arrival at the block's registers.
Your clock must therefore reach the ``clk`` pin earlier than your registers by the block's insertion delay, to line the reference edge of the budgets up with your registers.
That insertion delay has not been measured, because the top has no clock tree at this outline (run flow-4).
Inside the block, the partitions' registers are clocked a mean 349.1 ps (slice) and 274.8 ps (front end) after their clock pins at SS (run flow-4), and the top hangs each partition on its tree so that the partition's registers are clocked with the top's (*Floorplan*, section Clock tree).

.. list-table::
   :header-rows: 1

   * - Reset
     - Behaviour
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - Core reset, active low. It is asserted asynchronously and released on ``clk`` inside the block.
     - 32 cycles of ``clk`` and 12 cycles of ``hclk``, with both clocks running
     - In ``func``, at most 1.111 ns from the pin to the synchronizer and the first distribution stage, with no hold check. In ``shift``, a tester input on ``clk`` (see `Port timing budgets`_).
   * - ``hresetn``
     - Fabric reset, active low, synchronous to ``hclk``. It must be asserted and released on an ``hclk`` edge, as AHB-Lite requires.
     - 12 cycles of ``hclk`` and 32 cycles of ``clk``, with both clocks running
     - 0 to 1.25 ns after ``hclk``, with setup and hold checked, in both modes

The lengths are those of *Tarland-LSU interface*, section Resets.
Both counts of a reset must be met and both clocks must run, because the lengths cover one handshake round trip between the two domains (*Tarland-LSU specification*, section Minimum reset lengths).
``hresetn`` enters the fabric registers without a synchronizer and must meet its budget like an ``ahb_`` input.
``col_ready`` and ``cmt_ready`` are gated with the raw ``rst_n`` and fall within one ``clk`` period of it.

Port timing budgets
-------------------

The budgets are the top's, as the mission-mode and shift-mode SDCs of the hand-off (``tarland_lsu.func.sdc`` and ``tarland_lsu.shift.sdc``) and the top's locked sign-off limits give them.
An input delay is the time that your side may take from the clock edge to the pin.
An output delay is the time that your side needs from the pin to its capturing edge.
Both count from the mean clock arrival at the block's registers (see `Clocks and resets`_), and the time left inside is the period less the delay and the 33 ps setup uncertainty.
The minimum delays are 0, and hold is checked at each pin with nothing added on your side.

.. list-table:: Mission mode (``func``)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``col_`` inputs, ``col_ready``
     - north
     - ``clk``
     - 445
     - 445
     - 633
   * - ``cmt_`` inputs, ``cmt_ready``
     - west
     - ``clk``
     - 500
     - 500
     - 578
   * - ``bank_``
     - south
     - ``clk``
     -
     - 445
     - 633
   * - ``rpl_``
     - west
     - ``clk``
     -
     - 610
     - 468
   * - ``lrq_``
     - east
     - ``clk``
     -
     - 555
     - 523
   * - ``ahb_``, ``hresetn``
     - west
     - ``hclk``
     - 1,250
     - 1,250
     - 1,217
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - west
     - ``clk``
     - 100
     - 100
     - 978
   * - ``scan_in[11]``, ``scan_out[11]``
     - west
     - ``hclk``
     - 100
     - 100
     - 2,367

The figures are those of *Tarland-LSU specification*, section Port timing budgets, and *Constraints*, section Port budgets of the top.
In mission mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and you must tie both low.
The scan ports are static in mission mode and are given a nominal 100 ps outside.
The ready outputs take the budget of their interface's inputs, and the paths from ``rst_n`` through their gates get 666 ps (``col_ready``) and 611 ps (``cmt_ready``).

In shift mode ``test_mode`` is held at 1 by case analysis, the functional ports keep their mission-mode delays, and the tester has a quarter of the 10 ns period on each side of the block.

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``rst_n``, ``scan_en``, ``scan_in[10:0]``
     - ``clk``
     - 2,500
     -
     - 7,467
   * - ``scan_out[10:0]``
     - ``clk``
     -
     - 2,500
     - 7,467
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 2,500
     - 2,500
     - 7,467

Each input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and each output with a 5 fF load, in both modes.
Your driver must be at least as strong as that buffer.
5 fF is about 29 um of the flow's average wire (0.173 fF/um, *Constraints*, section Partition budgets) with no gate on it, and your receiving cell must sit close to the pin.
The outputs come from flops (the two ready outputs through their ``rst_n`` gate), and each port has its buffer beside its pin inside the block (*Floorplan*, section Pins).

Power
-----

The block has one supply, ``VDD`` with ``VSS``, and no other power domain.
Its supply pins are the top's M7 straps, which run north to south over the whole block and connect to the partitions' M6 straps (*Floorplan*, section Power grid).
The positions below come from the grid databases of run revb-grid-2.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - West edge of the straps, x (um)
     - Straps
     - y extent (um)
   * - ``VSS``
     - M7
     - 0.544
     - 10.8
     - 5.128 + 10.8 k, k = 0 to 79
     - 80
     - 0.531 to 108.819 (base), 0.531 to 97.749 (revision B)
   * - ``VDD``
     - M7
     - 0.544
     - 10.8
     - 5.800 + 10.8 k, k = 0 to 79
     - 80
     - as ``VSS``

Each ``VDD`` strap lies 0.128 um east of its ``VSS`` strap.
Connect your grid to all 80 pairs from M8, because the IR figures assume that each strap is fed.
The supply pins also have shapes where the M1 and M2 rails and the M6 straps end at the west and east edges, but sign-off feeds a block only through its pins on their highest layer, the M7 straps.

Static IR drop must stay within 3% of each rail at SS, which is 18.9 mV of 0.63 V (*Tarland-LSU specification*, section Power).
The block uses all of it, 2% (12.6 mV) inside a partition and 1% (6.3 mV) at the top, with the M7 straps taken as ideal sources.
No share is left to the chip.
The drop in your grid up to the straps adds to the 3% and is yours to budget.
Sign-off computes the drop from the power of the sustained workload at its typical corner, with each SRAM taken at an assumed 3 mW (12 mW per slice, 48 mW per block).

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Static IR drop
     - Run
   * - ``lsu_slice``, each of four
     - 34.7, of which 12 is the assumed SRAM power (estimate)
     - 0.41% on ``VDD`` and 0.40% on ``VSS``, against 2% (estimate)
     - signoff-15, on the slice of run flow-14, which the current build repeats
   * - ``lsu_frontend``
     - 15.8
     - 0.32% on ``VDD`` and 0.32% on ``VSS``, against 2% (estimate)
     - signoff-19, on the layout of run flow-16
   * - ``tarland_lsu``, own logic
     - 8.7, the sign-off run's 24.5 less the front end's 15.8; the slices count nothing there, since their Liberty views carry no power (estimate)
     - 0.36% on ``VDD`` and 0.43% on ``VSS``, against 1% (estimate)
     - signoff-20, on the layout of run flow-16, a sign-off with ``--only``

The partitions come to about 155 mW per block (4 x 34.7 + 15.8), and with the top's own 8.7 mW to about 163 mW, or 21.6 W for 132 blocks (estimate).

Scan test
---------

The block is full scan, with 12 chains that each stay in one clock domain.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Length (flops)
   * - 0, 1
     - ``u_slice0``
     - ``clk``
     - 2,825 and 2,826 (run flow-16)
   * - 2, 3
     - ``u_slice1``
     - ``clk``
     - as chains 0 and 1
   * - 4, 5
     - ``u_slice2``
     - ``clk``
     - as chains 0 and 1
   * - 6, 7
     - ``u_slice3``
     - ``clk``
     - as chains 0 and 1
   * - 8, 9
     - ``u_frontend``
     - ``clk``
     - 2,599 and 2,599 (run flow-16)
   * - 10
     - the top's ``clk`` registers
     - ``clk``
     - 2,673 (run flow-16)
   * - 11
     - the top's ``hclk`` registers
     - ``hclk``
     - 114 (run flow-16)

The four slices are one implementation and have chains of the same lengths.
The lengths are those of the final netlists, as the scan shift simulation of run flow-16 read them.
A build lists the chains of each level in ``build/LEVEL/REVISION/reports/scan_chains.rpt``, and ``scripts/scan_shift.sh`` prints their lengths as it starts.

Every flop is an SDFH scan flop, which inverts the data that it shifts.
A chain of N flops therefore returns its input after N shift clocks, inverted when N is odd.
A chain of 2,825 flops gives back the complement of what you shifted in, and one of 2,826 gives it back unchanged.

To shift the chains:

- Hold ``test_mode`` high for the whole test. It bypasses the core reset synchronizer, so ``rst_n`` becomes a tester input on ``clk``.
- Raise ``scan_en`` to shift and lower it to capture. While it is high the clock gates pass the clock to all registers, and the SRAM chip enables are held off, which keeps the shift from reading or writing an SRAM.
- Pulse ``clk`` and ``hclk`` together at 10 ns, from the same tester edge. ``scan_en`` is timed on ``clk`` alone, and that covers the ``hclk`` registers only while both clocks leave the tester on one edge (*Constraints*, section Port budgets of the top).
- Drive the tester inputs and sample ``scan_out`` within the shift-mode budgets above.

The project's scan shift simulation drives the chains this way, with ``rst_n`` and ``hresetn`` held high, and compares each ``scan_out`` bit (*Verification*, section Scan shift simulation).
All twelve chains pass it on the final netlists of run flow-16, with no wrong bit.

Revisions
---------

Both revisions are built from the same RTL and synthesized netlists, and one slice implementation serves all four instances in each (*Floorplan*, section Revision B).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - North pins
     - on y = 108.84 um
     - same x and layer, on y = 97.956 um
   * - South, west and east pins
     -
     - same x, y and layer as the base
   * - M7 supply straps
     -
     - same x, ending at the lower north edge
   * - Partition row
     - 94.32 um
     - 81.36 um
   * - North margin over the partitions
     - 2.424 um, 8 rows
     - 4.5 um, 15 rows
   * - Starting utilization, slice and front end
     - 41.0% and 48.0% (run flow-15)
     - 52.5% and 55.5% (run revb-flow-1)
   * - Built as far as
     - every level routed, with views (run flow-16; the slice's files those of run flow-15)
     - front end through its ECO stage with 990 routing violations, slice placed with a 1,882 overflow estimate, top through the power grid on stand-in views (runs revb-flow-1 and revb-grid-2)
   * - Timing, power, IR and routing
     - as given on this page and in `Open items`_
     - not run on a routed top

Pick revision B only if your collector needs the north 10.884 um.
The two revisions connect in the same way, and a chip floorplan made for one fits the other once the north boundary moves.
Revision B starts its partitions fuller, with the same slice that is already congested in the base (see `Open items`_), and neither of its partitions has yet routed clean (run revb-flow-1).

The pin displacement report compares the pins of two top databases, north pins in x and layer and the others in x, y and layer.
On the pin databases of run revb-grid-2 it found no displaced pin on any edge, and ``make signoff VARIANT=B`` fails on any displacement against the base.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Open item
     - What it means for you
   * - The outline, pin tables and insertion delay of this page come from runs flow-4 and revb-grid-2. The base is now 914.274 x 108.840 um (8.40:1) with a 179.496 um slice and a 108.216 um front end (run flow-15), and its pins have not been tabulated again from that top's final database.
     - The outline and pin places on this page can still change; ``make`` writes the pin table of the current build into ``build/handoff/base``.
   * - The top misses setup by 0.047 ns at SS at 4 endpoints: from the front end through slice 2's broadcast feedthrough into slice 3 (-0.047 ns), from the ``col_valid`` port into the front end (-0.029 ns), and on the order queue's read path (-0.003 ns). Hold passes (+0.0039 ns at FF), and 2 pins of the east region's line-request registers are over the slew limit (0.328 ns at most) (run signoff-20, a sign-off with ``--only``).
     - The ``col_valid`` miss lies at one of your ``col_`` inputs, in the time left inside the block, so the block, not your collector, must gain it; the other misses lie wholly inside the block. Your port budgets are unchanged.
   * - The top's full sign-off has not run since run signoff-1. Its drc last passed on the GDS of run flow-12 (run signoff-12) and its lvs on that of run flow-11 (run signoff-10); its bench, coverage and mutant checks run in CI on the RTL, and its gate-level simulation and equivalence have not run on a later netlist.
     - The current GDS has no drc or lvs result of its own yet.
   * - The slice misses setup by 0.094 ns at SS (its serializer's loop and its decode stage's compare into the hazard registers), its feedthrough outputs by 0.061 ns, hold by 0.016 ns at FF on 10 FIFO words, and has 31 pins over the slew limit (run signoff-15).
     - The slice is four of the five partitions; its timing and so its views are not final.
   * - The block's static IR drop is 0.43% at the top and 0.41% in the slice (runs signoff-20 and signoff-15), estimates on the SRAM model.
     - The block is within its 3%; the SRAM power behind these figures is assumed (see `Figures that rest on the SRAM model`_).
   * - Revision B's front end does not route clean (990 violations after its ECO stage), its slice overflows at placement (1,882 in the estimate), and its top has not been built on them (run revb-flow-1).
     - Revision B has no timing, power, IR or routing figure. Only its outline and pins are measured.
   * - The hand-off carries the top's GDS, DEF, netlist, parasitics and SDCs, and abstracts and Liberty views of the partitions only.
     - No abstract (LEF) or timing model (Liberty) of ``tarland_lsu`` itself is delivered yet. You cannot place and time the block as a macro from the hand-off alone.

Figures that rest on the SRAM model
-----------------------------------

The SRAM views (``fakeram7_64x256``) are typical only, with one table for all corners and 218 ps from clock to read data (*Tarland-LSU specification*, section Hazard path).
The slice's SDCs derate the SRAM's arcs by 10% in place of the kit's 5% (*Constraints*, section Clocks and modes).
The figures below are therefore estimates until SRAM views of each corner replace the model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - The slice's setup at SS and hold at FF on paths through an SRAM, and the slow and fast Liberty views of the slice
     - The SRAM's arcs at SS and FF are its typical arcs with a derate (for example the slice's hold miss at FF in `Open items`_).
   * - The SRAM power of 3 mW each, the slice's power, and the block's total (see `Power`_)
     - The SRAM power is assumed, not measured.
   * - The slice's IR drop and the top's IR result (see `Power`_)
     - They are computed at the assumed SRAM power.

The front end has no SRAM, so its figures do not rest on the model.
The port budgets do not either, because no port is driven from an SRAM or drives one without a flop between them.
