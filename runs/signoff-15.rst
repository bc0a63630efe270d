signoff-15: the slice of run flow-14
====================================

Sign-off 1.6d ran on the slice with the working tree of commit ``bbb8655`` (the pending rows and run records of this run not yet committed):
``signoff run signoff/lsu_slice.toml -j 5 --out build/signoff/lsu_slice-flow14``, on the slice's final database and GDS of run flow-14.
It was not made with ``--record``.

SIGNOFF FAIL, 25 checks passed::

    FAIL  electrical   7 of 13 items passed
    OPEN  slack        28 of 36 items passed
    FAIL  clocks       10 of 11 items passed
    OPEN  record       11 of 17 items passed
    SIGNOFF FAIL lsu_slice-base (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

``clocks`` fails only because nothing fails under its pending row: port-register skew and clock slew pass, and the row is removed.
``electrical`` fails on 31 slew pins, a new item, which has a pending row now.
Equivalence (of the netlist against the RTL), bench, coverage, mutants, gatesim, lvs, drc, routing and IR pass.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-13 (flow-13)
     - signoff-15 (flow-14)
   * - Setup at SS
     - -0.133 ns (175 of 12,462 endpoints, 6.904 ns in all), ``bc_in_valid`` to ``u_fifo.g_entry[0].u_gate.u_icg_copy1/ENA``
     - -0.094 ns (109 of 12,462, 5.589 ns in all), ``u_serializer.fresh[1]`` to ``u_fifo.lane_next_slot[2]``; -0.093 ns from ``u_decode_stage.compare_bank_row[3]`` to ``u_hazard.bank_lanes[23]``
   * - Output setup at SS
     - -0.135 ns (110 of 984), ``bc_in_lane_row[29]`` to ``bc_out_lane_row[29]``; -0.036 ns at TT
     - -0.061 ns (19 of 984), ``bc_in_valid`` to ``bc_out_valid``; TT passes
   * - Hold
     - +0.0003 ns at SS, +0.0028 ns at FF
     - -0.016 ns at FF (10 endpoints), -0.014 ns at TT, -0.009 ns at SS, in func and shift, ``bc_in_lane_row[149]`` to ``u_fifo.g_entry[3].word[149]``
   * - Port-register skew at SS
     - 100.6 ps (47 of 2,976 over)
     - 50.8 ps against 55.6 (0 over), ``u_fifo.g_entry[3].word[185]``; 41.7 ps at TT, 38.2 ps at FF
   * - Clock slew at TT
     - 45.5 ps
     - 49.2 ps, 0 of 5,651 over
   * - Slew
     - 0 pins over
     - 31 pins over at SS, up to 0.497 ns (``_30221_/A1``); 8 at TT, 3 at FF
   * - IR drop, VDD and VSS
     - 0.41%, 0.40%
     - 0.41%, 0.40%
   * - Power (workload, TT)
     - 33.96 mW
     - 34.73 mW

runs/flow-14.rst reads the causes from the final slice's paths: the serializer's loop, with its shares' gated registers clocked after the FIFO's head pointers; a NOR2x1 on a long wire that the resize stage's routing pass left above the slew limit, like 30 other nets; and the FIFO words' gated clocks coming after the input delays' reference register at FF.
The IR and power figures are estimates, since they rest on the typical corner and the SRAMs' typical-only model.
