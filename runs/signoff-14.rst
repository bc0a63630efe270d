signoff-14: the top of run flow-13
==================================

The top's final database and GDS of run flow-13 (runs/flow-13.rst), built on the partitions' routed views of that run from its tree stage on, went through sign-off 1.6d with the working tree of commit ``31a46e9`` (this run's records not yet committed):
``signoff run signoff/tarland_lsu.toml -j 6 --out build/signoff/tarland_lsu-flow13 --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,size,levels,goals,faults``.
drc, lvs, design, bench, coverage, mutants, gatesim, equiv, rtl, frozen, rebuilt and record were not run on this top; drc last ran on the flow-12 top's GDS (run signoff-12).

Result
------

SIGNOFF FAIL, 13 checks passed::

    FAIL  electrical   7 of 13 items passed
    OPEN  slack        29 of 30 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  clocks       16 of 17 items passed
    FAIL  levels       1 of 2 items passed
    SIGNOFF FAIL tarland_lsu-base (not signed off): 13 passed; failed: clocks, electrical, levels, goals; open: ir, slack

``clocks`` fails only because nothing fails under its pending row any more, and the row is removed; ``levels`` fails because the slice is not signed off (run signoff-13), and ``goals`` measures no bench figure without the bench (its die-area goal passes, 99,510 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-12 (flow-12 top)
     - signoff-14 (flow-13 top)
   * - Setup at SS, func
     - +0.0128 ns
     - -0.145 ns on 2 of 9,101 endpoints: ``u_frontend/bce_valid`` through slice 2's feedthrough (0.331 ns in its view) to ``u_slice3/bc_in_valid``, whose setup in the slice's view is 0.307 ns
   * - Hold, func
     - +0.0046 ns at FF
     - +0.0025 ns at FF
   * - Hold, shift
     - -0.051 ns at SS (``rst_n`` to the synchronizer's first stage)
     - +0.0077 ns at SS, +0.0025 ns at FF
   * - Port-register skew, clk (SS)
     - 0.044 ns
     - 0.048 ns against 0.0556 (0 of 340 over)
   * - Port-register skew, hclk (SS)
     - 0.154 ns against 0.125 (``u_ahb_slave.data_index[0]``)
     - 0.018 ns (0 of 113 over)
   * - Clock slew at TT
     - 58.8 ps
     - 50.8 ps
   * - Slew
     - 0 pins over
     - 1 pin over at every corner, ``lrq_lanes[9]/D`` at 0.339 ns at SS (0.32 allowed)
   * - IR drop (static, TT)
     - VSS 1.10% at the strip's lane (80.8, 5.94 um), VDD 0.87%
     - VSS 1.11% and VDD 1.03% at the west edge (0.9, 18.4 um)
   * - Power (workload, TT)
     - 158.0 mW
     - 158.9 mW

The IR and power figures rest on the typical corner and the SRAMs' typical-only model, and are estimates.

What the changes of run flow-13 did
-----------------------------------

- ``rst_n``'s hold in shift mode passes: the flow's SDC now gives it the budget that shift mode checks, and the flow repaired it.
- hclk's port registers spread 0.018 ns where they spread 0.154: the tree stage moved five hclk registers that the tree builder had left 256 to 259 um from their tree buffers to leaves 48 to 49 um away (on this run's placement ``data_index[0]`` was not among them, and its clock is now 0.018 ns from the mean).
- The strip's lane no longer holds the worst drop; the worst now lies at the west edge, where the root's 24 BUFx12 delay buffers, placed at the clock pin, and the first repeaters of the hangs that take early taps on that chain stand within a few um of one another. The top's drop therefore stays over 1% on both rails.
- The setup miss is the slice's: the top's path crosses slice 2's feedthrough and ends at slice 3's ``bc_in_valid``, whose setup in the slice's view is the slice's own path to its FIFO entry gates' enables (runs/signoff-13.rst).
