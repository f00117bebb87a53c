Mutant run with survivor tests (mutants-2)
==========================================

``signoff run signoff/nsb.toml --only mutants -j 4`` on the RTL of commit 038af37 with the bench below. It took 997 s::

  FAIL  mutants      2 of 3 items passed, 997 s
          fail pending/all: nothing fails under the pending row nsb:mutants:all: remove the row

  pass all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Both bars are met. The one failed item asks for the ``nsb:mutants:all`` row of ``signoff/pending`` to be removed, since nothing fails under it now.

=========  =========================  ==============  ==============
draw       bar                        mutants-1       mutants-2
=========  =========================  ==============  ==============
all        26 of 30                   25              27
control    14 of 20                   16              16
=========  =========================  ==============  ==============

Survivors 0 and 24
------------------

Mutant 0 holds ``block_tag`` at 1 for bit 212 of ``block_hit``, which is tag 20 of port 6. The poster then marks that tag as waiting for CQ space whenever it was the last tag worked, and only a CQ head doorbell clears the mark. In every earlier run a head doorbell followed each CQE, so the mark never lasted. The ``tags`` run now parks twenty reads on disk 6, so tags 0 to 19 stay busy, holds the head of that port's CQ, and sends four single reads one after another. Each takes tag 20 again, and each must complete within 6,000 clk_core cycles. With the mutant the second one never does::

  ERROR at 38550.3 ns, clk_core edge 34667: read 68 on port 6 not completed with tags 0 to 19 busy and the CQ head held

Mutant 24 makes a one-row walker beat for ports 4 and 5 also write bank 4, one row ahead. That row is the oldest unread row of the transmit ring when the ring has exactly one free row. A write whose buffer starts 16 bytes past a 32-byte line ends in such a beat, and its last burst is that single row, reserved as soon as one row is free. The ``prp`` run now sends four such writes of 5 to 8 sectors to disk 4, which takes a dword in only a quarter of its cycles, while the host answers reads within two clk_host cycles::

  ERROR at 87357.1 ns, clk_core edge 78558: write 18 (port 4 LBA 4198400): disk byte 512 is d5836cb1, host buffer has eb48df95

Still surviving
---------------

- Mutant 5, the fill test of the staging read-shape FIFO. The staging accepts a walker read only when every older row has gone to its bank, which keeps that FIFO from filling. We found no input that fills it.
- Mutant 16, one status bit of the clk_sata idle gate. It changes only when the gate opens, which the ports show only if that bit alone would wake the domain.
- Mutant 17, the translator's own tag bitmap. The translator takes a tag only if it is free in its bitmap and in the port's ``tag_busy``, and the port's bitmap covers it in every run.
- Control mutants 91 (a term of a port's event decode), 92 (the reset term of the poster's outcome codes), 107 (the reset value of a transmit credit) and 109 (a read-start condition of a port). The control bar allows them, and they were not studied further.

Bench time
----------

The twelve runs took 34.5 s of simulation together at the bench check (33.9 s before). ``prp`` grew most, by about 2 s, from the slow disk in the new writes.

Not confirmed
-------------

The ``prp`` test reaches the full ring only if disk 4 takes no row between the walker's reservation of the last row and its write. It does so at sign-off's seed, as the caught mutant shows, but the run does not check that the condition occurred.
