flow-4: clock plan, the front end routed, and the slice's trials
================================================================

Run flow-4 rebuilt every level from synthesis on a new machine, with the flow at fixed thread counts (8 for the slice, 4 for the front end and the top).
A first placement of each partition with the scripts of commit ``845dc5c`` gave run flow-3's figures to the last digit (slice -0.125 ns, 33,336 cells, 6,360 overflow; front end -0.003 ns, 31,776 cells), so the flow repeats on this machine.

Clock plan
----------

The SRAMs now hang on a BUFx4 of their own, 30 ps ahead of the registers' mean, and hold repair may use the HB delay cells (commit ``82bcaba``).
In run flow-3 the SRAMs hung on the nearest register's leaf net, 67 to 77 um away, and their inputs drew 6,154 hold buffers; with ideal clocks at placement their write data had 178 ps of setup slack at SS and a worst hold of -4 ps at FF, so the late clock was the cause.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Hold cells
     - WNS after repair (ns)
     - Global route WNS (ns)
     - Overflow
   * - ``lsu_slice``
     - flow-3
     - 6,154 buffers
     - -0.337
     - -0.456
     - 10,673
   * - ``lsu_slice``
     - SRAMs hung within 300 um
     - 1,293 HB4xp67
     - -0.181
     - -0.369
     - 6,828
   * - ``lsu_slice``
     - SRAMs hung within 60 um
     - 1,267 HB4xp67
     - -0.180
     - -0.538
     - 6,645
   * - ``lsu_frontend``
     - flow-3
     - 3,638 buffers
     - -0.039
     - -0.071
     - 1,096
   * - ``lsu_frontend``
     - HB cells, RTL of ``97c7a6f``
     - 1,790 HB4xp67
     - -0.018
     - -0.039
     - 0

With a 300 um reach the SRAMs landed 11 to 49 ps from their target, and within 60 um all four came within 8 ps in two rounds.
The slice's worst global-route path is a broadcast feed-through in both runs (``bc_in_lane_row[337]`` to ``bc_out_lane_row[337]`` at -0.538 ns, one net detoured through the congestion); the loop path behind it is at -0.363 ns.
``scripts/clock_report.tcl`` on the slice's first tree put its registers at 307.1 to 387.7 ps (mean 352.4) at SS, its port registers within 45.3 ps of the mean, against 56 ps allowed.
In the front end, 1,024 of the hold cells sit on the ``col_offset`` inputs, one each, where three BUFx2 stood before.

Front end
---------

The front end's global-route setup report had every failing endpoint on the enable pins of the broadcast field gates (worst -0.086 ns): ``advance`` comes from the skid head through the lane classification and the entry check, and the gate's clock pin lies early in the tree.
The field registers now take their inputs on every cycle with a valid head and mark them valid only on an advance (commit ``97c7a6f``, proved by ``formal/equiv.sh frontend_broadcast``).
Its global route then had no overflow and -0.039 ns, and it was routed in detail: the four capped rounds (0 to 3) left 9,380, 1,401, 813 and then 48 violations, with no antenna violation.
On the routed wires, extracted with the kit's rules at both corners, it had -0.036 ns (TNS -0.656 ns) on the coalescer's lane gate enables, -0.003 ns of hold on scan links, and 34 pins over the slew limit, on the scan enable's branch to the skid buffer's gate copies (worst 466 ps against 320).

Slice trials
------------

Three changes aimed at the slice's congestion and its loop were placed, and none was kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ns)
     - Cells
     - Overflow
   * - As committed
     - -0.125
     - 33,336
     - 6,360
   * - The serializer holds the head's rows, three row slots behind it
     - -0.067
     - 36,021
     - 10,952
   * - One row compare per lane, with the row of its own bank
     - -0.208
     - 33,228
     - 24,295
   * - The column under the inner SRAMs held to 50% during global placement
     - -0.241
     - 33,425
     - 11,075
   * - Timing-driven placement keeps none of its repairs
     - -0.508
     - 30,379
     - 5,806

Holding the rows in the serializer took the FIFO's read multiplexer out of the loop, but the load select of 608 bits then hung on the loop's end and the slice grew by 183 um2.
Comparing each lane once needs every bank's row at every lane, 2,816 loads of 88 bits spread across the slice.
The thinned middle spread the serializer's wide buses.
Placement that keeps no repairs lost 0.38 ns for 9% less overflow.

``scripts/track_budget.tcl`` on the committed placement puts the horizontal demand over the inner SRAMs at 148% and 155% of supply (the broadcast 14.2 and 15.8 mm, the write word 8.3 mm), and in the column below them at 86% and 89%.
After the tree the largest layer overflow is M5's (2,109), in the columns of the southern band's M5 straps, where the grid's via stacks to the rails also block M3 and M4.

Top
---

The top's global placement diverged (``GPL-0305``) as in run flow-3, and then in three more variants: with timing-driven placement keeping none of its repairs, by wirelength alone, and from a start with every cell inside the west region.
In every variant the overflow stayed near 0.3 for two thousand iterations while the density penalty grew without bound::

    [INFO GPL-0018] Movable instances area:       2308.134 um^2
     2230 |   0.3676 |  4.916695e+06 |   -0.24% |  1.33e+25 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Stopped at an overflow of 0.4, it had left the completion table's 312 flops and 203 of its gates over the partitions.
The west region had been sized from the synthesized area (1,703.3 um2 at 50%, 31.536 um), but the scan swap grows the flops, and the swapped logic filled 67% of the region against the placer's 60% target.
Sized with each flop at its scan flop's area (1,906.5 um2), the region is 35.424 um, and the top placed (commit ``b1adda9``), in a copy of the project, on partitions built there by the same scripts:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
     - Overflow after 5 rounds
   * - ``tarland_lsu``
     - -0.251
     - -0.508
     - -0.030
     - 17,908
     - 2,809.5
     - 15,905

The worst path is ``scan_in[7]`` to slice 3, where one input buffer drives the whole wire, with 3.3 ns of slew; the placement stage's repair did not split it.
The overflow is mostly on M6 (13,531), on top-level routes over the partitions, where the router has no capacity below M7.
The top's tree stage then stopped in legalization after hold repair (``DPL-0036``, 692 cells without a site, most of them the collector's input buffers and their hold cells in the eight rows of the north margin), so the top has no tree at this outline.
