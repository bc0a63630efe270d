revb-grid-1: revision B through the power grid
==============================================

``make -j2 -f flow/flow.mk NUM_CORES=4 REVISION=B lsu_slice-pdn lsu_frontend-pdn`` ran both partitions of revision B from the floorplan through the grid, into ``build/<level>/B``.
The first attempt at the figures had found two faults before any run: the partition widths and the top's west region were derived from the revision's own heights, so revision B would have widened every block and moved the north pins, and the broadcast found only 554 of its 564 slots in the shorter southern band.
Widths and the west region now come from the base outline, and the southern band takes every second M6 track.
The base figures are unchanged by either fix.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Free area (um2)
     - Utilization
     - Plan's estimate
   * - ``lsu_slice``
     - 190.728 x 77.04
     - 8,366.3
     - 51.0%
     - 51%
   * - ``lsu_frontend``
     - 113.832 x 77.04
     - 8,708.1
     - 54.8%
     - 54%

::

    pins: 282 broadcast pins on M6 over the SRAMs
    pins: 132 broadcast pins on M4 in the southern band
    pins: 150 broadcast pins on M6 in the southern band
    check_supply: every supply pin is connected and both grids are whole
    pdn: every signal pin clears the straps

Placement of revision B and its top have not been run.
