signoff-1: the first make signoff to the end
=============================================

``make signoff SIGNOFF_ARGS=--record`` on commit ``614d248``, with the routed databases of run flow-2 (every build stamp was current, so make rebuilt nothing).
Two to three minutes into the run, an edit of flow/flow.mk (the new picture rule, whose file the GDS stage's key hashes) made a picture command stream the slice's and the front end's GDS again from the same final databases; the drc and lvs results of both match the slice's earlier trial and the front end's stopped run.
It ran the three full ``signoff run``\ s side by side, the project's own checks beside them, then ``signoff run --early`` on each placed database, then flat timing.
By their last checks' times the full runs took about 32 minutes (slice) and 37 minutes (front end); the top's was ended by the kernel, below.
Afterwards, on commit ``40f9826`` and later, flat timing was run again with a corrected check, the top's drc and lvs were run again alone, and the structure check once more with the allowed unread inputs.

Verdicts
--------

===============  ===================  ==============================================================================
Level            Verdict              Failing checks (each a row in signoff/pending)
===============  ===================  ==============================================================================
lsu_slice        SIGNOFF FAIL         structure, lvs, electrical, slack, drc, mutants, clocks, ir, routing; record
                                      only for a stale pending row (removed)
lsu_frontend     SIGNOFF FAIL         structure, electrical, slack, lvs, drc, mutants, routing
tarland_lsu      no verdict           structure, crossings, electrical, slack, routing, clocks; drc ended by the
                                      out-of-memory killer, so lvs, levels, goals, faults and record never ran
===============  ===================  ==============================================================================

Passed at every level: lock, placement, size, design, grid, crossings (partitions), equiv, bench, coverage, parasitics, corners, rtl, gatesim (on the final netlists), power, exceptions, constrained and sdc.
The slice also passed macros; the front end passed ir and clocks; the top passed macros, ir and mutants (at the top level).
``signoff run --early`` gave SIGNOFF PARTIAL with no failing item at every level.

Main figures, from each run's report (func mode):

===============  ==================  ====================  ==================  ================================
Level            Setup at SS         Hold (worst corner)   Slew pins at SS     Layout
===============  ==================  ====================  ==================  ================================
lsu_slice        -0.437 ns (785)     -0.037 ns at FF       397                 373 shorts; IR drop 6.6%
lsu_frontend     -0.170 ns (74)      -0.004 ns at FF       25                  76 shorts
tarland_lsu      -0.542 ns (1,314)   -0.100 ns at FF       15                  6 routing violations
===============  ==================  ====================  ==================  ================================

Mutants at each level's own bench: slice 24 of 30 (80%), front end 18 of 30 (60%, control 12 of 20), top passed.

Own checks
----------

All passed in the same make signoff: floorplan and scan placement (22, 12 and 32 items), targets (SLVT share 3.4%, 0.7% and 4.7%, 3.0% over all 231,868 cells; no partition wire below M7 but on a pin), the scan shift simulation on every final netlist (slice and front end two chains each, the top all 12 chains through the partitions, 0 wrong bits) and the four-state reset check.

Flat timing failed in make signoff on 3,921 drivers without parasitics.
Every one of them drives nothing: the tree builder's dummy loads (2,037), the five unread AHB-Lite input bits, and 1,879 outputs of front-end gates that nothing reads, for which no extractor writes a net.
The check now fails only on a driver that has a load (seen to fail on a front-end SPEF with one loaded net removed), and its run after the fix is below.

``scripts/flat_timing.sh --variant base --jobs 2`` on commit ``40f9826``, over the three levels' final netlists and sign-off's extracted parasitics, one session a corner and mode (about 5 to 7 minutes and 3.9 GB each):

===============  ======================================  ======================================
Session          Setup WNS, TNS, failing endpoints        Hold WNS, TNS, failing endpoints
===============  ======================================  ======================================
slow, func       -0.542 ns, -789.6 ns, 4,552              -0.071 ns, -53.5 ns, 1,850
slow, shift      -3.239 ns, -367.4 ns, 116                -0.071 ns, -53.5 ns, 1,850
fast, func       -0.027 ns, -0.230 ns, 18                 -0.100 ns, -125.5 ns, 4,109
fast, shift      -2.565 ns, -292.7 ns, 116                -0.100 ns, -125.6 ns, 4,113
===============  ======================================  ======================================

All four sessions fail on slack, as the levels do alone; the worst setup and hold paths are the top's own (the reset tree into the completion logic, and the completion logic's hold at FF).
In shift, the worst paths run from ``scan_en`` to the hclk registers of the count crossing, which the clk-to-hclk maximum delay of 1.111 ns binds as well.
In func one endpoint is unconstrained: the first stage of the core reset synchronizer, whose input is asynchronous.

The top's drc
-------------

Sign-off's drc on the top cut the GDS into windows and ran the deck on them; its own process grew to about 45 GB and the kernel's out-of-memory killer ended it, once in make signoff beside the other runs and once alone (``--only drc,lvs``, 44.9 GB resident when it was killed, on a 47 GB machine).
Sign-off's lvs, run alone (``--only lvs``), was ended the same way at 43.6 GB.
The top therefore has no sign-off drc, lvs or record; both are ``tool:`` rows in signoff/pending.
``scripts/top_drc.sh`` stands in, the platform's KLayout deck with any marker a failure. Three tries shaped it:

- Over the whole top GDS, in the deck's own deep mode, it had not passed the well rules after 40 minutes; stopped.
- Over a copy with the partitions' cells emptied (each partition has its own sign-off drc), it spent over 20 minutes on one active-layer rule; stopped.
- The cells' front-end layers (GDS layers 1 to 17), which come only from the kit's cells, are now left out of the copy too, and a run-time copy of the deck drops its deep mode and uses 50 um tiles, so that its 8 threads share the work. This run passed the front-end sections in about 20 minutes, at up to a minute for each rule on empty layers, and had not finished when this was written.

So the top has no drc result yet; the stand-in's weaknesses (no front-end rules, no rule between a top shape and a partition's, markers on a tile border counted twice, no rule set aside as sign-off sets stock rules aside) are written in the script.

Structure
---------

The unread inputs are now listed under ``[[allow]]`` with their reasons: ``test_mode`` in both partitions (their clock gates take ``scan_en``; the port keeps the test interfaces alike), and ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:30]`` at the top (word registers decoded by ``haddr[3:2]``, transfers started by ``htrans[1]``, no field above bit 29).
``signoff run --only structure`` then passed every structure item at all three levels, and failed only on the pending rows that named those inputs, which are removed.
