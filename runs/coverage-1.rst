First coverage run (coverage-1)
===============================

``signoff run signoff/nsb.toml --only coverage`` builds the bench with Verilator's line and branch coverage and runs all twelve runs. It did not reach a figure, before or after the bench changes below, because the ``workload`` run fails in that build::

  ERROR coverage     1 of 2 items passed, 136 s
          error run: run test=workload of nsb_tb does not pass: BENCH FAIL, after: ERROR at 21265.3 ns,
          clk_core edge 19123: command interval 19 clk_core cycles, bound 16

Cause
-----

The bench draws every random choice from the one ``$urandom`` stream that all its processes share. The host memory, the eight disks and the doorbell and MSI-X drivers all draw at the same clk_core edges, so the order in which the simulator runs them decides who gets which number. The coverage build orders them differently from the plain build, and the workload then offers another mix of reads, writes and flushes and sees other latencies.

The interval is close to its bound for every stream we tried, on the RTL of commit 861f692:

===========================================  ===========================
build and seed                               ``command_interval_cycles``
===========================================  ===========================
plain build, seed 1 (the bench check)        16
plain build, seeds 2 to 10                   17 to 20
coverage build, seed 1 (the coverage check)  19
coverage build, seeds 2 to 8                 18 to 19
===========================================  ===========================

The bench check passes only because its own stream gives 16. This is the throughput margin already noted in bench-1, and it now also stops the coverage check.

Coverage reached
----------------

Each run still writes its coverage data before it ends, so the counts can be read from the twelve data files with ``verilator_coverage``. Counted over ``rtl/`` in the way the check counts them, with the instances of a module taken together, they give these figures. They are our own count and not the check's, since the check stops at the failed run.

=======================  ===================  ===================
bench                    lines                branches
=======================  ===================  ===================
before (commit 861f692)  1881 of 1907, 98.6%  1030 of 1057, 97.4%
after this change        1911 of 1927, 99.2%  1051 of 1067, 98.5%
=======================  ===================  ===================

The RTL changed between the two counts (a reset fix in the AXI master), so the totals differ. No exclusion was needed for 90%, and none was declared.

What changed in the bench
-------------------------

- ``queues``: an SQ and a CQ are deleted, doorbells for both are sent and must be ignored, and both are created again at new addresses and used from slot 0. The delete paths of the arbiter and the pointer table were never run before.
- ``errors``: disk 2 answers FLUSH CACHE EXT with ERR, once with ABRT (Internal Error) and once with UNC and IDNF together (UNC wins), with a second flush behind it. Disk 1 reports ABRT in the NCQ log, which maps to Internal Error. The disk model had reported that case as an abort, against the status table of the interface note.
- ``tags`` and ``prp`` gained the two tests of mutants-2.
- The flush check now judges a flush by the FLUSH CACHE EXT answers taken before the flush's CQE W beat, and numbers each answer by the FLUSH CACHE EXT it belongs to. With the old count, a failed FLUSH CACHE EXT made the next successful flush look unanswered.

Each new check was seen to fail once on a bad input. A disk model that reported the wrong error for the failed flush and for the ABRT tag gave ``status sct 0 sc 06 dnr 0, expected sct 2 sc 81 dnr 0`` and ``expected sct 0 sc 07 dnr 0``, and a bench that kept SQ 9 alive gave ``SQE fetch at 0000004000518140 outside every SQ``.

Still not reached
-----------------

- The ``default`` arms of the state registers in the completion poster and the translator, which no input can reach.
- The translator's cancel path (``cancelling``) and its waits on ``rewind_ready`` and ``context_ready``, and the arbiter's rewind from the record store (``walk_rewind``).
- The AXI master's new ``cqe_drop`` branch, added with the reset fix while this run was made.
- The walker's drop counter after a data error (``drop_count``), the transmit credit at its limit, and the port's waits on ``log_finish`` and ``flush_error_finish``.

Open
----

The coverage check cannot pass until ``workload`` passes in the coverage build. Giving each bench process its own generator, seeded from its name, would make every build (plain, coverage, mutants, netlists) drive the same stimulus. That changes the workload's stream in the plain build as well, so its figure would then move somewhere in 17 to 20 unless the design gains margin.
