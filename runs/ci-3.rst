CI on the release commit (ci-3)
===============================

``.ci/run`` in a fresh clone of ``b5c8a22`` (release 1.0), with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, on a new machine of the same kind, while the flow's synthesis, placement and tree stages ran beside it at 8 threads::

    3 passed, 0 failed

    real    10m31.007s
    user    61m8.620s

The sign-off step's own lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 397 s

The time is that of ci-2 (10 min 27 s on an idle machine), about half the 20 minutes aimed at, with no check dropped. By the steps' log times the model's tests ended within a second, the sign-off step after 6 min 39 s (the mutants take most of it) and the flow step (synthesis and placement to the early sign-off run) after 10 min 30 s, so the flow step sets CI's time.
