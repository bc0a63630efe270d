frontend-place-1: the front end at placement
============================================

The front end placed legally at the first attempt, at 48% utilization of a 99.144 x 87.84 um outline, with 0 global-route overflow.
Its worst path runs from the skid buffer's head through the lane adder and the window compare to the coalescer's key register, 29 cells deep::

    Startpoint: u_skid.head[1063]$_DFF_P_
    Endpoint: u_coalescer.key[106]$_DFF_P_
                                       -45.453   slack (VIOLATED)

The same start point also ends in both broadcast registers and the entry allocation, all within 3 ps of it.
The run used LVT alone.
With SLVT offered to repair_timing (frontend-place-2, on a newer RTL with 37,964 cells and a 113.4 um outline), five cells were swapped and the slack became positive.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - SLVT cells
   * - frontend-place-1
     - 33,527
     - 4,446.5
     - -0.045
     - -1.306
     - -0.001
     - 0
   * - frontend-place-2
     - 35,434
     - 4,589.0
     - 0.004
     - 0.000
     - 0.000
     - 5

The RTL changed twice more before the last run (frontend-place-3, 38,221 synthesized cells, a 113.832 um outline), which placed at a WNS of 0.006 ns with three SLVT cells and no overflow.
