Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding below came with a concrete failing case. The plan, and so ``spec.rst`` and ``interface.rst``, carries every fix. The last column names the testbench run (``+test=NAME``, see ``verification.rst``), assertion or flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An SQ holding one entry keeps its not-empty flag for two cycles after the grant while the pointer is read back from the register file, so it is granted again and a stale or repeated SQE is fetched.
     - high
     - SQ tail and fetch head per queue live in flops in the arbiter. The grant advances the head and clears not-empty in its own cycle.
     - ``queues``: one-entry queues with high weight and back-to-back doorbells, with the scoreboard assertion that no slot is fetched twice or past the tail
   * - R2
     - A 4 KiB read whose Set Device Bits FIS reaches the poster about 20 core cycles before the walker's last data burst is written lets the host see the new phase over stale data.
     - high
     - A read's CQE waits for the write response of the read's last data beat.
     - queue protocol model; ``smoke`` and ``bursts`` with the assertion on every read CQE and slow write responses from the host model
   * - R3
     - Two tags for one CQ complete back to back, both read tail 15 and phase 1, and both CQEs land in slot 15, or a full CQ is overrun.
     - high
     - The in-flight tail and phase are forwarded, and a head doorbell is merged, within the two-cycle read-modify-write window.
     - completion pipeline model; ``queues``: completion burst to one small CQ, CQ full and wrap
   * - R4
     - An uncorrectable read on one of 32 tags halts the disk's queue, and the other 31 commands never complete.
     - high
     - NCQ error recovery in the port: READ LOG EXT page 10h, the failed tag completes with its mapped status, and the discarded tags complete with a retryable abort.
     - queue protocol model; ``errors``: error injection on a disk with tags outstanding
   * - R5
     - A host reset with write beats outstanding leaves the slave taking new beats as the old burst's tail. A sata reset with tag 5 outstanding makes the reused tag a duplicate at the disk.
     - high
     - The host reset goes with the AXI port's reset and the sata reset with a link reset of the disks. Lost commands complete with an abort status. After a sata reset the port waits for the signature.
     - ``reset_host``, ``reset_sata``: each reset alone in mid-traffic, then an access in the first cycle after it ends
   * - R6
     - A core reset alone reloads the phase counter, so clk_sata moves by one core cycle while the disks still launch on the old phase.
     - high
     - The phase counter and gate enables take no reset, and only ``div_sync`` loads the counter.
     - ``reset_core`` with FIS traffic checked against the bench's own reference phase; four-state reset run
   * - R7
     - ``rst_sata_n``, with 2.2 ns of input delay, misses setup into a clk_core gate-enable register by about 1.25 ns, and a gated idle domain never sees its own reset.
     - high
     - An always-on gate per divided clock clocks the reset sampler, which drives the main gate's enable.
     - slow-corner timing of the reset paths; ``reset_sata`` and ``reset_host`` assert the reset while the domain is idle
   * - R8
     - Two 16-beat R bursts into one staging pair hold both banks for 32 host cycles, and three rows of gearbox buffering then drop ``fis_tx_valid`` inside a FIS for five to six sata cycles.
     - high
     - Gearboxes have priority at the banks. Walker requests rotate over the pairs, and ``axi_rready`` is held low for eight host cycles between two bursts for one pair unless a read burst of any ID is under way. Each gearbox direction holds four rows, the crossing register included.
     - ``bursts``: back-to-back and interleaved bursts for one pair from the host model, ``FIGURE fis_stall_cycles`` 0
   * - R9
     - Tag context 1 needed at least 147 bits in a 128-bit word, and the pointer record 65 bits in 64.
     - high
     - Tag context 1 holds PRP entry 1 bits 63:2, PRP entry 2 bits 63:3 and the list flag. Byte count and progress live in walker registers. SQ pointers moved to flops.
     - field maps in ``spec.rst``; ``prp`` at the largest transfer; ``queues`` with a 65,536-entry queue
   * - R10
     - One-sector commands at one per 16 core cycles need twice the stream capacity, so the interval figure measured the wrong thing. A stall count taken only inside a FIS missed refill gaps between FISes.
     - high
     - The workload mixes reads, writes and flushes with a tag always free. Stalls are counted between a transfer's first and last data dword, gaps included, and the busy share is recorded.
     - ``workload`` with its FIGURE lines
   * - R11
     - Core registers at 350 ps of insertion and divided registers at 420 ps leave 10 ps of the 80 ps crossing skew, and every same-edge bit needs about 52 ps of hold buffering at the fast corner.
     - medium
     - The insertion figures are ceilings. Divided crossing registers are balanced to within about 20 ps of their clk_core partners.
     - clock tree run with our skew and crossing reports per crossing pair at SS and FF (not yet met: the first tree, ``runs/cts-1.rst``, puts the divided registers about 600 ps after clk_core)
   * - R12
     - Abutted PRP banks against the east edge face one pin edge into the core edge or the other bank, and a 2 um gap holds about 128 tracks for 267 nets with no rows for hold buffers.
     - medium
     - Tag context and PRP banks form mirrored pairs with a channel of at least 12 um between pin edges. The PRP pair backs onto the east edge with the walker and AXI master to its west.
     - placement and global route congestion of the placed floorplan (placement estimate in ``runs/ci-1.rst``: no overflow; global route not yet run)
   * - R13
     - A 4 KiB-LBA namespace on a 512-byte disk with NLB 65,536 needs 524,288 sectors, beyond the 16-bit NCQ count.
     - medium
     - MDTS bounds a transfer to what one NCQ command carries, and a larger command completes with Invalid Field in Command.
     - ``prp``: largest allowed and one-over transfers at both sector sizes
   * - R14
     - An error response to an SQE read cannot be tied to a command, and the plan had no error output.
     - medium
     - Data and PRP list errors complete the command with Data Transfer Error. SQE and CQE errors raise ``err_fatal`` with a code.
     - ``errors``: error responses on data, PRP list, SQE fetch and CQE write

Second review
-------------

A second reading of the plan and requirements found six more cases. All six held for the plan, and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a sata reset the port dropped received words up to the first ``fis_rx_last``, which is the end of the disk's signature, and then waited for a signature that never came.
     - high
     - The link layer discards partial FISes, so the first word after reset starts a FIS. The port accepts the first complete FIS, and the drop rule is gone.
     - ``reset_sata``: the disk models send only the signature after the reset
   * - S2
     - A port with 32 writes outstanding gets more commands. The first SQE finds no tag and stalls the translator, the next ones hold ``axi_rready`` low, and the write data that would free a tag sits behind them on R.
     - high
     - An SQE for a port with no free tag, or without a signature, is dropped with the later fetched SQEs of its queue. The queue's fetch head moves back and the queue is skipped until the port frees a tag or becomes ready.
     - ``tags``: 32 outstanding and more submitted on one port, and a port without signature, while other queues go on
   * - S3
     - ATA has no queued flush. FLUSH CACHE EXT sent with NCQ commands outstanding makes the disk abort them, and the throughput figure relied on flushes overlapping data.
     - high
     - The port drains its tags, sends one FLUSH CACHE EXT for every waiting flush and completes them on its D2H Register FIS. The disk model rejects a flush with tags outstanding, and the interval counts translated commands.
     - ``errors`` and ``workload``, with the disk model's assertion
   * - S4
     - After a core reset alone the SQ pointers return to 0 while the configuration RAM keeps the queue, so a doorbell of 21 makes the block fetch slots 0 to 19 again.
     - high
     - A core reset deletes every queue. Doorbells are ignored until the queue is created again, and tags still at a disk drain without CQEs before reuse.
     - ``reset_core``: doorbell after the reset to a queue not yet re-created, then re-creation and traffic
   * - S5
     - SQ 2 and SQ 5 share CQ 2, and a CQE for SQ 5 reports SQ 2's head from the shared pointer word, so the host overwrites commands not yet fetched.
     - high
     - The reported SQ head lives in flops for each SQ, updated when that SQ's entry reaches the translator, and the pointer record holds CQ fields only.
     - ``queues``: two SQs on one CQ, each CQE checked for its own SQ head
   * - S6
     - The divided edges had no defined position relative to ``div_sync``, so a neighbour and the block could sign off clean with clk_sata two core cycles apart.
     - high
     - The interface fixes the first divided edge at core edge 4 after the one that samples ``div_sync`` high. The testbench builds its own reference phase from ``div_sync``.
     - every run: the bench asserts that AXI and FIS outputs change only after its reference edges

Root gate for clk_core
----------------------

Idle power on the placed netlist of the first full pass was far over the target, and the running clk_core tree alone took more than the idle budget. clk_core therefore gets root gates like the divided clocks. This changes the clocking plan, so the change is entered here with the case behind it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the queues empty and the ports idle, about 6,400 clk_core flops that synthesis left without a clock gate see every edge, and so does the whole clk_core tree. On the placed netlist of the first full pass, idle standard-cell power is 56% of the workload's, and 51.5% once the tree is built, against 15%. The tree's clock nets and buffers alone take about 5 mW while idle, more than the idle budget of about 3.7 mW.
     - high
     - A main root gate for clk_core, enabled while a core unit reports work, while a divided domain runs, while a reset is held, for 16 cycles after these, and in any cycle with ``db_valid`` high. An always-on gate, held open, clocks the intake, which takes the doorbell beat on its own edge, so the doorbell latency stays at 10 cycles. Registers with a reset and an enable keep the reset inside the enable, and the per-tag and per-queue flags load under shared enables, so synthesis gives them clock gates.
     - ``check-idle-power`` on the placed netlist; ``latency`` for the doorbell figure after the core has stopped; ``idle``. Not yet in the bench: each reset, and a word from each divided domain, arriving while the core is stopped (run once in a separate harness, see below). Not yet run: the skew at the crossings once the tree script builds the two new roots.
   * - P2
     - A delete of an SQ that still holds unfetched entries leaves its ``not_empty`` flag set, since only a create or a reset clears it. The arbiter's busy level then stays high, and the core main gate never closes again until the SQ is re-created (4,000 of 4,000 cycles open after the delete).
     - medium
     - The arbiter reports busy only for queues that are created, not masked and not empty. A masked queue is brought back by its port becoming ready or freeing a tag, which opens the core gate through the sata domain's status.
     - a separate harness (not in the repository) that stops the core, then deletes a non-empty SQ: the gate stays closed afterwards (0 of 4,000 cycles open)

P2 came from an independent review of the change. The review also worked through a doorbell beat at each edge around the gate closing, a create packet there, each reset while the core is stopped, a disk signature after a long stop, and MSI-X requests and CQE write responses pending at the stop, in a harness built on the bench, and found no other fault. It also found that a fetch granted just before a delete of its SQ still reaches AR, which the bench reported as a fetch outside every SQ. That case is D1 below.

Queue deletion
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A tail doorbell for SQ 20 is followed by a delete of SQ 20 in the next beat. The doorbell's fetch is granted before the delete, its SQE comes back 16 clk_core cycles after the delete, and the entry runs as a read on port 0 with a CQE on CQ 1. The host may free the SQ's memory as soon as the delete command completes, so such an entry can hold any data the host has written since.
     - high
     - ``interface.rst`` specifies that an entry whose SQE data comes back from the delete's edge on is discarded, with no port command and no CQE. The arbiter marked its fetch records stale on a rewind or a core reset but not on a delete; a delete now marks the grant, slot and address stages and every waiting record of its SQ stale, as a rewind does.
     - ``queues``: SQ 20 deleted right behind its doorbell.
   * - D2
     - CQ 28 has one usable slot and its head held, and 256 commands of SQ 28 (refused, or reads or flushes done at their disks) hold every tag while their CQEs wait for it. A refused entry of SQ 29 finds no tag and loops in the translator. SQ 29 is deleted, and its drain waits for that entry, so ``db_ready`` stays low and the CQ 28 head doorbell behind the delete is never taken, against the interface's rule that the delete needs no CQ space and no head doorbell.
     - high
     - An entry whose SQ has been deleted or created again since the arbiter handed it over (the arbiter's ``taken_ended``), and that finds no tag, leaves the translator without a tag or a CQE. This also covers a read or write whose port has no free tag, whose rewind the arbiter would void anyway.
     - ``queues``: SQ 29 deleted with every tag held by refused commands, then by flushes, of SQ 28. Both fail on the earlier RTL (packet after the delete not taken within 2,000 cycles)

Tags and status across resets
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - A read waits at disk 0 before its data phase when the core is reset, so its tag is reserved. A host reset, later or at the same edge, cleared every reserved bit. The disk then runs the data phase, which the walker ends without a context, and its done waits behind bursts held on AW while the read's completion frees the tag at the port. A new read takes the tag, takes the old done with its error bit as its own, and completes with Data Transfer Error before its data writes are answered.
     - high
     - A host reset clears a reserved bit only where the tag's port completion has arrived. A reserved tag keeps its ``port_seen`` and ``data_seen`` flags and is freed once its port completion has arrived and, if that says a data phase word was queued, its done too. A tag whose command waits in a port register for its host reset cancel counts as not launched, and a cancel clears the bit.
     - ``reset_core`` (both resets together) and ``reset_host`` (host reset 50 cycles after the core reset): the new read must complete with success. Both fail on the earlier RTL
   * - T2
     - A read gets an error response to a data write and is completed by its disk, and a sata reset comes while its last data write waits for its response. ``interface.rst`` ranked Data Transfer Error above the abort, but the poster drops a done's error bit once the tag is aborted, and the walker clears a phase's error at a drop, so the CQE says Command Abort Requested.
     - low
     - The outcome order in ``interface.rst`` now reports Data Transfer Error only for a data transfer that ended before the reset, which is what the RTL does. Either status asks the host to retry, and the RTL alternative needs a per-tag bit that tells a host reset's abort from a sata reset's and an error kept in the walker through a drop.
     - ``reset_sata``: the read completes with Command Abort Requested. It passes on the earlier RTL too, since the fix is in the document

Unreachable logic
-----------------

Two mutants survive the bench because the logic that they change cannot be reached from the ports (``verification.rst``, logic the ports cannot reach). Such logic costs area and leaves a check that no test can make fail, so each is entered here as a design question.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - U1
     - The staging read-shape FIFO refuses a push when it holds four beats, but the staging accepts a walker read only when the bank slots of every older beat have issued, so at a push the FIFO holds at most three beats and the oldest leaves in the same cycle. A fault in the full test (mutant 6, bit 1 of ``fill`` inverted) is never seen.
     - low
     - None. The test is a few gates of the FIFO module, whose other instances need it, and it keeps this FIFO safe if the acceptance rule is ever relaxed, for example to let a read in while an older row waits for a busy bank.
     - ``check-unreached``: ``checks/shape_fifo.sby`` proves with every staging input free that the FIFO never holds four beats, and fails on ``checks_unreached_shape_accept.patch``
   * - U2
     - The poster clears a tag's data state on allocation or core reset ahead of a cancel or reset cut, but an allocation never meets a cancel or cut of its tag, and in a core reset the cut lasts one cycle that nothing reads. A fault in that precedence (mutant 29, ``clear`` held at 0 in ``data_cut`` of tag 2) is never seen.
     - low
     - None. The clear costs one gate a tag, and without it the precedence would rest on the cycle counts between a far-domain reset, its cancels and the tag's next CQE.
     - ``check-unreached``: a probe bound into the poster over the twelve runs at seeds 1 to 3 (no meeting in 12,594 allocations), and it fails on ``checks_unreached_cancel_on_allocate.patch``. No run cancels a tag, so the cancel half rests on the RTL argument

Two questions were left to the first runs: whether idle power stays under 15% of the workload's, and the strap pitch needed for 3% static IR drop. The first run answered the first one (56%), and P1 follows from it. Both are measured on the placed and routed design, and ``runs/`` records each figure with the run that gave it.
