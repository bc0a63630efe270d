signoff-18: the front end of run flow-15
========================================

Sign-off 1.6d ran on the front end with the working tree of commit ``141b30e`` (the scripts of ``bbb8655``; the run records of this run not yet committed):
``signoff run signoff/lsu_frontend.toml -j 6 --out build/signoff/lsu_frontend-flow15``, on the front end's final database and GDS of run flow-15, with the coalescer that starts at the lowest global lane (``5ff2d33``).
It was not made with ``--record``, since the front end does not pass.

SIGNOFF FAIL, 26 checks passed::

    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.0019 ns (at least 0), col_base[18] to u_skid.slot1[1106]$_DFF_P_/D; 1 of 10532 endpoints miss, by 0.0019 ns in all
            fail hold/shift/FF: -0.0019 ns (at least 0), col_base[18] to u_skid.slot1[1106]$_DFF_P_/D; 1 of 15866 endpoints miss, by 0.0019 ns in all
    FAIL  record       15 of 17 items passed
            fail power_mw: 15.67, recorded as 14.912 (within 0.298)
            fail synth_cells: 39338, recorded as 38275 (within 766)
    SIGNOFF FAIL lsu_frontend-base (not signed off): 26 passed; failed: slack, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The flow's final database read +0.003 ns of hold at FF, 4.9 ps more than sign-off on that input path.
The ``record`` check compares with the figures that run signoff-11 recorded before the coalescer's change; the RTL change moved the synthesized cells and the workload's power.
Every other check passes: equivalence of the netlist against the RTL, bench, coverage, mutants, gatesim, lvs, drc, routing, IR, clocks, electrical and the constraint checks.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-17 (flow-12)
     - signoff-18 (flow-15)
   * - Setup at SS
     - +0.0080 ns inside, ``u_coalescer.select[17]`` to ``key[84]`` (signoff-11); output setup +0.0049 ns
     - +0.0245 ns inside, ``u_skid.head_select[0]`` to ``u_coalescer.select[18]``; output setup +0.0068 ns (``bcw_lane_bank[121]``)
   * - Hold at FF
     - +0.0035 ns
     - -0.0019 ns (1 endpoint, ``col_base[18]`` to ``u_skid.slot1[1106]``), in func and shift
   * - Port-register skew at SS
     - 26.2 ps
     - 23.7 ps, 0 of 4,008 over
   * - Clock slew at TT
     - 42.8 ps
     - 43.0 ps, 0 of 5,198 over
   * - IR drop, VDD and VSS
     - 0.30%, 0.30%
     - 0.32%, 0.32%
   * - Power (workload, TT)
     - 14.91 mW
     - 15.67 mW
   * - Synthesized cells, die area
     - 38,275 cells, 10,044 um2
     - 39,338 cells, 10,207 um2
   * - Mutants
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20: the survivor in the draw of all is the starting lane's find-first with ``below0[29]`` stuck at 1, which costs a cycle only when the lowest global lane is 29 to 31. With the bench of ``423b3c3``, whose one-line stream moves the lowest global lane over every position, ``signoff run signoff/lsu_frontend.toml --only design,bench,coverage,mutants,gatesim`` catches it: 30 of 30 and 18 of 20; the control draw's two survivors (the skid's head load and the line-request gate's reset term) lie in code that this change did not touch.
   * - Coverage
     - passes
     - lines 100% (143 of 143), branches 98.7% (77 of 78; ``rtl/lsu_frontend_pending.v:88``, the else of a condition)

The worst path inside the block is now the coalescer's new load path into its selection register, which has 24.5 ps to spare.
The IR and power figures are estimates, since they rest on the typical corner.
A first sign-off of the same databases, ended 4 minutes in to rerun the resize stage, had shown the same hold miss.
