serializer-1: three restructurings of the slice's serializer loop
==================================================================

The slice misses setup on the serializer's one-cycle loop (run signoff-8: -0.197 ns at SS on ``u_serializer.pending`` to itself).
In sign-off's worst path the loop is, at SS on the flow-9 final database: clock to output 0.06 ns, the lowest lane per bank 0.23, the 32-way row select 0.26, the row's fan-out to the 32 compares 0.15, the compare 0.20, the 256-input last-group test 0.15, the last test's fan-out to the 256 lanes' load select 0.09 and that select 0.09 ns.
The ``pop`` that the last-group test sends to the FIFO's pointers misses too, by 0.142 to 0.153 ns (``u_fifo.head_slot``, ``head_copy`` and ``lane_next_slot``), so the last-group test is on both loops.

The requirements fix the serializer as one group per cycle, a loop that finds the first remaining lane, selects its row and compares all 32 lanes, so each trial keeps that function and its cycle timing and changes only how the loop is built.
Each was built from synthesis to global route in the slice's flow at 8 threads (the scripts of ``ea7910b``, except trial 2, run in ``build/`` with those of ``62405f7``, which differ only in a step that finds nothing in the slice), and each RTL was proved against the frozen serializer with Yosys's equivalence passes (``equiv_make``, ``equiv_simple -seq 1``, ``equiv_status -assert``: 1,326 of 1,326 points proven in 10 to 20 seconds; on a copy of each trial whose select takes the upper half first, 344 points were left unproven, and on a copy of trial 3 that loads ``fresh`` from the last-group test alone, 256).
Trials 1 and 3 passed the bench, coverage and mutant checks of sign-off (``signoff run signoff/lsu_slice.toml --only lock,design,bench,mutants,coverage``; 28 of 30 and 19 of 20 mutants caught, as with the frozen RTL), and trial 1 those of the top as well; trial 2's bench was not run.
A SymbiYosys miter of trial 1 against the frozen serializer by k-induction was still running after 10 minutes at depth 2 and was stopped.

1. **A select tree.** The lowest remaining lane's row comes from a tree of two-way selects, five deep, whose controls are OR trees beside it, in place of a one-hot lowest lane followed by a 32-way AND-OR select.
2. **The tree and a bitwise last-group test.** Trial 1, and the last group found from the rows themselves: a bank's remaining lanes share one row when no row bit is 1 in one of them and 0 in another, so the test runs beside the select and compare instead of after them.
3. **The tree and the lanes in two registers.** Trial 1, and the lanes register split in two: the left-over lanes and the next instruction's lanes, each loaded every enabled cycle, with a ``fresh`` register that says which one holds the lanes. The last-group test then drives only ``fresh`` and the FIFO's pointers, and the select moves behind the registers, where an AND-OR takes it from the start of the cycle.

.. list-table:: Slice, base, SS
   :header-rows: 1

   * - Figure
     - flow-9 (frozen RTL)
     - 1: select tree
     - 2: tree and bitwise test
     - 3: tree and split lanes
   * - Synthesized cells, area with SRAMs (um2)
     - 28,347, 10,266.0
     - 28,787, 10,329.7
     - 34,176, 10,867.5
     - 29,774, 10,444.1
   * - Placed WNS, TNS (ns); cells, area (um2)
     - -0.001, -0.001; 34,814, 5,415.4 (flow-8's placement)
     - -0.085, -14.9; 34,575, 5,315.4
     - +0.001, 0.000; 38,891, 5,869.6
     - -0.074, -2.3; 36,253, 5,609.1
   * - Tree before and after repair (ns); hold buffers
     - -0.245, -0.113; 1,801
     - -0.197, -0.160; 44
     - -0.055, +0.002; 4
     - -0.126, -0.075; 13
   * - Global route WNS, TNS (ns); overflow; wire (um)
     - -0.211, -49.9; 772; 584,602
     - -0.254, -58.3; 114; 538,550
     - -0.227, -32.8; 27,029; 781,616
     - -0.233, -17.3; 320; 562,533

What each showed:

- Trial 1 takes the select's logic down (the head's row reaches the compare at 0.44 ns at placement), but its worst path is still the loop, now from the head pointer through the head multiplexer, the tree, the compare, the 256-input last-group test (0.29 ns at placement) and the 256-way load select (0.13 ns of fan-out).
  Its overflow fell from 772 to 114 and its wire by 8%, and the tree's hold buffers from 1,801 to 44; why the hold repair needed so few was not examined.
- Trial 2 meets timing through the tree stage, with the last-group test off the loop, but its 5,400 added cells carry every lane's row bits to 16 OR trees per bank, and global routing overflowed by 27,029. It was not taken further.
- Trial 3's loop from the lanes to themselves leaves the critical list; its worst path is ``pop``: from ``fresh`` through its fan-out (0.13 ns at global route, one register for all 256 lanes, since synthesis merged the eight copies that the RTL writes), the select tree, the compare and the last-group test (0.19 ns) to the FIFO's pointers (0.08 ns of fan-out to 40 registers).
  Its TNS is a third of flow-9's and its overflow 320, but its worst slack on global-route wires is 22 ps below flow-9's.

Trial 3 was then built on to its final database in the same clone, with the flow's ECO stage (the scripts of ``ea7910b``):

.. list-table:: Slice, base, SS, routed
   :header-rows: 1

   * - Figure
     - flow-9 (frozen RTL)
     - trial 3
   * - Detailed routing, violations after each round
     - 24,422, 8,352, 7,420, 1,696
     - 19,791, 3,750, 3,048, 189
   * - Extracted routed block (ns)
     - -0.309
     - -0.255, TNS -21.2
   * - ECO stage: repair; full global route overflow
     - 1,000 added, 1,433 resized; 1,108
     - 637 added, 1,177 resized; 371
   * - ECO stage: routing passes, violations after each round
     - 26,940 ... 225; 1,590 ... 158; 1,019 ... 125
     - 21,597, 2,635, 1,668, 203, 35, 16, 16; 142, 30, 28, 21, 21, 0
   * - Final database
     - -0.197 ns, TNS -51.5 ns, hold -0.011 ns; 38,909 cells (2,456 SLVT); 125 routing violations
     - -0.129 ns, TNS -5.389 ns, hold -0.006 ns; 39,902 cells (1,895 SLVT); 0 routing violations

Trial 3 is kept: its final database misses by 68 ps less, its TNS is a tenth, and it routes clean, with 1,427 more synthesized cells (257 registers among them) and 3% more cell area at placement.
Its RTL is the serializer of this commit, and ``formal/equiv.sh slice_serializer`` is its proof; its databases were copied into ``build/`` as the slice of run flow-10 (runs/flow-10.rst).
Trials 1 and 2 were not kept.

No trial has closed the loop.
The slice's worst path is now the last-group test's ``pop`` into the FIFO's pointers (``fresh`` to ``u_fifo.head_copy`` at global route, and to ``u_fifo.lane_next_slot`` on the final database).
Its parts left to try: eight copies of ``fresh`` that synthesis keeps apart, and the pointers' registers hung later on the tree, since they take nothing but ``pop`` in that cycle.
