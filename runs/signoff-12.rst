signoff-12: the top of run flow-12
==================================

The top's final database and GDS of run flow-12 (runs/flow-12.rst), built on the partitions' routed views of that run from its tree stage on, went through sign-off 1.6d in two runs, at commit ``6d60516``:

- ``signoff run signoff/tarland_lsu.toml -j 4 --out build/signoff/tarland_lsu-flow12 --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,size,levels,goals,faults``;
- ``signoff run signoff/tarland_lsu.toml -j 1 --only drc --out build/signoff/tarland_lsu-drc12``, on the same GDS.

The first run was made after the slice's serializer had changed in the working tree (commit ``0ed64b7``), so its ``levels`` check reads both partitions' reports as changed since; it says nothing of the top itself.
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``frozen``, ``lvs``, ``rebuilt`` and ``record`` were not run.

Result
------

SIGNOFF FAIL, 13 checks passed::

    OPEN  slack        27 of 30 items passed
    FAIL  electrical   13 of 14 items passed
    OPEN  ir           1 of 2 items passed
    OPEN  clocks       14 of 16 items passed
    FAIL  levels       0 of 2 items passed
    SIGNOFF FAIL tarland_lsu-base (not signed off): 13 passed; failed: electrical, levels, goals; open: ir, slack, clocks

The drc run took 3 h 4 min (11,020 s) on one thread and passed on the 203 of the die's 1,012 windows that the deck ran on; its 75,532 markers in 17 rules that stock blocks break too are not judged, and the check failed only because nothing failed under the pending row ``tarland_lsu:drc``, which is removed::

    FAIL  drc          3 of 4 items passed, 11020 s
            fail pending/*: nothing fails under the pending row tarland_lsu:drc: remove the row

``electrical`` fails only because nothing fails under its pending row any more: every pin is within the slew, capacitance and fanout limits.
``goals`` measures no bench figure without the bench; its die-area goal passes (99,698 um2 against 100,000).

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-10 (flow-11 top)
     - signoff-12 (flow-12 top)
   * - Setup at SS, func
     - -0.012 ns (``col_offset[130]``)
     - +0.0128 ns (``u_frontend/bce_valid`` to ``u_slice3/bc_in_valid``); output setup +0.0447 ns
   * - Hold, func
     - -0.038 ns at FF (115 endpoints)
     - +0.0046 ns at FF (``u_slice1/ecc_double[2]`` to a completion relay), +0.011 at TT, +0.020 at SS
   * - Hold, shift
     - 
     - -0.051 ns at SS, -0.031 at TT, -0.020 at FF, on 2 of 11,960 endpoints: ``rst_n`` to ``u_reset_tree.u_reset_sync.u_sync.stage1`` and ``stage2``
   * - Port-register skew, clk (SS)
     - 0.166 ns (198 of 340 over)
     - 0.0436 ns against 0.0556 (0 of 340 over)
   * - Port-register skew, hclk
     - 0.129 ns against 0.125
     - 0.154 ns at SS and 0.128 at TT, 1 of 113 over: ``u_ahb_slave.data_index[0]``, 0.535 ns against a mean of 0.382 ns at SS
   * - Clock slew at TT
     - 341 ps (47 pins over 60)
     - 58.8 ps, 0 of 2,787 over
   * - Slew, capacitance, fanout
     - 9 pins over the slew limit at SS
     - 0 pins over
   * - IR drop (static, TT)
     - VSS 11.16%, VDD 1.30%
     - VSS 1.10% (7.71 mV at ``clock_cluster23_repeater1``, 80.8, 5.94 um), VDD 0.87%
   * - Power (workload, TT)
     - 
     - 158.0 mW, of which 149.6 mW in the partitions' views

The IR and power figures rest on the typical corner and on the SRAMs' typical-only model, and are estimates.

Causes read from the reports
----------------------------

- **Shift hold on rst_n.** In ``shift`` the reset synchronizer is bypassed and ``rst_n`` is a tester input timed on ``clk`` with a hold budget of 0 at the mean arrival. The flow's own SDC kept the ``func`` treatment (a bound and a false hold path), so no stage repaired that hold. The flow's SDC now gives ``rst_n`` a budget of 0 at the mean arrival both ways (commit ``31a46e9``); on this top's final database it then reads -0.063 ns at the slow corner in the flow, which the flow's hold repair sees.
- **hclk port-register skew.** The tree builder had left ``u_ahb_slave.data_index[0]`` (at 2.3, 1.6 um in the west region) on the leaf of ``clkbuf_4_8__f_hclk`` at x = 246 um; the tree's repair buffers and the ECO stage's far-sink buffer on that wire clocked it 0.15 ns after the other port registers. The tree stage now moves a register more than 100 um from its tree buffer to the nearest leaf (commit ``31a46e9``): on this top's placement, four hclk registers move, ``data_index[0]`` from 249.8 to 49.7 um.
- **VSS drop.** Every point above 5 mV lies on the strip's lane at y = 5.94 um, at x = 75 to 82 and 170 to 186 um, where the repeaters of the tree's hangs stand: their chains leave the tree at nearby taps, so the second repeater of some 14 hangs fell within 7 um of one row. The tree stage now moves each hang's repeaters on the lane to one of five rows 2.16 um apart (commit ``31a46e9``).

These changes take effect in the top's next build; none of them was judged on this database.
