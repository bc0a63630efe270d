signoff-20: the top of run flow-16, with --only
===============================================

Sign-off 1.6d ran on the top of run flow-16 with the working tree of commit ``923e0e9`` (the top's scripts of ``1c4e372``; the run records and pending rows of this run not yet committed), timed on the partitions' final views of the same run:

.. code-block:: sh

   signoff run signoff/tarland_lsu.toml -j 6 --out build/signoff/tarland_lsu-flow16 \
     --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings,structure,size,levels,goals,faults,design,bench

It took 10 minutes.
drc, lvs, mutants, gatesim, equiv, coverage, rtl and record were not run; the top's mutants and coverage run in CI, the last drc of the top is run signoff-12 (flow-12's GDS) and its last lvs run signoff-10 (flow-11's GDS)::

    OPEN  electrical   9 of 13 items passed
    OPEN  slack        29 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  levels       1 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL tarland_lsu-base (not signed off): 18 passed; failed: levels; open: slack, electrical; not applicable: antenna, faults; not run: lock, coverage, mutants, gatesim, equiv, rtl, frozen, drc, lvs, rebuilt, record

``levels`` fails only on the slice, which no sign-off run has passed; the front end's item passes on run signoff-19.
No pending row named that miss, so ``levels`` read as failed; a row for it was added after the run, and ``signoff run signoff/tarland_lsu.toml -j 6 --only levels,slack,electrical,ir --out build/signoff/tarland_lsu-flow16-pending`` then read ``levels``, ``slack`` and ``electrical`` as open and ``ir`` as passed, with no row left under which nothing fails.
Setup misses at 4 of 9,101 endpoints, by 0.079 ns in all::

    -0.0466  u_frontend/bce_valid -> u_slice3/bc_in_valid
    -0.0292  col_valid -> u_frontend/col_valid
    -0.0034  u_completion.read_pointer[0] -> u_completion.head_select[19]
    -0.0001  u_completion.read_pointer[0] -> u_completion.head_select[3]

The first is the broadcast's valid bit through slice 2's feedthrough, which the slice's own sign-off misses on its share (``bc_in_valid`` to ``bc_out_valid``, -0.061 ns in run signoff-15).
The second is the collector's valid input into the front end, timed from the input delays' reference register at the registers' mean; the front end's hang came 12 ps before its target at SS in the tree stage.
The last two are the order queue's read path, which runs from the west region through the strip, where the placer put the queue, and back.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-16 (flow-14)
     - signoff-20 (flow-16)
   * - Setup at SS
     - -0.085 ns, 1 of 9,101 endpoints (``u_frontend/bce_valid`` to ``u_slice3/bc_in_valid``)
     - -0.047 ns, 4 of 9,101 endpoints (above)
   * - Hold at FF
     - -0.0042 ns, ``col_valid`` to ``u_frontend/col_valid``
     - +0.0039 ns, ``u_completion.ack_replay[14]`` to ``u_completion.entry[9].replay[7]/SI``, in func and shift
   * - Port-register skew at SS
     - clk 0.040 ns, hclk 0.028 ns
     - clk 0.054 ns (limit 0.0556), hclk 0.001 ns
   * - Clock slew at TT
     - 47.8 ps
     - 43.2 ps
   * - Slew
     - 3 pins at SS (``lrq_lanes[6]/D`` 0.330 ns), 2 at TT, 1 at FF
     - 2 pins at SS (``lrq_word[18]/D`` 0.328 ns, ``lrq_addr[38]/D`` 0.325 ns), 1 at TT, in the east region's line-request registers
   * - IR drop (static, TT), VDD and VSS
     - 0.59%, 0.59%
     - 0.36%, 0.43% beside the strip clusters' first repeaters (x 20.6, y 28.9 um)
   * - Power (TT)
     - 162.0 mW
     - 24.5 mW: the top and the front end's 15.76 mW of run signoff-19; the slices count only what their Liberty views state, since no sign-off run of their own has judged their GDS
   * - Routing
     - passes
     - passes

The IR and power figures are estimates, since they rest on the typical corner and the SRAMs' typical-only model.
The project's own checks pass on the same database: floorplan (32 items), targets (top 3.0% SLVT, the unit 4.2%) and the scan shift of all 12 chains.
