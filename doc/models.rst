Protocol models
===============

The NVMe queue protocol of Sigtuna-NSB and the completion poster's pointer pipeline are model-checked in Murphi, and a transaction-level reference model in Python gives the expected outcome of a command list. The Murphi models are explicit-state models at the smallest sizes at which requests meet. We run them with rumur (Debian package ``rumur``), compile the generated checker with ``gcc -O2 -mcx16`` and run it on four threads. ``make model`` runs all of them and fails if any finds an error or runs past five minutes. It is not part of CI.

Every model flags a message that its receiver does not expect in its state, a read of an undefined field (idle fields are undefined, which also keeps the state count down), a deadlock, and a state from which some open command can no longer complete (a rumur liveness property).

Queue protocol model
--------------------

``model/queue_protocol.m`` has three agents. The host writes SQ entries and SQ tail doorbells, consumes CQEs by their phase tag, writes CQ head doorbells and takes MSI-X requests. The bridge grants SQs, fetches and translates SQEs into tags, sends NCQ commands to the disk, writes read data and CQEs to host memory and raises MSI-X. The disk takes queued commands, sends read data, completes tags with Set Device Bits FISes, fails tags, answers READ LOG EXT and runs FLUSH CACHE EXT.

In normal operation a read goes through these messages:

#. The host writes the SQE into its slot and the SQ tail doorbell. The slot now belongs to the bridge.
#. The arbiter grants the SQ and the fetch enters the fetch queue. The translator takes the SQE into a free tag, and the reported SQ head moves past the slot.
#. The port sends READ FPDMA QUEUED and waits for the D2H Register FIS before it sends another command.
#. The disk sends the data (DMA Setup and Data FISes, one message in the model). The walker's write of that data lands in host memory later, in any order against other writes.
#. The disk completes the tag with a Set Device Bits FIS, which may carry two tags.
#. Once the data write has its response, the poster writes the CQE into the CQ tail slot with the CQ's phase and frees the tag. The CQE write lands later, and its write response raises the MSI-X request.
#. The host takes the CQE, checks it against its own record and writes the CQ head doorbell. The SQ head in the CQE returns the SQ slots it passes to the host.

A flush takes a tag context but no disk tag. An error FIS (Set Device Bits with ERR) stops the port, which sends READ LOG EXT once the D2H FIS of its last command is in. The log names the failed tag.

The host keeps its own record of each command, and the disk writes the fate of each tag into it (done, failed, discarded). The host checks every CQE against that record: the command is open, the status matches the fate (success, the mapped error status, Command Abort Requested), a read's data is in memory, and no data write to its buffer is still in flight. It also checks that the SQ head returns only slots the translator has taken, that the bridge takes only slots handed to it and never posts into a full CQ or over an unconsumed entry, and that an MSI-X request finds its CQE in memory. The disk checks that FLUSH CACHE EXT comes only with no queued command outstanding, that no queued command comes during a flush, that a tag is not reused while it runs, and that READ LOG EXT comes only after an error. The translator checks that one SQ's entries are taken in slot order.

Sizes
~~~~~

The model runs at two sizes, because no single size that shows all the cases finishes in five minutes. The second is made from the first by ``model/Makefile``, which changes two constants.

.. list-table::
   :header-rows: 1

   * - run
     - SQs
     - SQ slots
     - CQ slots
     - ports
     - tags per port
     - open commands
     - covers in particular
   * - ``queue_protocol``
     - 1
     - 3
     - 3
     - 1
     - 2
     - 3
     - error recovery with a second tag outstanding, flush behind a queued read, a full CQ, a dropped SQE
   * - ``queue_protocol_two_sq``
     - 2
     - 3
     - 3
     - 1
     - 1
     - 3
     - two SQs on one CQ with their own heads, a dropped SQE with a later fetched one behind it

The CID is the slot number, so the host reuses a slot only once the command in it has completed. The fetch queue holds two fetches and the FIS queue from the disk two FISes. The doorbell and MSI-X paths hold one request each.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Writes. Their data runs the other way (DMA Setup, then Data FISes from the port) and meets none of the completion rules beyond what reads show, while a third opcode and the extra exchange multiply the states.
- More than one port in a run. A run with two ports and three commands did not finish in five minutes, so the rule that a port without a free tag does not hold up other queues is shown only by the reference model's test and the testbench (``tags``).
- The queue towards the disk. The disk takes each command FIS as it is sent. The port sends one command at a time, so such a queue would only add delay, and the race it would cause (a command that meets the disk's error state) still happens because the error FIS can wait in the queue from the disk.
- Several CQs, resets and the signature wait, the command checks, AXI error responses, flush errors, and a D2H FIS with ERR as the first sign of an error.

Completion pipeline model
-------------------------

``model/completion_pipeline.m`` steps the pointer table one clk_core cycle per rule. Each cycle one operation may enter: a CQ head doorbell if one is waiting, else a completion whose CQ is not flagged full, else nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - 0
     - read of the CQ record (tail, phase, head) from the two-port register file
   * - S1
     - 1
     - read data, forwarding, full test, CQE posted, new record and full flag
   * - S2
     - 2
     - record written back
   * - S3
     - 3
     - record kept for forwarding, since the read in cycle 2 returned the old word

The tables are the register file, the full flag of each CQ in flops, the completions waiting per CQ, and the CQ configuration (size). A read in the cycle that writes the same address returns the old word, as the register file model does. The host consumes CQEs at any time and writes its head doorbell later, so the pipeline sees a lagging head. The model checks that every CQE goes to the reference tail slot with the reference phase and never over an unconsumed entry, that the record and the full flag equal the reference once no update for that CQ is in flight, and that every completion can still reach the host.

Sizes: CQ 0 with three slots and up to four completions open, CQ 1 with two slots and up to three open, and a doorbell queue of two.

It leaves out the SQ head, which the poster reads from per-SQ flops and never writes back, so it cannot lose an update here. The queue protocol model checks what head a CQE may report. It also leaves out queue creation and deletion, which pass through the same pipeline in the RTL, the check that ignores a head at or past the CQ size, and the CQE write and MSI-X, which the queue protocol model covers.

Results
-------

The figures come from ``make model`` with rumur 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``queue_protocol``
     - 1,749,384
     - 6,090,360
     - 33 s
     - no error
   * - ``queue_protocol_two_sq``
     - 1,185,180
     - 4,235,226
     - 20 s
     - no error
   * - ``completion_pipeline``
     - 500,208
     - 1,858,392
     - 5 s
     - no error

Rules the models fixed
----------------------

These rules were needed for the models to pass. Each one belongs in the specification.

Queue protocol:

- The SQ head reported in a CQE moves when the translator takes the SQE into a tag. A grant or a fetch does not move it.
- When the translator finds no free tag, it drops the SQE and marks for dropping every fetch of that SQ already granted. Fetches granted after the SQ is released are kept.
- A skipped SQ is granted again, from the dropped slot, whenever its port has a free tag at the grant. This is a level, not a tag-free event, so no wake-up is lost.
- The translator takes one SQ's entries in slot order, each once per lap.
- A tag is freed when its CQE write is issued, and the CQ slot is taken in the same step.
- The poster writes a CQE only when the slot after the tail is not the newest head it has taken.
- A read's CQE is written only after the write responses of all its data, whatever its status. An aborted or failed read may have moved data, and the CQE hands the buffer back to the host.
- The MSI-X request for a CQE is raised only after that CQE's write response.
- The port sends one command FIS at a time and waits for its D2H Register FIS.
- From the error FIS until the log data is in, the port sends no queued command. It sends READ LOG EXT once the D2H FIS of its last command has arrived.
- A queued command that reaches the disk after the error is outstanding at the port until the log, and then completes as aborted. The model takes it that the disk answers such a command with a D2H FIS with ERR.
- After the log, the named tag completes with its mapped status, and every other tag sent to the disk and not yet in a Set Device Bits FIS completes with Command Abort Requested. Tags completed before the error keep their status. Tags allocated but not yet sent stay, and are sent after the recovery.
- While a flush waits or runs at a port, the port sends no queued command. FLUSH CACHE EXT goes out when no queued command is outstanding and no D2H FIS is awaited. Its D2H FIS completes every flush that was waiting when it went out, and a later flush waits for the next FLUSH CACHE EXT.

Completion pipeline:

- A CQ head doorbell is a read-modify-write of the same record and passes through the same pipeline. It has priority over completions at S0.
- S1 takes the record from the youngest older update of the same CQ: S2 first, then S3, else the word read.
- A completion takes the head from that forwarded record, never from its own read.
- The full test in S1, on the forwarded record, decides. A completion that finds the CQ full is not posted, goes back to wait, and writes back the record unchanged.
- The full flag of a CQ only holds completions back from S0. It is written in S1, by completions and doorbells in pipeline order, and never earlier.

Counterexamples
---------------

We removed one rule at a time from a copy of each model, ran it, and restored the rule. Every removal below gave a counterexample, and each one names the testbench case it should become.

.. list-table::
   :header-rows: 1
   :widths: 18 20 32 30

   * - rule removed
     - property that failed
     - trace
     - testbench case
   * - pipeline: forwarding from S3
     - CQE over an unconsumed entry
     - Completions for CQ 0, CQ 1 and CQ 0 enter on three consecutive cycles. The third reads in the cycle that writes the first's record, gets tail 0 and posts into slot 0 again.
     - ``queues``: completions for CQs A, B and A on consecutive cycles, slots A0, B0, A1 expected
   * - pipeline: forwarding from S2
     - CQE over an unconsumed entry
     - Two completions for CQ 0 on consecutive cycles both take slot 0.
     - ``queues``: burst of completions to one CQ
   * - pipeline: full test in S1 (flag alone)
     - CQE over an unconsumed entry
     - Completions for CQ 1 (two slots) enter on consecutive cycles. The second enters before the flag is set and fills the last slot, and a third then writes slot 0, which the host has not read.
     - ``queues``: two-entry CQ with its head held and two completions back to back
   * - pipeline: head taken from the forwarded record
     - record differs from the reference, then deadlock
     - A completion read before a head doorbell writes back the old head after the doorbell's write. The CQ looks full while the host has consumed everything.
     - ``queues``: head doorbell one and two cycles around a completion for the same CQ, the host consumes every CQE and the open completion must still arrive
   * - pipeline: full flag written in S1 (cleared when the doorbell enters instead)
     - full flag differs from the record, then deadlock
     - An older completion finds the CQ full in S1 after the doorbell behind it has cleared the flag, and sets it again. No further doorbell comes.
     - same as above, with the completion rejected in the cycles of the doorbell
   * - protocol: CQ full test
     - CQE posted into a full CQ
     - Three commands complete, and the third CQE goes into the last free slot of a three-slot CQ.
     - ``queues``: four-entry CQ with its head held
   * - protocol: read CQE waits for the data write
     - CQE visible while data is still being written
     - The CQE lands and is taken before the read's data write.
     - ``smoke`` and ``bursts`` with slow write responses, SDB right behind the Data FIS
   * - protocol: MSI-X after the CQE write response
     - MSI-X ahead of its CQE
     - The request is raised when the CQE write is issued and taken before the write lands.
     - any run with slow write responses on CQE writes
   * - protocol: drain before FLUSH CACHE EXT
     - FLUSH CACHE EXT with NCQ commands outstanding
     - A flush arrives while a read runs at the disk and is sent at once.
     - ``errors``: flush among queued reads
   * - protocol: named tag gets its own status
     - failed tag completed without its mapped status
     - The failed tag completes as aborted with the others.
     - ``errors``: UNC among outstanding tags
   * - protocol: other tags aborted after the log
     - deadlock
     - The discarded tag stays outstanding at the port forever.
     - ``errors``: UNC among outstanding tags
   * - protocol: no queued command during recovery
     - read data for a tag with no read outstanding
     - A command is sent after READ LOG EXT but before the log is in. The log aborts it at the port while the disk runs it, and its data arrives later.
     - ``errors``: a command allocated for the port between the error FIS and the log
   * - protocol: wait for the D2H FIS
     - D2H Register FIS with no command waiting
     - Two queued commands go out back to back, and the port cannot tell which D2H FIS answers which.
     - any run with two commands for one port offered together
   * - protocol: later fetched entries dropped (two SQs)
     - SQE taken out of slot order
     - The first of two fetched entries finds no tag. The second is taken into the tag freed meanwhile, ahead of the first.
     - ``tags``: two entries of one SQ fetched back to back when the port has no free tag, each run once and in order
   * - protocol: SQ head moves at the translator (moved at the grant instead)
     - SQ head passes an entry the bridge has not taken
     - Two entries of one SQ are granted. The CQE of the first reports a head past the second, which the translator has not taken. The host may then overwrite that slot before it is read, or after it has been dropped and before it is fetched again.
     - ``tags``: a CQE of an SQ posted while a later entry of that SQ has been dropped, with the scoreboard's head check

Reference model
---------------

``model/nsb_model.py`` is a transaction-level model of the block, written from the specification and the interface note. It takes a JSON case with the configuration packets (queue creation, namespace map, settings), SQ entries by field, SQ tail and CQ head doorbells, the PRP list words in host memory, and the disk's behaviour per command (``"SQ:CID"``: hold until a ``release`` step, a disk error ``unc``, ``idnf`` or ``other``, or an AXI data error). It gives:

- each CQE in posting order: SQ, CID, CQ, slot, phase, status (SCT, SC, DNR), the step after which it is written, the SQ head the model reports and the range any correct block may report;
- the commands each port sends (READ or WRITE FPDMA QUEUED with the scaled LBA and count and FUA, FLUSH CACHE EXT, READ LOG EXT);
- the data moved for each successful read or write, as host address and length per page;
- the MSI-X vectors in order.

The order between SQs is the arbiter's, so the model takes one entry of each SQ per round by ascending identifier, and a checker must compare across SQs as sets. Disks complete in the order their commands are sent unless a command is held. The model leaves out resets, AXI errors on SQE fetches and CQE writes, the signature wait and weighted round robin.

``model/test_nsb_model.py`` (``python3 -m unittest`` in ``model``) runs the hand-worked cases in ``tests/cases/nsb_model`` and a test of tag exhaustion (33 held reads on one port while another SQ goes on). Changing the write case to the unscaled disk count (LBA 10, count 3 instead of 80 and 24) makes it fail, and so do copies of the model without the 4 KiB scaling, without the chained PRP list, without the abort of the other tags, without the flush drain or without the CQ full test.
