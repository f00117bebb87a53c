Port issue order and gate-level runs (bench-3)
==============================================

Two changes after the RTL freeze, each with its reason from a failing run. The port change moves the workload's command interval from 19 to 16 at sign-off's seed. The bench change makes the gate-level runs of the synthesized netlist pass.

Command interval
----------------

The workload run failed its bound of 16 with 19 (``runs/bench-2.rst``). Occupancy counters bound into a measurement build of the bench (not kept in the repository) showed every port at the bench's cap of about 28 open commands, so the figure follows the command latency at the ports:

- The receive stream carries about 80 clk_sata cycles for each read or write, so an interval of 16 needs it busy about 75% of the time.
- With one arrival-order queue a write behind reads waited for the D2H Register FIS that the disk sends only between read Data FISes, and the transmit stream idled meanwhile.
- A drain before FLUSH CACHE EXT that ended on writes left the receive stream idle.

The port now keeps reads and writes in two eight-deep queues, issued alternately while both hold work, and later reads and writes may join a drain until the commands queued at the barrier have been issued, but not after the oldest flush has waited 511 clk_sata cycles. The flush rule in ``doc/interface.rst`` says so.

Built as sign-off builds the bench, ``+test=workload``, with the 8,000-cycle warm-up and the 32,000-cycle window (the exact value is W/N before rounding):

======  ============  ===========  =============  ============
seed    one queue     exact        two queues     exact
======  ============  ===========  =============  ============
1       19            18.70        16             15.22
2       19            18.10        17             16.07
3       18            17.79        17             16.19
4       19            18.76        18             17.15
5       20            19.49        18             17.33
6       19            18.85        17             16.52
7       19            18.41        16             15.91
8       19            18.08        17             16.06
9       18            17.59        16             15.90
10      18            17.51        16             15.62
mean                  18.33                       16.20
======  ============  ===========  =============  ============

Seed 1 is sign-off's. Variants with six-deep queues, with the read and write counts balanced in the drain, with reads joining while a write is outstanding, and with a flush batch of 16 all averaged 16.2 to 16.7, within the seed-to-seed spread of about 0.9 cycles. The simplest was kept.

``signoff run signoff/nsb.toml -j 2 --only design,bench,coverage,mutants`` on commit b30be83::

  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        15 of 15 items passed, 718 s
  OPEN  coverage     1 of 2 items passed, 712 s
          error run: run test=workload of nsb_tb does not pass: BENCH FAIL, after: ERROR at 44617.3 ns, clk_core edge 40123: command interval 18 clk_core cycles, bound 16

The mutants check of the same run was stopped before it ended, to free memory for pass-1's detailed routing. It was run again on commit dfb5293, which also has the clk_core root gates (``signoff run signoff/nsb.toml -j 2 --only mutants``, 35 minutes)::

  OPEN  mutants      1 of 2 items passed, 2129 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passes. The seven survivors of the draw over all modules:

==  ======================================================================
#   mutant
==  ======================================================================
2   ``nsb_port.v``: a bit of ``reads_ahead`` inverted in its zero test
6   ``nsb_host_fifo.v``: a bit of ``fill`` inverted in the full test
10  ``nsb_translator.v``: ``allocating`` of tag slot 115 stuck at 0
16  ``nsb_qptr.v``: ``update_kind == KIND_DOORBELL`` stuck at 1 in ``head_moved``
18  ``nsb_clocks.v``: bit 11 of ``sata_status_core`` inverted in ``sata_seen``
25  ``nsb_completion.v``: ``cancel_hit[tag] | host_cut`` stuck at 0 in ``data_cut``
29  ``nsb_completion.v``: ``clear`` stuck at 0 in ``data_cut`` of tag slot 2
==  ======================================================================

The coverage check on commit 43f9069 still stops at the coverage build's workload run (interval 18, ``signoff run -j 2 --only coverage``, 200 s), and design and bench pass 15 of 15 on that commit with the same figures.

Survivors 2 and 18 are in logic added after the freeze (the ports' drain and the core gate's wake), which the bench does not yet check. The earlier draw on the frozen RTL caught 27 of 30 (``runs/mutants-2.rst``).

Synthesis of the new RTL gave 184,709 cells and 27,678 um2, against 170,099 cells and 25,300 um2 before (8.6% more cells). The floorplan's outline at 53% becomes 388.80 by 244.08 um (378.43 by 237.60 before).

What stays open:

- The bound is met at sign-off's seed with no margin. The mean over seeds 1 to 10 is 16.2, and six of those seeds give 17 or 18. The coverage build, whose processes draw the shared random stream in another order, gives 18, so coverage stays open.
- The bench checks the 511-cycle bound on a flush's wait, but not the order within each kind, the alternation, or that no command joins a drain after the wait has run out.
- Further gains would need changes ahead of the ports. About 7.5 of the 28 open commands of a port are in the submission queues, the translator or the completion poster, and about 22% of receive cycles are lost at the end of each drain, when only writes remain at the disk.

MSI-X check at reset
--------------------

``signoff run --only gatesim`` on pass-1's synthesized netlist failed every test at clk_core edge 2::

  ERROR at 1.7 ns, clk_core edge 2: msix_valid withdrawn or vector changed before its transfer

The netlist's flops start from random values (and from all ones), so ``msix_valid`` was high before the first reset edge, and the reset then cleared it. The bench judged its hold rule from time zero. The interface now states that ``msix_valid`` is low in core reset, as ``db_ready`` is, and the bench checks that from the third reset edge and applies the hold rule outside reset only. With the corrected bench (commit 30036b9) the same netlist gave::

  FAIL  gatesim      11 of 13 items passed, 534 s
          error final/build: files.odb: there is no file build/nsb/6_final.odb
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 44620.7 ns, clk_core edge 40126: command interval 19 clk_core cycles, bound 16

The workload run fails on its interval as the RTL of that netlist does. The final netlist did not exist yet.

New bench checks for the survivors
----------------------------------

For each survivor, the behaviour at the ports that the mutant breaks was worked out from the specification, and the bench got the smallest stimulus or check that shows it (``tb/nsb_tb.sv``, ``tb/nsb_tb_disk.sv``, described in ``doc/verification.rst``):

- The disk model can delay its answer to each queued command, and the flush-wait case of ``errors`` now runs on all eight ports, so reads are still queued when a flush has waited 511 clk_sata cycles. The existing flush-wait check then fails on survivor 2.
- ``tags`` runs 33 rounds of one flush per port on two-entry CQs with their heads held, which walks every port through tags 0 to 31 while CQEs wait (survivor 10).
- The disk model can hold back Set Device Bits, and ``reset_host`` has a second host reset with 20 such writes on every port, all of which must end with Command Abort Requested (survivor 25).
- The disk model can send a stray read DMA Setup for a parked read between another read's DMA Setup and its Data FIS, which must not restart the running phase (control survivor 105).

With these, on commit 43f9069 (``signoff run -j 2 --only mutants``)::

  all pass 86.667 % (at least 85), 26 of 30 caught
  control pass 90 % (at least 70), 18 of 20 caught

No check was added for the other survivors. The host FIFO's full state (6) cannot be reached, since a walker read is taken only when every older row has gone to its bank. A ``head_moved`` pulse on any post (16) only adds retries behind a full CQ, which the specification does not bound. An inverted status bit in the core gate's wake (18) keeps the clock running, which shows only in power. The cleared ``data_cut`` of tag 2 (29) differs only for a one-cycle core reset or a tag given out and cancelled in the same cycle, neither of which legal stimulus gives, though the prover timed out on it. The transmit credit's reset value (103, control) is reloaded at every phase start before use. The port's ``any_event`` (90, control) matters only when a disk FIS arrives in the same cycle as a command start on that port, which the bench does not place. The twelve runs took 22.6 s of simulation in all.
