signoff-17: the front end again, on the inputs of run flow-14
=============================================================

Sign-off 1.6d ran on the front end with the working tree of commit ``bbb8655`` (the pending rows and run records of this run not yet committed):
``signoff run signoff/lsu_frontend.toml -j 6 --out build/signoff/lsu_frontend-flow14``, on the front end's flow-12 databases, whose stage keys were moved by hand to this run's scripts (runs/flow-14.rst, Scripts and stage keys).
It ran again because the slice's FIFO changed (``ed72f85``), which the front end's configuration also reads; the top's run signoff-16 found run signoff-13's report older than that change.
It was not made with ``--record``.

SIGNOFF PASS, 28 checks passed, with every figure as run signoff-11 recorded it (its ``record`` check passes, 17 of 17)::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS lsu_frontend-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
