Error reaction, unreached survivors and SQ delete (bench-5)
===========================================================

Three open points of bench-4 were taken up: survivor 90 with the bench's too strict check after an error FIS, survivors 6 and 29, and an SQ delete that meets a fetch already granted. The runs below are at sign-off's seed unless a seed is named.

Reaction to an error FIS
------------------------

The port's parser reports a FIS in the clk_sata cycle after its last dword reaches the input register, and the issue logic stops starting commands in that cycle (``any_event``) and for good one cycle later (``error_pending``). A command that it started in the two cycles before has its first dword offered 3 or 4 clk_sata cycles after the error's last dword. The bench allowed 2, on the taken dword, so it could fail the RTL, and the interface gave no bound at all, so a port that started one cycle later (mutant 90, offered after 5) could not be told from a correct one.

``interface.rst`` now gives the bound: the first dword is offered by the fourth clk_sata edge after the error's last dword, or by the second after the last dword of a Data FIS sent ahead of it. The disks check exactly that, on the offered dword. The ``errors`` run sweeps a timed error FIS, as a Set Device Bits and as a D2H Register FIS, in clk_sata steps across the arrival of a new read at every idle port (``verification.rst``, error sweep). At seeds 1 to 3 every port sends the read 4 cycles after the error at the last sending time and after the recovery one cycle later. With the fault applied by hand to a copy::

  mutant 90 (port 2):      ERROR at 113415.7 ns, clk_core edge 101992: disk 2: command 60 offered 5 clk_sata cycles after the error FIS
  the same fault, port 0:  ERROR at 113348.9 ns, clk_core edge 101932: disk 0: command 60 offered 5 clk_sata cycles after the error FIS
  old bound of 2, the RTL: ERROR at 114429.8 ns, clk_core edge 102904: disk 0: command 60 offered 4 clk_sata cycles after the error FIS

The first read of each round waits one cycle for the idle clk_sata to wake, so port 0 gets its error one cycle later than the others. A first version that ignored this left port 0's last sending time untested.

Survivors 6 and 29
------------------

Both change logic that the ports cannot reach. ``make check-unreached`` proves with sby that the staging read-shape FIFO never holds four beats (``abc pdr``, about 80 s, every staging input free), and runs a probe bound into the poster over the twelve runs at seeds 1 to 3 that fails on an allocation meeting a cancel or reset cut of its tag::

  UNREACHED PASS shape_fifo: proved
  UNREACHED PASS poster_cut: errors seed 1: 357 allocations, 0 cancels, 0 cycles with reset cuts, 0 meetings (BENCH PASS)
  UNREACHED PASS poster_cut: reset_host seed 1: 243 allocations, 0 cancels, 84 cycles with reset cuts, 0 meetings (BENCH PASS)

Over all 36 runs: 12,594 allocations, 255 cycles with reset cuts, no cancel and no meeting. Both parts fail on their patched copy in ``tests/cases``. A PDR proof over the translator and the poster with free inputs ran 15 minutes without an answer and was stopped; it would also need a model of the ports. The argument from the RTL is in ``verification.rst``, and both are design questions U1 and U2.

SQ delete with a fetch granted
------------------------------

The delete packet only clears the arbiter's ``created`` flag. A grant made in the cycle before still reads its configuration, issues its AR and pushes a fetch record, and the record is marked stale only by a rewind or a core reset, so the entry runs. The host may free the SQ's memory as soon as the delete command completes, so ``interface.rst`` now says that an entry whose SQE data comes back from the delete's edge on is discarded. The ``queues`` run deletes SQ 20 in the beat after its tail doorbell and fails on the RTL at every seed (16, 48 and 36 cycles from the delete to the entry's last R beat at seeds 1 to 3)::

  ERROR at 43844.5 ns, clk_core edge 39428: command 101 of deleted SQ 20 reached disk 0, its entry taken at edge 39368 and the delete at 39352
  ERROR at 44671.8 ns, clk_core edge 40172: CQ 1 slot 10: CQE for command 101 of deleted SQ 20, its entry taken at edge 39368 and the delete at 39352

The RTL is left as it is (design review D1). A copy of the arbiter that also marks its grant, slot and address stages and its records stale on a delete passed all twelve runs at seed 1 and the ``queues`` run at seeds 2 and 3, which shows that the rule can be met.

Runs
----

On ``cc815c3``, the commit before the delete case::

  $ signoff run signoff/nsb.toml -j 3 --only lock,design,bench,coverage --out ...
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        15 of 15 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 146 s
  $ signoff run signoff/nsb.toml -j 3 --only mutants --out ...
  PASS  mutants      2 of 2 items passed, 836 s

On ``68e7179``, with the delete case::

  FAIL  bench        14 of 15 items passed, 148 s
          fail run/test=queues: BENCH FAIL, after: ERROR at 43844.5 ns, clk_core edge 39428: command 101 of deleted SQ 20 reached disk 0, ...
  ERROR coverage     1 of 2 items passed, 152 s
          error run: run test=queues of nsb_tb does not pass: ...
  ERROR mutants      0 of 1 items passed, 182 s
          error run: with no mutant on, run test=queues of nsb_tb does not pass on the RTL as Yosys reads it: ...

The three stand in ``signoff/pending`` until the arbiter is fixed.

=============================  ======================  ======================  ======================
figure                         ``98e614a``             ``cc815c3``             ``68e7179``
=============================  ======================  ======================  ======================
mutants, all                   27 of 30                27 of 30                not run (queues fails)
mutants, control logic         19 of 20                20 of 20                not run (queues fails)
survivors                      6, 18, 29, 90           6, 18, 29               not run
lines, branches                99.05%, 98.34%          99.05%, 98.34%          not run (queues fails)
``errors`` run, clk_core       107,440                 111,280                 111,280
``queues`` run, clk_core       57,489                  57,489                  58,370
twelve runs, simulation time   12.98 s                 15.14 s                 13.76 s
=============================  ======================  ======================  ======================

The simulation times are the sums of the runs' wall times in sign-off's build on this machine, which was shared with other jobs, so they move by a second or two between runs. The bench figures are unchanged: ``doorbell_latency_cycles`` 10, ``fis_stall_cycles`` 0, ``fis_busy_pct`` 59, ``command_interval_cycles`` 15.

Not checked
-----------

- The lock check found no ``../shared/lock`` beside this clone, so it compared nothing.
- Gate-level runs were not repeated. The ``queues`` run will fail on the netlists as on the RTL.
- No run cancels a tag, so the probe says nothing about cancels.
- The sweep runs with the transmit stream idle, so the allowance after a Data FIS sent ahead is checked but not set up.

The arbiter fix
---------------

Commit 18d2178 takes the copy's rule into the RTL: a delete marks the grant, slot and address stages and every waiting fetch record of its SQ stale, as a rewind already did, so the entry is dropped when its SQE comes back. On that tree::

  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        15 of 15 items passed, 191 s
  PASS  coverage     3 of 3 items passed, 201 s
  figures: ... bench_fis_stall_cycles=0 bench_fis_busy_pct=59 bench_command_interval_cycles=15
  PASS  mutants      2 of 2 items passed, 1051 s

Coverage is 99.05% of lines and 98.35% of branches, and mutants 90% (27 of 30) and 100% in control logic (20 of 20), with survivors 6, 18 and 29. The three pending rows that the failing ``queues`` run held open are gone. The gate-level runs have not been repeated on this RTL.
