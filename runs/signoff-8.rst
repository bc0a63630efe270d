signoff-8: the slice of run flow-9
==================================

``signoff run signoff/lsu_slice.toml -D variant=base -j 3 --out build/signoff/lsu_slice-flow9`` on the slice's final database and GDS of run flow-9 (scripts of commit ``0413d78``, the slice's ECO stage with those of ``506bda4``) gave SIGNOFF FAIL, with every failing check but ``record`` on the pending list.
It was not run with ``--record``.

::

    OPEN  lvs          6 of 7 items passed, 88 s
    OPEN  electrical   7 of 13 items passed, 548 s
    OPEN  slack        27 of 36 items passed, 549 s
    OPEN  ir           0 of 2 items passed, 1045 s
    OPEN  clocks       8 of 10 items passed, 1078 s
    OPEN  routing      4 of 24 items passed, 1126 s
    OPEN  drc          3 of 5 items passed, 1159 s
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL lsu_slice-base (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The other 21 checks passed, among them design, bench, mutants, equiv, gatesim, sdc, constrained, crossings, corners, power and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (run flow-2)
     - signoff-8 (run flow-9)
   * - slack: setup at SS (func)
     - -0.437 ns, 785 endpoints
     - -0.197 ns, 370 of 11,934 endpoints, ``u_serializer.pending[241]`` to ``pending[209]``
   * - slack: output setup at SS
     - -0.173 ns
     - -0.068 ns, 71 endpoints, ``bc_in_lane_row[140]`` to ``bc_out_lane_row[140]``
   * - slack: hold
     - -0.037 ns at FF, 404 endpoints
     - -0.009 ns at SS, -0.007 ns at FF (8 endpoints), ``bc_in_lane_row[145]`` into the FIFO words
   * - routing
     - 12,305 violations
     - 125 (the final stage's count)
   * - lvs
     - 373 shorts
     - 34 shorts (VDD to ``net8408``; ``u_sram_stage.g_sram[1]`` read data bits at x = 53.3, y = 47.5 um)
   * - drc
     - 13 of 16 rule groups
     - 2 groups, 14 markers at the east edge (x = 175.5 um, y = 40 to 46.5 um): M4.AUX.3 (8), M4.S.1 (6)
   * - electrical: slew over 0.32 ns at SS
     - 397 pins
     - 79 pins (worst ``u_sram_stage.g_pair[1].u_row_set.accumulator[74]/SI`` 0.497 ns)
   * - clocks
     - port-register skew 0.060 ns, clock slew 275 ps at TT
     - skew passes; clock slew 111.6 ps at TT at 28 of 5,387 pins (``u_serializer.group_entry[0]/CLK``)
   * - ir
     - 6.6% VDD, 6.5% VSS
     - 7.41% VDD (51.9 mV at ``u_sram_stage.g_sram[1]``), 3.45% VSS

``record`` fails because the figures differ from the row that signoff-1 recorded (setup -0.197 against -0.437 ns, hold -0.009 against -0.037 ns, 28,343 synthesized cells against 30,923, 31,359 timed endpoints against 30,125, 506,280 um of wire against 568,100); it is listed as open (``lsu_slice:record``), since a failing slice is not recorded.
The equivalence check notes that 20 of 18,203 compare points rest on 20,000 random cycles (SRAM write-data bits), not on a full proof.
The figures were power 33.15 mW, cell area 5,972.7 um2, die 16,563 um2 and core 16,453 um2.
