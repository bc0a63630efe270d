revb-flow-1: revision B's partitions past the power grid
========================================================

Run revb-flow-1 took revision B's partitions past the power grid for the first time, beside run flow-14, with the RTL of ``ed72f85`` and the scripts of ``bbb8655``, at the flow's thread counts:

.. code-block:: sh

   make -f flow/flow.mk REVISION=B lsu_frontend-gds lsu_frontend-views    # from the floorplan; stopped in the resize stage
   make -f flow/flow.mk REVISION=B lsu_slice-place                        # judged at placement

Both partitions share the base's synthesized netlists and widths: the front end's is that of run flow-11 (106.488 um), the slice's that of run flow-14 (179.496 um).
The top of revision B was not built.

Front end
---------

The front end of revision B is 106.488 x 81.360 um and starts at 55.5% (the base: 47.8%).

.. list-table::
   :header-rows: 1

   * - Step
     - Revision B
   * - Placement
     - +0.004 ns, TNS 0, hold -0.049 ns; overflow 0 in the five-round estimate; 33,836 cells
   * - Tree
     - all 1,146 collector input buffers made delay cells; -0.001 ns, hold -0.003 ns after repair
   * - Global route
     - 176 overflow (M3 76, M5 97), -0.041 ns on ``col_valid`` to the skid's gate enables (``u_skid.u_slot0_gate.u_icg_copy29/ENA``); the base routed without overflow
   * - Detailed route
     - 1,257 violations after three rounds
   * - ECO stage
     - -0.032 ns and 72 slew misses on the routed block; full global route 743 overflow; 1,199 violations after the first pass and 990 after the third; -0.056 ns after the second pass
   * - Resize stage
     - 52 cells added or resized, 1,122 nets routed again; 3,427 violations after its first pass; stopped in its second pass

The front end's logic fills the 81 um row, and its routing does not close: the overflow comes in the ECO stage's full global route, after the tree, the hold cells and the repairs have added their cells.

Slice
-----

The slice of revision B is 179.496 x 81.360 um and starts at 52.5% (the base: 41.0%).
Its placement is legal, without the cells left off a site that run slice-place-5 had (``DPL-0036``), and reads -0.045 ns, TNS -1.16 ns, on 35,945 cells.
Its five-round overflow estimate is 1,882 (M2 475, M4 562, M5 313, M6 463; the base's is 121), in the southern band between the inner SRAM pair's pin edges and along the SRAMs' south edge, where the band is 34.5 um high against the base's 47.5 um.
The run was stopped there: a global route on that placement would not close, and the slice of revision B needs a floorplan of its own for the southern band (the SRAMs' pin columns and the M6 straps over them) before its tree.
