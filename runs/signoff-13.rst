signoff-13: the slice of run flow-13, and the front end again on this run's inputs
===================================================================================

Sign-off 1.6d ran on the partitions with the working tree of commit ``31a46e9`` (the pending rows and run records of this run not yet committed):

- ``signoff run signoff/lsu_frontend.toml -j 4 --out build/signoff/lsu_frontend-flow13``, on the front end's flow-12 databases (runs/flow-13.rst, Scripts and stage keys), since the slice's RTL, which the front end's configuration also reads, had changed;
- ``signoff run signoff/lsu_slice.toml -j 5 --out build/signoff/lsu_slice-flow13``, on the slice's final database and GDS of run flow-13.

Neither run was made with ``--record``.

Front end
---------

SIGNOFF PASS, 28 checks passed, with every figure as run signoff-11 recorded it (its ``record`` check passes, 17 of 17): setup +0.0049 ns, hold +0.0035 ns, port-register skew 26.2 ps, clock slew 42.8 ps, IR drop 0.30%, 14.91 mW (IR and power are estimates on the typical-only SRAM model)::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS lsu_frontend-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Slice
-----

SIGNOFF FAIL, 25 checks passed::

    FAIL  electrical   13 of 14 items passed
    OPEN  slack        33 of 36 items passed
    OPEN  clocks       7 of 10 items passed
    OPEN  record       10 of 17 items passed
    SIGNOFF FAIL lsu_slice-base (not signed off): 25 passed; failed: electrical; open: slack, clocks, record

``electrical`` fails only because nothing fails under its pending row: every pin is within the limits (worst slew 0.310 ns at SS), and the row is removed.
Equivalence, bench, coverage, mutants, gatesim, lvs, drc, routing and IR pass on the new serializer.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-11 (flow-12)
     - signoff-13 (flow-13)
   * - Setup at SS
     - -0.086 ns (93 endpoints), ``u_serializer.fresh[0]`` to ``u_fifo.lane_next_slot[2]``
     - -0.133 ns (175 of 12,462 endpoints), ``bc_in_valid`` to ``u_fifo.g_entry[0].u_gate.u_icg_copy1/ENA``
   * - Output setup at SS
     - -0.086 ns (93 of 984)
     - -0.135 ns (110 of 984), ``bc_in_lane_row[29]`` to ``bc_out_lane_row[29]``; -0.036 ns at TT (7)
   * - Hold
     - +0.0045 ns
     - +0.0003 ns at SS, +0.0028 ns at FF
   * - Port-register skew at SS
     - 59.4 ps against 55.6
     - 100.6 ps (47 of 2,976 over), ``u_fifo.g_entry[1].word[98]`` at 0.294 ns against a mean of 0.394 ns; 72.8 ps at TT, 57.8 ps at FF
   * - Clock slew at TT
     - 101.1 ps at 6 pins
     - 45.5 ps, 0 of 5,651 over
   * - Slew
     - 19 pins up to 0.385 ns
     - 0 pins over (0.310 ns at most)
   * - IR drop, VDD and VSS
     - 0.41%, 0.40%
     - 0.41%, 0.40%
   * - Power (workload, TT)
     - 33.67 mW
     - 33.96 mW

runs/flow-13.rst reads the causes of the worse setup and skew from the final slice's paths: the tree of this run put the FIFO entry gates' branches about 100 to 150 ps before the mean, and hold repair's delay cells on 48 bc_in ports' nets lie on the feedthroughs.
The IR and power figures are estimates, since they rest on the typical corner and the SRAMs' typical-only model.
