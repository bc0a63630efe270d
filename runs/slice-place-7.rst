slice-place-7: the lane split's fields in the southern band
===========================================================

Run slice-place-6 traced the slice's placed overflow (1,416) to the broadcast's taps, which cross the SRAMs' lower edge beside the edge columns.
These trials first tried to move the taps by moving the FIFO, and then moved the wires instead.
The last trial is now the flow's pin plan at every partition (commit ``fad573d``).
Each trial ran from the floorplan to the placement stage's global route, in copies outside ``build/``, and its figures come from ``logs/place.log`` and ``reports/place_congestion.rpt``.

Cause, in more detail
---------------------

The reference's congestion report was read again, this time for the nets behind each overflowing cell, traced back through buffers to their port.
In the lowest 8 um of the SRAM band at x < 20 um (354 overflow), 360 nets are named.
Of these, 161 come from ``bc_in_lane_bank`` and 43 from ``bc_in_lane_valid``, which together are only 192 of the 564 broadcast wires, and 99 from ``bc_in_lane_row`` (352 wires).
All 160 lane-bank wires cross there, since the lane split's comparators and its 768 slot flops lie within 40 um of the west edge, and its taps all drop beside the west column.
At the east end (183 overflow) lane rows (106) and lane banks (92) share the cells.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ns)
     - Cells
     - Overflow at placement
   * - reference (run flow-7)
     - -0.003
     - 34,636
     - 1,416
   * - A: the FIFO's 2,305 registers and gates in a region over the southern band, 12 um short of each end
     - (stopped)
     -
     -
   * - B: A as a fenced region of 32 rows at the top of the southern band
     - ``GPL-0305``
     -
     -
   * - C: the FIFO's cells spread over such a strip after global placement, held there while it runs again, then released (12 um margin, 35 rows)
     - -0.100
     - 34,671
     - 26,894
   * - D: C with a 20 um margin and 42 rows
     - -0.082
     - 34,719
     - 28,880
   * - E: the lane split's fields (193 wires) on the southern band's upper tracks, the FIFO word (371 wires) over the SRAMs
     - -0.001
     - 34,814
     - 577

Trial A gave the same global placement as the reference to the digit (-0.242 ns before repair), because global placement reads a region only through a power domain's group, and it was stopped.
Trial B made that group, and the region's own placement stayed at 1.29 overflow from its first iteration until it diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Trials C and D placed the FIFO by hand and let global placement work around it.
The taps then dropped along the whole slice, but the FIFO's head word (371 bits) and its lane slots (256 bits) ran from the strip to the serializer and the compare, spread over the full width, and the southern band's horizontal overflow rose to 11,448.
The FIFO must stay compact, so where it sits is not the lever.

Trial E moves the wires instead.
The specification's floorplan already splits the broadcast between M6 over the SRAMs and M4 and M6 in the southern band, and the flow had put all of it over the SRAMs.
The lane split's fields (``valid``, ``lane_valid`` and ``lane_bank``) now take every second M6 and every fourth M4 track from the top of the southern band down (97 on M4, 96 on M6), so the lane split at the west end takes them where it lies.
The lane rows and the FIFO's controls keep the M6 tracks over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Band and direction (overflow)
     - Reference
     - Trial E
   * - SRAM band, lowest 8 um, vertical
     - 687
     - 146
   * - SRAM band, lowest 8 um, horizontal
     - 130
     - 30
   * - SRAM band above it
     - 129
     - 0
   * - southern band, horizontal
     - 273
     - 346
   * - southern band, vertical
     - 197
     - 55
   * - total
     - 1,416
     - 577

The west end is now clear.
What is left is vertical at the east end (136 at x > 160 um, lane rows into FIFO words placed there and the east column's output buffers) and horizontal in the southern band between x = 50 and 130 um (342), where the lane banks' feedthrough now joins the serializer's and the compare's buses.
Trial E ran at 4 threads, and the flow's own run of the same scripts at 8 threads (run flow-8) gave the same figures to the cell.
The front end's ``bcw_`` and ``bce_`` pins take the same slots, so the front end was built again from its pins.
The overflow is not yet 0, so the gate before detailed routing is still open.
