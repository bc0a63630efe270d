signoff-3: the front end's routed databases of run flow-4
=========================================================

``signoff run signoff/lsu_frontend.toml`` ran twice on the front end's databases of run flow-4 (scripts and RTL of commit ``b1adda9``; detailed routing capped at four rounds, no repair after global routing), the second time with ``--record``, which wrote the level's figures into ``runs/signoff.csv``.
The verdict of the second run is SIGNOFF OPEN: 23 checks pass and every failing item is a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run signoff-1 (flow-2)
     - This run (flow-4)
   * - slack
     - setup -0.170 ns, hold -0.004 ns
     - setup -0.036 ns (24 endpoints), output setup -0.034 ns (48 of 1,433), hold -0.003 ns at FF (13 endpoints)
   * - electrical
     - 25 slew pins
     - 34 slew pins, worst 0.466 ns on the scan enable's branch to the skid buffer's gate copies
   * - routing
     - 19,044 violations, 29 of 33 rule groups
     - 16 violations in 8 rule groups, one of them an M2 short
   * - lvs
     - 76 shorts
     - 1 short, the same one
   * - drc
     - 11 of 14 rule groups fail
     - passes (the pending row is removed)
   * - clocks, ir, grid, gatesim, equiv, mutants
     - passed or not reached
     - pass

The failing setup paths run from ``u_coalescer.select`` to the enables of the coalescer's lane gate copies, the same class as the broadcast gates that commit ``97c7a6f`` removed, but with 36 ps to go.
The slew misses sit on one branch of the scan enable's tree, which the flow times at 10 ns (``set_max_delay 10000``) and so repairs only for slew, before the routed wires existed.
The project's scan shift simulation on the routed netlist passed (``LEVEL=lsu_frontend scripts/scan_shift.sh``: 2 chains of 2,599 and 2,600 flops, 259 bits checked, none wrong).

Not run: the slice and the top (the slice did not meet the gate for detailed routing, and the top's tree stage stopped, runs/flow-4.rst), and so neither flat timing nor ``make signoff``.
A scripted repair stage on the routed database (slew, setup and hold, then an incremental route) was written and tried outside the flow; its first version took setup to -0.027 ns and hold and capacitance to zero, left 7 slew pins, and left 1,337 routing violations after its own capped route, so it is not part of the flow yet.
