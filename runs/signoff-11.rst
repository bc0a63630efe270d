signoff-11: the front end signed off, and the slice of run flow-12
===================================================================

The partitions' final databases and GDS of run flow-12 (runs/flow-12.rst) went through sign-off 1.6d:

- ``signoff run signoff/lsu_frontend.toml -j 4 --record --out build/signoff/lsu_frontend-flow12``, with the front end's slack and clocks rows taken out of ``signoff/pending`` first, at commit ``cfefa57``;
- ``signoff run signoff/lsu_slice.toml -j 6 --out build/signoff/lsu_slice-flow12`` (without ``--record``), at commit ``d259218``.

Front end
---------

SIGNOFF PASS, 27 checks passed::

    PASS  slack        30 of 30 items passed, 309 s
    PASS  clocks       10 of 10 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 954 s
    SIGNOFF PASS lsu_frontend-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-10 (flow-11)
     - signoff-11 (flow-12)
   * - Hold at FF
     - -0.0035 ns, ``col_opcode[1]`` to ``u_skid.slot1[1137]``
     - +0.0035 ns, ``col_valid`` to ``u_skid.tail_valid``
   * - Setup at SS
     - passes
     - +0.0080 ns (``u_coalescer.select[17]`` to ``key[84]``); output setup +0.0049 ns (``bcw_lane_bank[134]``)
   * - Port-register skew at SS
     - 62.6 ps against 55.6 (``u_broadcast_west.lane_row[98]``)
     - 26.2 ps, 0 of 4,008 port registers over
   * - Clock slew at TT
     - passes
     - 42.8 ps at most (60 allowed)
   * - Worst pin slew at TT
     - 
     - 0.230 ns (0.32 allowed)
   * - IR drop, VDD and VSS
     - 0.29%, 0.31%
     - 0.30%, 0.30%
   * - Power (workload, TT)
     - 14.92 mW
     - 14.91 mW

The run wrote its figures to ``runs/signoff.csv`` (setup slack 0.00486 ns, hold 0.003547 ns, 325,171 um of wire, 5,513.5 um2 of cells), and the front end's pending rows are removed.
The IR and power figures are estimates, since they rest on the typical corner.

Slice
-----

SIGNOFF OPEN, 25 checks passed, with every failing item under a pending row::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        33 of 36 items passed
    OPEN  clocks       7 of 10 items passed
    OPEN  record       10 of 17 items passed
    SIGNOFF OPEN lsu_slice-base (not signed off): 25 passed; open: slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-10 (flow-11)
     - signoff-11 (flow-12)
   * - Setup at SS
     - -0.066 ns, 165 endpoints (``fresh[0]`` to ``u_fifo.lane_next_slot[2]``)
     - -0.086 ns, 93 endpoints, the same path
   * - Feedthrough output setup at SS
     - -0.065 ns, 90 endpoints
     - -0.086 ns, 93 endpoints (``bc_in_lane_row[111]``); -0.023 ns at TT, 3 endpoints
   * - Hold at FF and SS
     - -0.018 ns (FF), -0.005 ns (SS)
     - passes
   * - Clock slew at TT
     - 79.7 ps at 12 pins
     - 101.1 ps at 6 pins (``u_serializer.group_bank_row[81]``)
   * - Port-register skew at SS
     - 59.8 ps (``loaded_lanes`` early)
     - 59.4 ps, the same registers
   * - Pin slew at SS
     - 34 pins, up to 0.402 ns
     - 19 pins, up to 0.385 ns
   * - IR drop, VDD and VSS
     - 0.41%, 0.40%
     - 0.41%, 0.40%
   * - Power (workload, TT)
     - 33.68 mW
     - 33.67 mW

lvs, drc, routing, ir, grid, macros, equiv, gatesim, bench, coverage and mutants pass.
The hold repair on the routed wires cleared the slice's hold misses; setup, the feedthroughs, clock slew, port skew and pin slew stay open, and the pending rows carry this run's figures.
The IR and power figures are estimates, since they rest on the typical-only SRAM model (3 mW per SRAM).
