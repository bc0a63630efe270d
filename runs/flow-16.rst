flow-16: the top's far clock gates hung on their own, and input hold behind the collector's delay cells
=======================================================================================================

Run flow-16 took the partitions of run flow-15 from their resize stage and the top from its tree stage, at the flow's thread counts (slice 8, front end and top 4), with the RTL of ``5ff2d33``.
The partitions ran with the scripts of ``b659f0d`` and the top with those of ``1c4e372``.

What changed
------------

- **Far clock gates at the top** (``630206d``, ``1c4e372``). In run flow-15 the placer put the 32 clock gates of ``u_completion``'s order queue, with their 11 registers each, in the strip 200 to 380 um from the clock pin. The gates stayed on the clock net, so the tree builder reached them with an H-tree over that span: the west region's registers came about 630 ps after the pin before the root's delay chain (13 buffers, where flow-14 needed 25), the hangs that tapped the tree's long branches loaded the way to those gates, and the ten rounds of hangs swung between +294 and -59 ps and ended 89 ps off. The tree stage now takes every clock gate outside the west region off the clock net before the tree is built, gives each a BUFx12 in front of its registers, and hangs the gates in groups like the strip's register clusters, ahead of the registers' mean by the gates' own delay, measured and corrected once.
- **Input hold behind a collector port's delay cell** (``b659f0d``, every level's resize stage). ``input_hold_cells`` leaves a path with a delay cell on it to hold repair, and so also the collector inputs whose own buffer the tree stage makes an HB4xp67; hold repair stops at its 5 ps margin, and sign-off read such a path 6.6 ps worse than the flow (run signoff-18). The resize stage now gives those endpoints the same 15 ps delay cell where 100 ps of setup remain.

A trial of the first form
-------------------------

The first form (``630206d``) let each far gate drive its registers directly.
On the partitions of run flow-15 its tree converged in six rounds, with 32 delay buffers at the root, and global route had no overflow, but on the routed wires an ICGx2 driving 11 registers read more than 55 ps of clock slew at SS, and the ECO stage gave all 32 gated nets 41 buffers after the tree had been balanced, which delays those registers' clock by the new buffers with no hang to make up for it.
That trial was stopped in the ECO stage's first routing pass, and the gates now get the BUFx12 that the tree builder put below each of them in run flow-15.

Partitions
----------

The front end's resize stage gave 10 collector endpoints the delay cell (26 cells added, 447 nets routed again in one pass, 0 violations).
Its final database reads +0.013 ns of setup, TNS 0, hold +0.003 ns at FF, 39,904 cells (577 SLVT) and 0 routing violations, against +0.022 ns and 39,894 cells in flow-15: the final stage's SLVT swap brought the resize stage's -0.013 ns back to +0.013 ns.
Its floorplan check (12 items), target check (1.4% SLVT) and scan shift (2 chains of 2,599 flops, 0 wrong bits) pass, and it passes sign-off in run signoff-19.

The slice has no input path behind a collector delay cell, and its resize stage gave no cell.
It repeated flow-15: its final netlist, DEF, views and LEF are the same files, and its SPEF and GDS differ only in their date stamps (the GDS compared record by record with its time stamps left out).
Its sign-off figures of run signoff-15 therefore still stand.

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - flow-15
     - flow-16
   * - Tree
     - 13 delay buffers at the root; ten rounds of hangs, worst misses +89 ps at SS and +44 ps at FF; hold -0.235 ns before repair, 2,478 hold buffers; -0.178 ns, TNS -3.663 ns, hold +0.002 ns after repair
     - 32 far gates off the tree, in 3 groups; 32 delay buffers at the root; six rounds of hangs, worst misses -40 ps at SS and +41 ps at FF; the gate groups' registers -13 to +5 ps from the registers' mean at SS and +3 to +9 ps at FF; hold -0.128 ns before repair, 707 hold buffers; -0.050 ns, TNS -0.491 ns, hold +0.004 ns after repair
   * - Global route
     - overflow 661, -0.342 ns (TNS -14.645 ns)
     - overflow 0, -0.195 ns (TNS -5.457 ns), hold -0.034 ns
   * - Detailed route
     - 5 violations
     - 5 violations
   * - ECO stage
     - -0.352 ns (TNS -23.132 ns) and 106 slew misses on the routed block; 12 far-sink buffers, 32 input hold cells, 986 cells added and 354 resized; three passes, 1 violation left; -0.090 ns (TNS -1.855 ns), hold -0.066 ns at FF, 17 slew misses
     - -0.201 ns (TNS -5.744 ns), hold -0.036 ns at FF and 141 slew misses on the routed block; 7 far-sink buffers, 31 input hold cells, 343 cells added and 66 resized; full global route overflow 0; first pass 0 violations; -0.141 ns (TNS -3.948 ns), hold -0.038 ns at SS and -0.031 ns at FF, 19 slew misses
   * - Resize stage
     - 177 cells added and 43 resized, 913 nets routed again; -0.023 ns (TNS -0.327 ns), hold +0.004 ns at FF, 8 slew misses after the first pass (not finished)
     - 117 cells added and 34 resized, 635 nets routed again in one pass, 0 violations; -0.047 ns (TNS -0.062 ns), hold +0.013 ns at SS and +0.004 ns at FF, 2 slew misses
   * - Final
     - not reached
     - -0.047 ns, TNS -0.062 ns, hold +0.004 ns, 18,587 cells (562 SLVT), 0 routing violations

The ECO stage read the worst path on the order queue's read, from ``u_completion.read_pointer[1]`` in the west region through 14 buffers into the strip, where the placer put the queue, and back to ``u_completion.head_select``::

    Startpoint: u_completion.read_pointer[1]$_SDFFE_PN0P_
    Endpoint: u_completion.head_select[19]$_SDFFCE_PN0P_
      178.740 2169.060 v _12774_/Y (OR3x2_ASAP7_75t_SL)
             -141.128   slack (VIOLATED)

The resize stage brought it to -0.047 ns, and the final stage found no LVT cell to swap on it.
The floorplan check (32 items), the target check (top 3.0% SLVT, the unit 4.2%) and the scan shift (12 chains, 0 wrong bits) pass on the final database, and sign-off with ``--only`` is run signoff-20: setup -0.047 ns on 4 endpoints, hold +0.0039 ns at FF, 2 slew pins at SS, IR 0.43%.

What was not done
-----------------

The order queue's place in the strip was not changed; its read path is the top's worst in the flow, and sign-off reads it at -0.0034 ns.
The top's drc and lvs were not run on this GDS (runs signoff-12 and signoff-10 are the last, on flow-12's and flow-11's), and the slice was not rebuilt.
