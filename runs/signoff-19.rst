signoff-19: the front end of run flow-16, signed off
====================================================

Sign-off 1.6d ran on the front end's final database and GDS of run flow-16, with the working tree of commit ``1c4e372`` (the scripts of ``b659f0d`` for the front end; this record, the pending rows and the recorded figures not yet committed).
A first run without ``--record`` passed every check but two: ``slack``, because nothing failed any longer under the pending row of the hold miss of run signoff-18, and ``record``, whose row still held the figures of run signoff-11.
Both rows were removed, and the run was repeated with ``--record``:

.. code-block:: sh

   signoff run signoff/lsu_frontend.toml -j 6 --record --out build/signoff/lsu_frontend-flow16

It took 24 minutes::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsu_frontend-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The hold path of run signoff-18 now has a delay cell at its endpoint (runs/flow-16.rst), and the worst hold endpoint is another collector input::

    hold/func/FF: 0.001699 ns (at least 0), col_offset[990] to u_skid.slot0[1022]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-18 (flow-15)
     - signoff-19 (flow-16)
   * - Setup at SS
     - +0.0245 ns inside; output setup +0.0068 ns
     - +0.0245 ns inside (``u_skid.head_select[0]`` to ``u_coalescer.select[18]``); output setup +0.0069 ns (``bcw_lane_bank[121]``)
   * - Hold at FF
     - -0.0019 ns, ``col_base[18]`` to ``u_skid.slot1[1106]``
     - +0.0017 ns, ``col_offset[990]`` to ``u_skid.slot0[1022]``, in func and shift
   * - Port-register skew at SS
     - 23.7 ps
     - 23.7 ps, 0 of 4,008 over
   * - Clock slew at TT
     - 43.0 ps
     - 43.0 ps, 0 of 5,198 over
   * - IR drop, VDD and VSS
     - 0.32%, 0.32%
     - 0.32%, 0.32%
   * - Power (workload, TT)
     - 15.67 mW
     - 15.76 mW
   * - Placed cells, cell area
     - 39,894
     - 39,904, 5,588.8 um2
   * - Mutants
     - 29 of 30, 18 of 20 (30 of 30 with the bench of ``423b3c3``)
     - 30 of 30, 18 of 20; the two survivors in the control draw are the skid's head load (``tail_valid | accept`` stuck at 1) and the line-request gate's reset term
   * - Coverage
     - lines 100%, branches 98.7%
     - lines 100% (143 of 143), branches 98.7% (77 of 78, the else of ``rtl/lsu_frontend_pending.v:88``)

The IR and power figures are estimates, since they rest on the typical corner.
The flow's final database reads +0.003 ns of hold at FF, and on run flow-15's final database ``col_base[18]`` to ``u_skid.slot1[1106]`` read +4.7 ps where sign-off read -1.9 ps: sign-off reads these input paths a few ps worse than the flow, so the front end's hold margin stays thin.
