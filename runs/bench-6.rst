Sustained workload, stream rate and command interval (bench-6)
==============================================================

The specification's limits now bound ``fis_busy_pct`` at 100: every stream, transmit and receive of all eight ports, must carry a dword in every clk_sata cycle of the window, while a command is translated at least every 16 clk_core cycles. The workload run of release 1.2 loaded the streams unevenly and held neither figure to a bound. Its least busy stream carried a dword in 59% of the cycles, and the run did not fail on an interval above 16.

The workload run
----------------

The run now drives the workload that the interface names. Each port has two SQs of 256 entries, each topped up to 15 open commands every 10 clk_core cycles, so 30 are open per port. Reads, writes and flushes come in the ratio 1:1:6, and reads and writes are of one 512-byte sector. Host reads are answered 6 to 16 clk_host cycles after AR, with the host model's usual 25% ready gaps. After 8,000 cycles of warm-up the run measures a 32,000-cycle window, prints each stream's busy cycles, and fails on any stall or on an interval above 16. The stream rate is judged by sign-off's goal, not by the run.

Command interval
----------------

On the RTL of release 1.2 the run failed at 6 of seeds 1 to 20 (16.33 cycles per command at seed 1). A probe of the fetch path over a 60,000-cycle window found the translator idle, waiting for SQE returns, in about 43,000 cycles, and the arbiter held by its limit of four fetches in about 52,000. The translator itself was busy about 25% of the time. With four fetches outstanding, a command every 16 cycles needs a fetch round trip of at most 64 clk_core cycles. The round trip here was 60 to 65 cycles: about 6 from the grant to AR, 40 to 48 from AR to the last R beat, and 10 to 11 from that beat to the translator.

Six fetches may now wait (``9ad43a0``), which needs two more entries in the AXI master's return queue. Eight gave the same figures, because the bandwidth of R then sets the limit.

=====  ========  =====  =====  ========  =====
seed   before    after  seed   before    after
=====  ========  =====  =====  ========  =====
1      16.33     15.50  11     16.12     14.91
2      16.28     14.33  12     15.93     14.63
3      15.62     13.89  13     15.54     14.50
4      16.09     14.57  14     15.59     14.77
5      15.63     14.35  15     16.02     14.41
6      15.72     14.39  16     15.13     14.38
7      15.44     14.71  17     15.91     14.34
8      16.04     14.56  18     15.83     14.77
9      15.38     14.97  19     15.53     14.65
10     15.62     14.24  20     15.71     14.45
=====  ========  =====  =====  ========  =====

The table was measured with the fetch change alone, before the other repairs of ``runs/rtl-4.rst`` were merged. No seed stalls, before or after. At sign-off's seed the run prints ``command_interval_cycles 16`` (15.50), with half a cycle of margin.

Stream rate
-----------

The least busy stream carries a dword in 43% to 57% of the cycles over seeds 1 to 20 with the fetch change alone, and in 52% at sign-off's seed with every repair of ``runs/rtl-4.rst`` (``0a90328``, ``signoff run --only bench,goals``). 100% is not reached in this workload or in any other that also gives a command every 16 cycles:

- A one-sector read takes at least 141 receive dwords (the D2H Register FIS, DMA Setup, one Data FIS and Set Device Bits), and a write at least 134 transmit dwords. With every stream full, the reads and writes of eight ports give at most one command every 34 clk_core cycles, so a command every 16 needs more than half of the commands to be flushes.
- FLUSH CACHE EXT has no queued form and is sent only once the port has no tag outstanding. The disk sends nothing until its D2H Register FIS, so the port's receive stream idles at each flush. Sign-off's seed has 104 flushes in its window, 8 to 25 per port.
- A write's data waits for its DMA Setup, which can follow a read Data FIS of up to 2,049 dwords on the receive stream, so a transmit stream idles too.

Trading the interval for the rate, at seeds 1 and 2:

=================================================  =================  ===================
workload                                           least busy stream  interval (cycles)
=================================================  =================  ===================
the run's (1:1:6, one sector, 15 open per SQ)      43% to 57%         13.9 to 15.5
two sectors                                        -                  22 to 24
4 KiB                                              -                  49 to 86
2 to 4 KiB reads and writes 1:1, no flushes        86% to 89%         139 to 263
=================================================  =================  ===================

The stream rate is therefore a miss of the specification, listed in ``signoff/pending``.

Found on the way
----------------

- With 4 KiB reads and writes 1:1, no flushes, 30 open per port and host reads after 6 to 16 clk_host cycles, the transmit streams stall for 151 to 1,150 cycles per window (ports 4, 6 and 7 at seed 2), and one 4 KiB 1:1:6 run stalled for 60. This was so before the fetch change too. The interface's rule of no stalls is stated for the sustained workload, which does not stall, but the cause was not traced.
- The bench's check of the SQ head in a CQE reports a false error when an SQ is refilled past the slot of a command that has been taken but has not completed, which happens at about 240 open commands on a 256-entry SQ. The run keeps 15 open per SQ and stays clear of it.
