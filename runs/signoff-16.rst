signoff-16: the top of run flow-14, with --only
================================================

Sign-off 1.6d ran on the top of run flow-14 with the working tree of commit ``bbb8655`` (the pending rows and run records of this run not yet committed), timed on the partitions' final views of the same run (the front end's of run flow-12):

.. code-block:: sh

   signoff run signoff/tarland_lsu.toml -j 5 --out build/signoff/tarland_lsu-flow14 \
     --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,size,levels,goals,faults

drc, lvs, bench, mutants, gatesim, equiv, coverage and record were not run (runs/signoff-12.rst gives the last drc of the top, on the flow-12 GDS)::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        27 of 30 items passed
    FAIL  ir           2 of 3 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  levels       0 of 2 items passed
    ERROR goals        1 of 4 items passed
    SIGNOFF FAIL tarland_lsu-base (not signed off): 14 passed; failed: ir, levels, goals; open: slack, electrical

``ir`` fails only because nothing fails under its pending row, which is removed.
``levels`` fails because the slice is not signed off and because the front end's last sign-off (run signoff-13) predates the FIFO's change, which its configuration also reads; ``goals`` has no bench figures, since the bench was not run.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-14 (flow-13)
     - signoff-16 (flow-14)
   * - Setup at SS
     - -0.145 ns, 2 of 9,101 endpoints
     - -0.085 ns, 1 of 9,101: ``u_frontend/bce_valid`` (0.398 ns after the front end's clock pin) through slice 2's feedthrough (0.349 ns) to ``u_slice3/bc_in_valid`` (0.185 ns of setup in the slice's view)
   * - Hold
     - +0.0025 ns at FF
     - -0.0042 ns at FF in func and shift, 1 endpoint, the ``col_valid`` port to ``u_frontend/col_valid``
   * - Port-register skew at SS
     - clk 0.048 ns, hclk 0.018 ns
     - clk 0.040 ns, hclk 0.028 ns
   * - Clock slew at TT
     - 50.8 ps
     - 47.8 ps
   * - Slew
     - 1 pin (0.339 ns)
     - 3 pins at SS (``lrq_lanes[6]/D`` 0.330 ns), 2 at TT, 1 at FF
   * - IR drop (static, TT), VDD and VSS
     - 1.03%, 1.11% at the west edge beside the clock pin (x 0.9, y 18.4 um)
     - 0.59%, 0.59% at slice 3 (x 810.7, y 61.0 um)
   * - Power (TT)
     - 158.9 mW
     - 162.0 mW
   * - Routing
     - passes
     - passes

The IR and power figures are estimates, since they rest on the typical corner and the SRAMs' typical-only model.
