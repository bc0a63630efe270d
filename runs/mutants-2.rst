mutants-2: the aimed runs in the partitions' own benches
========================================================

The six runs aimed at the partitions' logic (``ecc_bits``, ``fifo``, ``carries``, ``entries``, ``credits`` and ``skid``) moved from an extra bench into the bench of each partition's design file, where a release counts them.
The top keeps them as an extra bench, because its own bench has eleven runs and sign-off allows twelve.
Each partition was checked with ``signoff run signoff/LEVEL.toml --only design,bench,mutants`` on the RTL of commit ``8f8ef4e``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Time
   * - ``lsu_slice``
     - 10 of 10 items, 41 s
     - 28 of 30
     - 18 of 20
     - 96 s
   * - ``lsu_frontend``
     - 10 of 10 items, 46 s
     - 30 of 30
     - 18 of 20
     - 95 s

The survivors of the whole draw are those of run mutants-1 (the clock pin of lane slot 0, and ``replay[9]`` on its hold path).
In control logic the slice keeps ``compare_write`` stuck at 1 in ``store`` from mutants-1, and one new survivor::

    survivor 110 (control): rtl/lsu_slice_row_set.v:45: u_serializer.group_last stuck at 0 in '~group_last',
    in the logic of u_row_set.u_accumulator_gate.enable

With the term stuck, the accumulator also loads on a store's last group.
The next store's first group takes an empty row set in place of the accumulator (``group_first ? 25'b0 : accumulator``), and a load never reads the accumulator, so no output changes.
It is an enable that saves power, which sign-off's proof did not decide within its time.
The front end's control survivors are the two of mutants-1 (the skid buffer's head load, and ``~rst_n`` in the request gate's enable).
