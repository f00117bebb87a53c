CI steps side by side (ci-2)
============================

Commit 30d3454 runs the three CI steps (the sign-off checks, the reference model's tests, and the flow to placement with its checks) side by side instead of in turn. ``.ci/run`` in a fresh clone of e8e159b, with an empty ``HOME``, on an otherwise idle machine::

    3 passed, 0 failed

    real    10m27.294s
    user    61m38.493s

The sign-off step's own lines::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 374 s

and the flow step's ``signoff run --early`` passed placement, exceptions, constrained and sdc. In turn the same steps took 13 minutes on the CI of the previous landing and 19 minutes in a clone here, so CI is now about half its time, with no check dropped. The lock item reads "not applicable" in a clone outside the project's own folder.
