slice-place-1: legalizer stalls and fails around the SRAMs
==========================================================

The first two slice placements never reached a legal placement.

In the first, the SRAMs stood flush with the west and east edges as well as the north edge.
``buffer_ports`` put the buffers of the 282 broadcast pins on M6 over the SRAMs at the pins, inside the SRAMs, with no row within the legalizer's reach.
``detailed_placement`` ran for over 20 minutes in ``Opendp::diamondSearch`` and ``ripUpAndReplace`` and was stopped.
The SRAM pairs now stand 3.024 um in from the west and east edges, which leaves a column of rows for those buffers.

In the second, the legalizer failed on 992 cells::

    Diamond Move Failure:            992
    Rip-up and replace Failure:      992
    [ERROR DPL-0036] Detailed placement failed.

Every failing cell was a read register of the decode stage (``u_decode_stage.snapshot_row_set``), in the upper part of the two pair channels.
After global placement the channels held 172 and 176 um2 of cells on 552 um2 of rows each (31%), so global placement had not overfilled them.
The 60% partial blockages over the channels were the cause: the legalizer treats every blockage as hard, and the channel cells could not reach a free row within 27 um.
The blockages now steer global placement only, and the placement stage deletes them before ``detailed_placement``.

The same run also showed the slice's timing with LVT alone.
repair_timing took the worst slack from -246 ps to -148 ps, on the enable of the input FIFO's clock gate, which waits for the serializer's pop::

    0*    | ... | -245.968 | -7451.2 | -2545.8 | 11 | u_fifo.g_entry\[2\].u_gate.u_icg/ENA
    final | ... | -147.708 | -2679.6 | -1423.4 | 11 | u_fifo.g_entry\[2\].u_gate.u_icg/ENA

The SLVT cell views are now read in every stage, kept out of global placement and repair_design, and offered to repair_timing, which swaps cells on failing paths only.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - Channel blockage at legalization
     - Flavours in repair_timing
     - Outcome
   * - first
     - flush with three edges
     - kept
     - LVT
     - legalizer stopped after 20 minutes
   * - second
     - 3.024 um from the side edges
     - kept
     - LVT
     - DPL-0036 on 992 cells, WNS -148 ps before legalization
   * - slice-place-2
     - 3.024 um from the side edges
     - removed
     - LVT and SLVT
     - legal, WNS -16 ps
