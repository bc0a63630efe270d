flow-15: the coalescer's starting lane and the register copy across a core reset, every level rebuilt
======================================================================================================

Run flow-15 rebuilt all three levels from synthesis at the flow's thread counts (slice 8, front end and top 4), with the RTL of ``5ff2d33``.
The build folder of run flow-14 was lost with its machine, so the slice, whose RTL and scripts are unchanged, was rebuilt as well.
Every stage ran with the scripts of ``bbb8655``, which are those of ``084fb0e``; a trial of the front end's resize stage with a larger hold margin ran with those of ``3cafd5c`` and was stopped (see Front-end hold).

What changed
------------

- **Coalescer's starting lane** (``5ff2d33``, front end). The coalescer's selection register was loaded with the lowest active lane, found on the mask before classification. When that lane was shared, the first busy cycle sent no line request and kept ``free`` low, so edge 2 waited a cycle: a generic stream with lanes 0 to 15 in the window and one line request per instruction ran at 0.5 instructions per cycle. The coalescer now finds its starting lane on the classified global lanes (``lsu_frontend_first`` on ``load_lanes``), which lengthens only the load path into the selection register. The selection loop and the edge-2 path are the frozen ones.
- **Register copy across a core reset** (``5ff2d33``, top). When a core reset cleared the core's acknowledge before the fabric saw it, the fabric's request stayed up, and after the release the core captured the superseded copy again and raised ``col_ready`` on it. While the fabric sees the core in reset it now withdraws an open request and starts no handshake.

The bench's ``workload`` run now ends with the line-rate streams, and the new ``reset_copy`` run resets the core 0 to 1 ns after a write of ``WINDOW`` (doc/verification.rst). Both fail on the RTL of ``54073a4``: 0.500 instructions per cycle against 1.000, and the superseded window at 27 of the 33 reset steps.

A first form of the coalescer change
------------------------------------

The first form found the lowest remaining lane's key with a tree of two-way selects on the remaining lanes and dropped the selection register.
It put the tree on the path from ``remaining`` through the key compares and ``free`` to ``advance`` (edge 2), which fans out to every load multiplexer, and the tree stage also put an HB4xp67 (85.7 ps) on ``u_coalescer.remaining[18]``'s output::

    Startpoint: u_coalescer.remaining[18]$_DFF_P_
    Endpoint: u_coalescer.key[427]$_DFFE_PP_
      85.673  444.218 v hold10319/Y (HB4xp67_ASAP7_75t_L)
             -33.420   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Step
     - select tree (stopped)
     - find-first on ``load_lanes`` (kept)
   * - Synthesis
     - 38,007 cells, 4,718.9 um2, 105.192 um wide
     - 39,338 cells, 4,867.5 um2, 108.216 um wide (10,207 um2, 48.0%)
   * - Global placement, before repair
     - -0.065 ns
     - -0.009 ns
   * - Placement
     - +0.002 ns, hold -0.049 ns
     - 0.000 ns, TNS 0, hold -0.049 ns, 35,453 cells
   * - Tree
     - -0.033 ns, TNS -10.34 ns
     - -0.004 ns, TNS -0.006 ns, hold 0.000 ns
   * - Global route
     - -0.077 ns, TNS -51.01 ns
     - -0.023 ns, TNS -1.04 ns, overflow 0

The tree form was stopped in its detailed route.

Front end
---------

The front end was built from synthesis, and its tree, ECO and resize stages ran on its own netlist of this run.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-8 to flow-12 (signed off in signoff-17)
     - flow-15
   * - Synthesis and outline
     - 38,275 cells, 106.488 um wide (10,044 um2), 47.8%
     - 39,338 cells, 4,867.5 um2, 108.216 x 94.320 um (10,207 um2), 48.0%
   * - Placement
     - +0.002 ns (flow-8's placement, kept)
     - 0.000 ns, TNS 0, hold -0.049 ns, 35,453 cells, 4,968.4 um2
   * - Tree
     - +0.008 ns (flow-8)
     - -0.031 ns before repair; 1,146 collector input buffers made delay cells; -0.004 ns, TNS -0.006 ns, hold 0.000 ns after repair
   * - Global route
     - -0.027 ns, overflow 0 (flow-8)
     - -0.023 ns, TNS -1.038 ns, hold +0.001 ns, overflow 0
   * - Detailed route
     -
     - 8 violations
   * - ECO stage
     - 173 added, 162 resized; -0.059 ns after the first pass
     - -0.038 ns on the routed block; 8 collector input buffers made delay cells, 2 input hold cells, 70 cells added and 203 resized; full global route overflow 3; first pass 0 violations, +0.024 ns, hold +0.018 ns at SS and +0.002 ns at FF
   * - Resize stage
     - 1 input hold cell; 27 nets routed again; -0.000 ns, hold +0.005 ns at FF
     - 16 cells added, 431 nets routed again in one pass, 0 violations; +0.022 ns, hold +0.019 ns at SS and +0.003 ns at FF
   * - Final
     - +0.008 ns, hold +0.005 ns; 38,554 cells (410 SLVT)
     - +0.022 ns, TNS 0, hold +0.003 ns at FF; 39,894 cells (576 SLVT), 0 routing violations

The project's floorplan check (12 items), target check (1.4% SLVT) and scan shift (2 chains of 2,599 flops, 0 wrong bits) pass on the final database.
Sign-off is run signoff-18 (runs/signoff-18.rst): every check but hold and the record passes, and the worst path inside the block is the coalescer's new load path into its selection register (+0.0245 ns).

Front-end hold
--------------

Sign-off read -0.0019 ns of hold at FF from ``col_base[18]`` to ``u_skid.slot1[1106]``, where the flow's final database read +0.003 ns: sign-off's extraction reads that input path 4.9 ps worse than the flow's, and the resize stage repairs hold to 5 ps.
A trial gave the resize stage a hold margin of its own per level, 10 ps for the front end (``3cafd5c``).
It added 688 hold cells where 5 ps added 16, legalization moved 3,992 cells that it had not changed, and after its first routing pass the front end read -0.020 ns of setup (TNS -0.119 ns), hold +0.006 ns at FF and 20 slew and 2 capacitance misses::

    eco: WNS -0.020 ns, TNS -0.119 ns, hold 0.019 ns (slow), 0.006 ns (fast), 20 max slew and 2 max capacitance violations resize_after repair

The trial was stopped in its second routing pass and reverted (``084fb0e``), and the resize stage ran again with the scripts of ``bbb8655``.
It repeated the first resize stage to the figure (16 cells added, 431 nets routed again, +0.022 ns, hold +0.003 ns at FF), and since the stamps of the first run's final, views and GDS stages stood, make did not run those again: the final database, views and GDS are those of the first run.
A repair of that one path that does not move the rest is left for a later run.

Slice
-----

The slice's RTL and scripts are those of run flow-14, and it repeated that run at every stage, to the figure: synthesis 29,556 cells and 4,347.6 um2 (179.496 um wide, 41.0%), placement -0.046 ns (TNS -1.324 ns, 35,959 cells), tree -0.093 ns (TNS -3.519 ns), global route 276 overflow and -0.551 ns, detailed route 197 violations, ECO stage -0.119 ns (TNS -13.756 ns) with 359 overflow and passes of 41, 1 and 0 violations, resize stage 516 cells added, -0.133 ns (TNS -17.265 ns) and 31 slew misses, and final -0.094 ns (TNS -14.604 ns), hold -0.005 ns, 41,844 cells (2,095 SLVT) and 0 routing violations; its routed picture came out the same file as flow-14's.
The floorplan check (22 items), the target check (5.0% SLVT) and the scan shift (2 chains, 0 wrong bits) pass on its final database.
Its sign-off figures of run signoff-15 therefore stand, and it was not signed off again.

Top
---

The top was built from synthesis: its floorplan and placement on the partitions' early views of this run, and from its tree stage on their routed views.

.. list-table::
   :header-rows: 1

   * - Step
     - flow-14
     - flow-15
   * - Synthesis and outline
     - 11,499 cells; 912.546 x 108.840 um (8.38:1, 99,322 um2)
     - 11,532 cells, 1,703.1 um2; 914.274 x 108.840 um (8.40:1, 99,510 um2), the front end 1.728 um wider
   * - Placement
     - -0.002 ns, TNS -0.003 ns, 16,781 cells, overflow 0
     - -0.027 ns, TNS -0.789 ns, hold -0.041 ns, 16,712 cells, overflow 0
   * - Tree
     - 25 delay buffers at the root; the partitions' hangs miss their targets by -37 to -6 ps at SS; -0.035 ns and hold +0.004 ns after repair
     - 13 delay buffers at the root; ten rounds of the 37 strip and east hangs ended with worst misses of +89 ps at SS and +44 ps at FF (+294, +108, +57, -59, +115, +80, +71, +144, +72 in the rounds before); hold -0.235 ns before repair, 2,478 hold buffers on 3,178 endpoints; -0.178 ns, TNS -3.663 ns, hold +0.002 ns after repair
   * - Global route
     - overflow 0, -0.115 ns on global-route wires
     - overflow 661, -0.342 ns (TNS -14.645 ns) on global-route wires
   * - Detailed route
     - 10 violations
     - 5 violations
   * - ECO stage
     - -0.076 ns on the routed block; 287 cells added and 27 resized; overflow 0; -0.085 ns, hold -0.011 ns at FF
     - -0.352 ns (TNS -23.132 ns) and 106 slew misses on the routed block; 12 far-sink buffers, 32 input hold cells, 986 cells added and 354 resized; full global route overflow 0; first pass 1 violation, -0.090 ns (TNS -1.855 ns), hold -0.037 ns at SS and -0.066 ns at FF, 17 slew misses
   * - Resize stage
     - 66 cells added or resized, 191 nets routed again; -0.085 ns, hold +0.000 ns at FF, 3 slew misses
     - 177 cells added and 43 resized, 913 nets routed again; first pass 1 violation, -0.023 ns (TNS -0.327 ns), hold +0.015 ns at SS and +0.004 ns at FF, 8 slew misses; the second and third passes not finished at the commit of this record
   * - Final
     - -0.085 ns, TNS -0.085 ns, hold +0.000 ns, 18,714 cells (164 SLVT), 0 routing violations
     - not reached at the commit of this record

The tree is the step that went wrong.
The strip registers of the config pipe and the completion relays came out latest: ``u_config_pipe.stage[1].data_q[27]`` at 1,181 ps at SS against the registers' mean of 967 ps, and ``completion[3].u_relay.stage[3]`` at 1,179 ps.
Hold before repair missed by up to 0.235 ns, on scan links from ``u_completion`` into those relays (``u_completion.order[3].slot[4]`` at 863 ps to ``completion[3].u_relay.stage[3].data_q[1]/SI``).
Hold repair put up to eleven HB4xp67 cells on such a relay's output, which also drives the completion logic, so the worst setup path after the tree runs through them (``completion[3].u_relay.stage[3].data_q[25]`` to ``u_completion.entry[12].replay[25]``, -0.178 ns).
The extra cells are what overflowed the global route after the tree.
What made the hangs swing was traced in run flow-16: the placer had put the order queue's 32 clock gates in the strip, 200 to 380 um from the clock pin, and the tree builder reached them with an H-tree over that span, whose long branches the hangs then tapped.

The top's resize stage was in its second routing pass when this record was committed, and it was never finished: run flow-16 rebuilt the top from its tree stage with the cause above mended (runs/flow-16.rst).

Scripts and stage keys
----------------------

Every stage that stands in this run ran with the scripts of ``bbb8655``, which ``084fb0e`` has again.
While ``3cafd5c`` was in the tree, the slice's make ran its resize stage with the new ``resize.tcl``, which read no margin from its environment and took its default of 5 ps, the same command as before; its stamps for the resize, final and views stages were moved to the keys of ``3cafd5c`` and, after the revert, back to those of ``bbb8655`` (``.resize.752bfab61ee0fcce``, ``.final.bc44d30af7a48fc2``, ``.views.bae30af0051fd645``), so ``make`` finds the slice up to date.
The front end's final, views and GDS stamps are those of its first run (see Front-end hold).
