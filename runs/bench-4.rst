Random streams, write-first ports and reserved tags (bench-4)
=============================================================

The bench drew every random choice from one shared ``$urandom``, so its traffic followed the order in which the simulator ran the processes of a time step. The plain and the coverage build ordered them differently: at sign-off's seed the workload's interval was 16 in the bench build and 18 in the coverage build, so the coverage check had no figure (``nsb:coverage`` in ``signoff/pending``), and the mutants check had nothing stable to compare against. Four commits followed, each judged at sign-off's seed and at seeds 1 to 10.

Changes
-------

===========  ===================================================================================
commit       change
===========  ===================================================================================
``265c58a``  one SplitMix64 stream per bench process, seeded from ``+verilator+seed+N`` and a
             fixed stream number; a check that ``axi_rready`` is not low for more than seven
             clk_host cycles with no read in flight, and ``bursts`` phases with many reads in
             flight on one staging pair and with single writes
``eb2869e``  a port's alternation of reads and writes starts with a write after each FLUSH CACHE
             EXT
``57cebfe``  a disk that holds its data phases for a tag count releases every tag then
             outstanding
``bd0d488``  tags of launched commands stay reserved in the poster across a core reset
===========  ===================================================================================

With the streams, every run gives the same output in the plain and the coverage build, and again when repeated. Three runs then failed at seeds other than sign-off's, each the same in both builds:

- ``errors`` at seed 4. The disk started the first tag that was ready once three were outstanding, then the count fell to two, and two reads waited until the time-out. This was the disk model, fixed in ``57cebfe``.
- ``reset_core`` at seeds 6 and 8. A core reset cleared the poster's per-tag state while a read's data still waited for its write responses in the host domain. The port freed the tag on its completion, the translator gave it to a new read, and the old read's data done was counted as the new one's, so its CQE went out before its data (seed 6: CQE address at clk_core edge 3772, last data response at 3838). This was the RTL, fixed in ``bd0d488``, which adds 256 reserved bits.

The rready check kills the survivor at ``rtl/nsb_axi.v:214`` (a staging pair's reads-in-flight count never decremented): with that mutation applied by hand, ``bursts`` and eight other runs fail on it.

Command interval
----------------

Unrounded figures (32,000 divided by the NCQ commands issued plus flushes completed in the window), from sign-off's bench build with ``+verilator+seed+N``:

====  =======  =======  =======
seed  265c58a  eb2869e  bd0d488
====  =======  =======  =======
1     15.33    14.78    14.78
2     15.34    14.80    14.80
3     15.49    14.51    14.51
4     14.94    15.12    15.12
5     15.70    15.86    15.86
6     15.69    15.66    15.66
7     15.85    15.73    15.72
8     15.89    15.15    15.15
9     15.09    14.72    14.72
10    15.70    15.56    15.56
mean  15.50    15.19    15.19
====  =======  =======  =======

The figures of 265c58a and eb2869e were measured in separate work trees before ``57cebfe``, which leaves the workload's figures unchanged at every seed. Starting a write Data FIS on one row in the gearbox, in place of three, took the mean to 14.86 in a trial, but it was not kept: the stall case of design review R8 (bank bursts that starve a running FIS) counts on the rows buffered before a FIS starts, and no test covers a write whose second page needs a PRP list read.

Runs on bd0d488
---------------

All twelve runs at seeds 1 to 10 print ``BENCH PASS`` (120 of 120). Sign-off::

  $ signoff run signoff/nsb.toml -j 3 --only lock,design,bench,coverage --out ...
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        15 of 15 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 126 s
  figures: bench_doorbell_latency_cycles=10 ... bench_fis_stall_cycles=0 bench_fis_busy_pct=59 bench_command_interval_cycles=15

Coverage counted 99.05% of lines (1,879 of 1,897) and 98.34% of branches (1,067 of 1,085).

``signoff run signoff/nsb.toml -j 4 --only mutants`` (784 s) passed with 26 of 30 caught (86.7%, one proved equivalent and one set aside) and 18 of 20 in control logic (90%). The survivors are:

======  ============================  ====================================================
number  place                         mutation
======  ============================  ====================================================
6       ``rtl/nsb_host_fifo.v:29``    a bit of the read-shape FIFO's full test inverted
16      ``rtl/nsb_qptr.v:213``        ``head_moved`` taken on every pointer update
18      ``rtl/nsb_clocks.v:91``       one bit of the sata status inverted in the wake test
29      ``rtl/nsb_completion.v:287``  ``data_cut`` of tag slot 2 never cleared
90      ``rtl/nsb_port.v:191``        ``any_event`` of port 2 stuck at 0
103     ``rtl/nsb_port_transmit.v``   one bit of the credit reset value inverted, port 6
======  ============================  ====================================================

``signoff run signoff/nsb.toml -j 3 --only gatesim`` on the synthesized netlist of pass-7 (commit 4dd3ffe, the RTL of bd0d488) passed all twelve runs from three random starts and from all ones, the workload included, so its ``nsb:gatesim:synth`` row is gone. The final netlist's item stops with ``files.odb: there is no file build/nsb/6_final.odb``, since there is no routed database.

Runs on fe5aa61
---------------

Commit a085273 added two bench checks for survivors 16 and 103 (a Data FIS judged at its first dword against the DMA Setup or Activate that allows it, and reads on another CQ completing while a CQ is held full behind an invalid command's completion), and 0b4d145 rewrote the SQ fetch page. On fe5aa61 lock, design, bench and coverage pass with the same figures (lines 99.05%, branches 98.34%), and ``--only mutants`` (632 s) passed with 27 of 30 (90%) and 19 of 20 in control logic (95%). Survivors 6, 18, 29 and 90 remain, each explained under the known misses of ``doc/verification.rst``.

Not checked
-----------

The core-reset case in which a command sits in the translator's send stage or port registers did not occur in any run (``doc/verification.rst``, known misses).
