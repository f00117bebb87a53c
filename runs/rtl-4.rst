RTL repairs after release 1.2 (rtl-4)
=====================================

Probes of the release 1.2 RTL found seven faults, five of them serious. Each was first written as a case in the project's bench, run on the RTL as it stood, and seen to fail, and the RTL was then mended. All twelve runs pass on the mended RTL. None of the changes has been through a layout pass yet. Release 1.2's layout figures come from the RTL before them.

The faults and their cases
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - case (run)
     - failure on the RTL of release 1.2
     - mend
   * - the first entry of an SQ deleted and created again while a grant of it waits is lost
     - ``test_recreated_sq_grant`` (``queues``)
     - ``read 390 in slot 0 of SQ 14, created again while a grant of the deleted SQ 14 waited, not completed within 4,000 cycles (fetched 1 times, at disk 0)``
     - a delete or create of an SQ clears a grant of it that waits, no grant is loaded on that edge, and a create marks the SQ's later fetch stages and records stale as a delete does (``79cc1a5``). A port's rewind of an entry whose SQ has been deleted or created since is ignored (``bd7c40e``)
   * - a read's CQE is written before the write responses of its data after a SATA reset or an NCQ recovery
     - ``sata_reset_behind_read_data`` (``reset_sata``), ``recovery_behind_read_data`` (``errors``), and a check on every run
     - ``CQE of read 86 (SQ 1 CID 267, port 0, sct 0 sc 07 dnr 0), AW at edge 32604, written while 1 of its data writes wait for their responses``; in recovery, 2 writes
     - the port marks each tag whose data phase it has queued for the walker and sends the mark with its completion. The poster waits for the walker's data done whenever a phase was queued, whatever the outcome. At a SATA reset the walker reports each dropped phase's done once its bursts have ended, then a mark word (``39834cd``)
   * - a refused command's completion for a full CQ stops every queue
     - ``test_full_cq_refused`` (``queues``)
     - ``refused command 380 on SQ 16 has no CQE within 600 cycles while CQ 15 is full and a refused command waits for it``
     - a refused command takes a tag from the ports in turn and completes through the poster's per-tag path, so it waits for its CQ as a disk completion does and the translator goes on. The holding register and the direct handshake are gone (``6b0cb28``)
   * - round robin within a class restarts after each grant to another class of the same group of eight
     - ``test_class_round_robin`` (``queues``)
     - ``low SQs 26 and 27 got 11 and 0 grants while high SQs 30 and 17 held entries, expected to alternate``
     - one member mask per class in each group of eight, loaded only when that class wins there (``77388cd``)
   * - completions of a deleted SQ's commands reach queues created again with the same ids
     - ``test_delete_running_commands`` and ``test_delete_waiting_cqe`` (``queues``)
     - ``the packet after the delete of SQ 18 was taken at edge 70808, 1 cycles after it, while 6 of its six commands at disk 3 had not ended``, then ``command 392 of SQ 18 ... got a CQE with SQ head 4``, and ``the CQE of write 405 of deleted SQ 19 was written after SQ 19 was created again``
     - a delete, or a create of an SQ, holds ``db_ready`` low until every command of the SQ that reached the translator has ended, and drops the completions of those that had no CQ slot yet. The poster counts each SQ's commands (``c0f6e78``)
   * - read data interleaved by the host stalls the transmit streams
     - ``held_pair_reads`` (``bursts``): beats of different IDs interleaved, the pair whose burst has just ended served first, light load so that the read buffer cannot fill, and ``axi_rready`` checked inside every burst
     - at seeds 1 to 10, 180 cycles of ``axi_rready`` low inside a burst, first ``axi_rready low for a beat of ID 9 at clk_host cycle 59901 while the burst of ID 9 at 80000012340fa000 is under way (13 of 16 beats taken)``. Probes of the sustained workload with that host order stalled a transmit stream for 4 cycles at 2 of 40 seeds; no directed case gave a stall
     - no pair hold while a read burst is under way (``52ad3e9``)
   * - the command interval passes 16 in the sustained workload at some seeds
     - ``workload``, which now fails above 16 (``0b028e5``)
     - 16.33 at seed 1, over 16 at 6 of seeds 1 to 20
     - six SQE fetches may wait for their returns instead of four, with a four-entry return queue in the AXI master (``9ad43a0``); ``runs/bench-6.rst``

Each case also passes on the mended RTL at seeds 2 and 3.

Deleting an SQ with commands in flight
--------------------------------------

NVMe lets the host free an SQ's memory and data buffers once Delete I/O Submission Queue completes (NVM Express Base Specification 1.4c, section 7.4.3), so the firmware must know when the SQ's commands have ended. The block had no way to tell it, and the commands' CQEs went to whatever queue held the CQ's number when they ended. We chose the smaller of the two changes that would serve. The doorbell stream already reaches the firmware, so the block holds ``db_ready`` low after the delete until the SQ's commands have ended, and the firmware completes the admin command once a later packet is taken. Ending every host access at the delete would have needed the walker to cut data phases at both ends.

A completion that has not been given a CQ slot by the delete is dropped, so the hold never waits for a CQ head doorbell, which could not pass the held stream. A CQE that already has its slot is written, since dropping it would leave a hole in the CQ. The hold waits on the disks, the AXI slave and, for a CQE write whose response waits for MSI-X room, on ``msix_ready``. In mixed traffic a drain took about 17,000 clk_core cycles. A create of an SQ acts as a delete and then a create.

Review of the repairs
---------------------

A review of the repaired RTL worked cases through it and found three more faults, each shown by a case that failed (``doc/design_review.rst`` D2, T1 and T2):

- The delete hold could deadlock the doorbell stream. A command of the SQ being deleted waited in the translator for a tag while every tag was held by completions waiting for a full CQ, whose head doorbell waited behind the delete. An entry of a deleted or recreated SQ that finds no tag now leaves the translator without one (``be71bb2``). Cases ``delete_with_tags_held`` (``queues``), which failed with ``the packet after the delete of SQ 29 was not taken within 2,000 cycles, with its refused entry waiting for a tag and every tag held by refused commands waiting for full CQ 28``.
- A tag reserved across a core reset was freed by a later host reset while its data phase could still run, so a new read on the tag took the old phase's done. This was also so in release 1.2. A host reset now frees a reserved tag only once its port completion has come, and its done too if a phase was queued (``81586df``). Case ``reserved_tag_through_host_reset`` (``reset_core``, ``reset_host``), which failed with ``read 58 on port 0 after a reserved tag's core and host reset: sct 0 sc 04 dnr 0, expected success``.
- The outcome order in ``interface.rst`` ranked Data Transfer Error above the abort of a SATA reset after the disk had completed, which the RTL does not do when the transfer was cut. The sentence now says what the RTL does (``902b5a5``), since mending the RTL would need 256 flops for a status that the host retries either way. Case ``sata_reset_behind_failed_write`` (``reset_sata``).

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on ``0a90328`` passed, with survivors 6, 16, 30, 91 and 102. Each of 16, 30, 91 and 102 got a better case (``653dd4e``, ``3b13fde``, ``fca2e9a``): every run now ends by deleting each SQ that is still created and must take the packet after each delete within 200 cycles, the ``queues`` run gives every SQ index a command and checks round robin in every group and class, two completions wait for full CQs on two ports, and a second core reset comes while a read's data done is still owed. The mutant run on ``fca2e9a`` then left mutant 6 alone, whose logic the ports cannot reach (``doc/verification.rst``).

Costs
-----

Flops added, counted from Yosys ``proc`` per module at ``NUM_QUEUES`` 32 (not yet synthesized as a whole):

=====================================================  =====
change                                                 flops
=====================================================  =====
per-SQ command counts and drain (poster, intake)       +303
data phase marks, walker mark word                     +302
refused commands through the tag path                  -41
per-class member masks, rewind check                   +86
four-entry SQE return queue (two 513-bit entries)      +1,026
open read bursts                                       +9
=====================================================  =====

Open
----

- A refused command now holds a disk tag while it waits for its CQ. Many refused commands waiting for one full CQ therefore lower every port's free tags, and only with all 256 held does the translator wait.
- The doorbell stream waits during a drain, for every queue. A disk that never completes one of the SQ's commands holds the stream until a SATA reset.
- Reserved tags are exercised only for a read whose data phase starts after the resets. A write whose data done came before the core reset, and a command whose host reset cancel is pending at a core reset, are not set up.
- A fast grant (the idle path) moves no class pointer, so after an idle period the fast-granted SQ can also take its class's next grant. It is one extra grant, not starvation.
