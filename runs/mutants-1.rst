First mutant run (mutants-1)
============================

``signoff run signoff/nsb.toml --only mutants`` on commit 926f81d, the first commit whose bench passes all twelve runs. It took 555 s.

::

  FAIL  mutants      1 of 2 items passed, 555 s
          fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passed. The nine survivors of the draw over all modules, and what each needs from the bench:

======  ===================================================================  =================================================
mutant  change                                                               what would show it
======  ===================================================================  =================================================
0       CQ-full block of a completion always taken (``u_completion``)        a full CQ while other CQs complete
4       drop limit of a data phase after an AXI error (``nsb_prp_channel``)  a long read whose data is dropped after an error
5       fill test of the staging read-shape FIFO (``nsb_host_fifo``)         that FIFO full, with slow W acceptance
14      low-class term of a new arbitration round (``u_arbiter``)            grant shares of the three classes
16      one status bit of the clk_sata idle gate (``u_clocks``)              an idle sata domain woken by that bit alone
17      allocation bitmap of the translator (``u_translator``)               a tag reused while the port's own bitmap hides it
20      pointer record bit 30, CQ head bit 13 (``u_qptr``)                   a CQ head beyond 8,192
24      bank write select of a staging pair (``u_staging``)                  both ports of a pair reading at once
31      flush wait counter bit 3 (``nsb_port``)                              the 511-cycle flush wait
======  ===================================================================  =================================================

Mutant 17 is partly masked by design: the translator allocates only tags free in its own bitmap and in the port's ``tag_busy``, and the second bitmap covers the first in most cases. Mutant 16 changes only when the clk_sata idle gate opens, which the bench sees only if that bit alone would wake the domain.

Second run (mutants-2)
----------------------

The bench then gained four checks inside existing runs: a three-entry CQ filled with its head held (``queues``), grant shares of the high, medium and low classes with weights 3, 2 and 1 and an urgent queue rung part-way (``queues``), a 12 KiB read dropped after an error on its second list page (``errors``), and the 511-cycle flush wait, checked in every run and driven in ``errors``. The same command on the new bench::

  FAIL  mutants      1 of 2 items passed, 578 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Mutants 4, 14, 20 and 31 are now caught, and control mutant 100 with them. Mutants 0, 5, 16, 17 and 24 survive, for the reasons in the table, and stand in ``signoff/pending``. The twelve runs took 29 s together on a loaded machine.
