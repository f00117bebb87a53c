Sustained workload window (bench-2)
===================================

The ``workload`` run measured ``command_interval_cycles`` over a 16,000-cycle window that opened 3,000 clk_core cycles after the offer started. At sign-off's seed it gave 16, exactly the bound, and at seeds 2 to 20 it gave 17 to 20. Over a long window (8,000 cycles of warm-up, 64,000 cycles) the same RTL gave 19 or 20 at seeds 1 to 6, so the 16 came from the start of the run and not from the sustained state. This record covers the new window and a correction to the bench's flush-wait check. The RTL is unchanged throughout.

Cause
-----

We built the bench with occupancy counters bound into it (a measurement build, not kept in the repository) and ran the workload for 60,000 cycles at seeds 1 to 8, with the window open from the start. Averaged over the seeds, in 1,000-cycle bins:

===========  ===============  ===============  ============  ==================
cycles       commands in bin  open commands    queued at     flushes held at
                                               the ports     the ports
===========  ===============  ===============  ============  ==================
2,000        36               111              12.5          64
4,000        66               208              32.0          90
6,000        57               222              34.0          97
8,000        57               222              38.2          115
steady       53               223              36.6          100
===========  ===============  ===============  ============  ==================

The offer fills every port to its cap of 28 open commands by 5,000 cycles. The port queues and the flushes held at the ports reach their long-run means by about 7,000. Between 3,000 and 5,000 cycles the first flush batches of all eight ports complete close together, and the command rate runs about 25% above its sustained value. The old window took that surge in.

Window change
-------------

- The warm-up is now 8,000 cycles, after every occupancy above has settled.
- The window is now 32,000 cycles. One flush batch of 20 commands moves the interval by about 0.23 cycles at this length. Over every window start from 8,000 cycles on at seeds 1 to 8, W/N had a standard deviation of 1.07 cycles for a 16,000-cycle window, 0.60 for 32,000 and 0.47 for 40,000.
- A 40,000-cycle window was tried first and brought sign-off's simulation sum to 38.2 s, too close to its 40 s. At 32,000 cycles the sum is 36.5 s, of which the ``workload`` run takes 3.1 s (1.8 s before).
- ``+warmup_cycles=N`` and ``+window_cycles=N`` set other lengths for longer checks. ``fis_stall_cycles`` and ``fis_busy_pct`` use the same window with their definitions unchanged.

Flush-wait check
----------------

The long window also failed the flush-wait check at seed 2::

  ERROR at 51552.9 ns, clk_core edge 46360: command 2544 fetched at edge 46040 reached disk 3 ahead of a flush fetched at edge 43096

The check assumed that a flush reaches its port within 512 clk_core cycles of its fetch. The interface note gives only the batching rule at the port (eight pending flushes, or 511 clk_sata cycles of waiting there), and the specification gives no bound on the time from fetch to port. Its translator is in order and can be held by one port's full command register. In the measurement build no flush reached port 3 between the previous FLUSH CACHE EXT (edge 43,021) and edge 44,281, so this flush took at least 1,185 cycles from its fetch to the port. The port started its barrier on eight pending flushes at edge 46,145, and command 2544 had been taken at the port at edge 46,089, before the barrier. The design followed the documented rule, and the check was wrong.

The check now bounds the flush's arrival by the disk command of the first read or write fetched after it for the same port. SQEs return in order on AXI ID 0 and the translator keeps their order for each port, so that command cannot reach the port ahead of the flush. A later command fails the check when its fetch comes more than 2,060 clk_core cycles after that bound and it still reaches the disk ahead of the FLUSH CACHE EXT. We saw the check fail on a copy of ``nsb_port`` with the 511-cycle trigger removed, where the ``errors`` run gives::

  ERROR at 108838.7 ns, clk_core edge 97876: command 67 fetched at edge 89208 reached disk 5 ahead of a flush at the port by edge 87036

On the unchanged RTL the ``errors`` run passes, and the seed-2 long window no longer reports a flush error.

Results
-------

``signoff run signoff/nsb.toml --only lock,design,bench`` with 4 cores::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 22 s
  FAIL  bench        14 of 15 items passed, 118 s
          fail run/test=workload: BENCH FAIL, after: ERROR at 44620.7 ns, clk_core edge 40126: command interval 19 clk_core cycles, bound 16

The workload log of that run::

  workload: 512 NCQ commands issued and 1199 flushes completed in 32000 clk_core cycles
  FIGURE fis_stall_cycles 0
  FIGURE fis_busy_pct 47
  FIGURE command_interval_cycles 19

=============================  ==========  ===================  ===================
figure                         bound       3,000 + 16,000       8,000 + 32,000
=============================  ==========  ===================  ===================
``command_interval_cycles``    16 at most  16                   19
``fis_stall_cycles``           0           0                    0
``fis_busy_pct``               recorded    42                   47
``doorbell_latency_cycles``    10 at most  10                   10
=============================  ==========  ===================  ===================

``command_interval_cycles`` of the plain build at other seeds (``+verilator+seed+N``):

===========  ==================  ==================
seed         3,000 + 16,000      8,000 + 32,000
===========  ==================  ==================
1            16                  19
2            20                  19
3            18                  18
4            19                  19
5            19                  20
===========  ==================  ==================

Open
----

- The design misses the interval bound: its sustained figure is 18 to 20 against 16. The ``workload`` run fails in every build, so the bench check fails, and so does the mutants check, which needs every run to pass with no mutant on. The cause lies in the ports' issue order around their flush drains and is outside this record.
- Since the ``workload`` run fails, sign-off records none of its figures, and ``bench_window_start_ns`` and ``bench_window_end_ns`` come from the ``idle`` run.
- The corrected flush-wait check passes a port that waits too long by as much as the later command spends in the port's queue. The trigger at eight pending flushes is not checked.
- The occupancy counters read signals inside the block, so they stand only in the measurement build and not in the bench.
