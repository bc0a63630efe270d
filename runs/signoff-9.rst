signoff-9: the slice and the front end of run flow-10
======================================================

Both partitions' final databases and GDS of run flow-10 (runs/flow-10.rst) went through sign-off 1.6d, side by side:

- ``signoff run signoff/lsu_frontend.toml -D variant=base -j 4 --record --out build/signoff/lsu_frontend-flow10`` (with the front end's routing and slack rows taken out of ``signoff/pending``, at commit ``63cc3bd``);
- ``signoff run signoff/lsu_slice.toml -D variant=base -j 4 --out build/signoff/lsu_slice-flow10`` (same commit, without ``--record``).

Front end: SIGNOFF FAIL, 25 checks passed (lvs, drc, electrical, routing, ir, grid, power, gatesim, mutants, equiv, sdc, constrained, crossings, corners and the rest); failed: slack and clocks, each by one item class::

    FAIL  slack        28 of 30 items passed
    FAIL  clocks       8 of 10 items passed
    SIGNOFF FAIL lsu_frontend-base (not signed off): 25 passed; failed: slack, clocks

- hold at FF, in func and shift: -0.0048 ns, ``col_valid`` to ``u_skid.head_valid``, 3 of 10,534 endpoints, 9.6 ps in all. Setup at SS is +0.0052 ns.
- clock slew at TT: 61.7 ps against 60, at 1 of 5,199 pins (``u_broadcast_west.lane_row[98]/CLK``).

The run wrote its 15 figures to ``runs/signoff.csv``, since ``--record`` writes them whatever the verdict; that row was taken out again, since the front end is not signed off, and the file keeps signoff-7's row.
Both misses are on the pending list now (``lsu_frontend:slack``, ``lsu_frontend:clocks``).
Its power is 14.91 mW and its cell area 5,509.6 um2.

Slice: SIGNOFF FAIL, 21 checks passed::

    FAIL  lvs          7 of 8 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        26 of 36 items passed
    OPEN  clocks       7 of 10 items passed
    FAIL  routing      6 of 7 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  drc          3 of 4 items passed
    OPEN  record       12 of 17 items passed
    SIGNOFF FAIL lsu_slice-base (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical, record

The three failures are the pending rows ``lsu_slice:routing``, ``lsu_slice:drc`` and ``lsu_slice:lvs`` themselves: each item reads "nothing fails under the pending row: remove the row". The slice's routing, drc and lvs checks now pass (in signoff-8: 125 routing violations, 14 drc markers, 34 shorts), and the rows are removed.
What stays open, each on the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8 (run flow-9)
     - signoff-9 (run flow-10)
   * - slack: setup at SS (func)
     - -0.197 ns, 370 endpoints, ``u_serializer.pending`` to itself
     - -0.129 ns, 46 of 12,448 endpoints, ``u_serializer.fresh[0]`` to ``u_fifo.lane_next_slot[2]``
   * - slack: output setup at SS (feedthrough)
     - -0.068 ns, ``bc_in_lane_row[140]`` to ``bc_out_lane_row[140]``
     - -0.124 ns, 30 of 984, ``bc_in_lane_row[148]`` to ``bc_out_lane_row[148]``
   * - slack: hold
     - -0.009 ns at SS, -0.0065 ns at FF
     - -0.016 ns at SS, -0.012 ns at FF, ``bc_in_lane_row[114]`` into ``u_fifo.g_entry[0].word``
   * - clocks
     - slew 111.6 ps at 28 pins (TT); port skew passes
     - slew 115.9 ps at 38 pins (TT); port skew 66 ps against 55.6 at SS (27 of 2,977 port registers, ``u_serializer.loaded_lanes`` early)
   * - electrical
     - 79 slew pins at SS
     - 43 at SS, 22 at TT and FF (worst ``u_serializer.left_lanes[192]/D``, 1.66 ns)
   * - ir
     - 7.41% VDD, 3.45% VSS
     - 7.36% VDD, 3.45% VSS (estimates, typical-only SRAM model)
   * - record
     - differs from signoff-1's row
     - differs from signoff-1's row (setup, synthesized cells, timed endpoints, wire, power)

The slice's power reads 33.66 mW (estimate, typical-only SRAM model), its cell area 6,113.9 um2 and its wire 478,770 um.
The ``loaded_lanes`` registers, new with the serializer's split lanes, are port registers (``bc_in`` lanes reach them in the same cycle) and sit 66 ps ahead of the mean; the ``left_lanes`` slew comes from one net of the lanes' load select, which the ECO stage's repair on estimates left; neither was examined further in this run.
