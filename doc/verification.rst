Sigtuna-NSB verification
========================

The top-level testbench (``nsb_tb``) drives the block only through its ports and checks it against ``interface.rst``. It was written from that note and not from the RTL. It instantiates the block once as ``dut``, overrides no parameter, and does not look inside it. One Verilator build (``--binary --timing``) serves twelve runs, selected by ``+test=NAME``. Every run ends with ``BENCH PASS`` as its last line only if no check failed, and ``BENCH FAIL`` otherwise.

Bench structure
---------------

The bench is split into three modules and a package.

.. list-table::
   :header-rows: 1

   * - module
     - file
     - job
   * - ``nsb_tb``
     - ``tb/nsb_tb.sv``
     - clock, resets, doorbell driver, MSI-X sink, host memory contents, disk contents, scoreboard and the runs
   * - ``nsb_tb_host_memory``
     - ``tb/nsb_tb_host_memory.sv``
     - AXI4 slave with random latency and back-pressure, AXI rule checks, error injection
   * - ``nsb_tb_disk``
     - ``tb/nsb_tb_disk.sv``
     - one SATA disk with NCQ per FIS port (eight instances), FIS protocol checks, stall and busy counts
   * - ``nsb_tb_random``
     - ``tb/nsb_tb_random.sv``
     - package with the random streams of the processes above

The macro models in ``tb/models`` and the wrappers are compiled with the RTL. The kit's clock gate cell is taken from the kit by the sign-off tool, so a local build needs a model of ``ICGx2_ASAP7_75t_L`` outside the repository.

Clocks and reference phase
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` has the period given by ``+period_ns`` (1.111 ns when it is absent). The bench pulses ``div_sync`` once, eight cycles into the first reset, and numbers the clk_core edge that samples it as edge 0. From edge 4 on, it takes every even edge as a clk_host edge and every fourth edge as a clk_sata edge. These reference edges come from the bench's own count and not from the block's dividers.

Outputs are sampled at the clk_core edge and inputs are driven 15% of a period after it. AXI inputs change only after reference clk_host edges and FIS inputs only after reference clk_sata edges. At every clk_core edge the bench compares all AXI outputs with their values at the previous edge. A change is an error unless the previous edge was a clk_host edge. The FIS outputs are held to clk_sata edges the same way. A divider with the wrong phase fails this check within a few cycles.

Host memory
~~~~~~~~~~~

Host memory is sparse and stored in 32-byte lines. A line never written reads as a fixed pattern of its address. Written data lands in memory when its write response is given, so a CQE that is checked against memory at its W beat sees only data whose responses have been returned.

The slave takes AR, AW and W with random ready gaps of 25%. Each read becomes due after 2 to 24 clk_host cycles (6 to 16 in the workload run), and each write response after 2 to 20. The oldest read of every ID is served, one burst at a time, picked at random among the IDs that are due. Responses follow the order of the write addresses. Error responses are injected by address range, once each.

Random streams
~~~~~~~~~~~~~~

Every process of the bench that makes random choices draws from its own stream, and no process calls ``$urandom``. A shared generator hands out its values in the order in which the simulator runs the processes of a time step, and that order differs between builds. The plain and the coverage build then drove different traffic from the same seed, and the workload's ``command_interval_cycles`` was 16 in one and 18 in the other.

A stream is a SplitMix64 generator (class ``random_stream``). Its state starts from the run's seed, which the bench reads from ``+verilator+seed+N`` as the sign-off tool passes it (0 when absent), and from the stream's own number:

.. list-table::
   :header-rows: 1

   * - stream
     - number
     - draws
   * - run sequence (``initial`` block of ``nsb_tb``)
     - 1
     - command mix and sizes of ``mixed_traffic``, PRP offsets, page gaps, write buffer contents
   * - workload offer (forked in ``workload``)
     - 2
     - command kind and PRP offset, page gaps and buffer contents of its own commands
   * - clk_core process of ``nsb_tb``
     - 3
     - doorbell gaps and ``msix_ready``
   * - host memory
     - 4
     - ready and valid gaps, read and response latency, the next read served
   * - disk of port p
     - 16 + p
     - response and phase delays, auto-activate, the next data phase, ``fis_tx_ready``

The numbers were fixed before any run with the streams and are not chosen by result. A command submitted by the workload's process uses that process's stream for its buffer, so the run sequence and the workload never draw from one stream. A run now gives the same output in the plain and in the coverage build, and a run repeated with the same seed gives the same output.

Disks
~~~~~

Each disk sends its signature (a D2H Register FIS, status 50h) from the first clk_sata cycle after reset, unless the run holds it back. For every queued command it answers with a D2H Register FIS with BSY clear, then starts data phases for its outstanding tags in random order, at most one in each direction. A read is a DMA Setup (D set, offset 0, whole count) followed by Data FISes of up to 2048 dwords, and a write is a DMA Setup (D clear, auto-activate at random) with DMA Activate as needed. Completed tags go out in Set Device Bits FISes, and tags that finish close together share one. Data is kept per port in 512-byte sectors, and a sector never written reads as a pattern of port, LBA and offset.

An injected UNC, IDNF or ABRT error replaces the failing tag's data phase with a Set Device Bits FIS with ERR (or a D2H Register FIS with ERR) and stops the queue. Running data phases go on to their end. READ LOG EXT for page 10h is answered by a PIO Setup FIS and a 512-byte Data FIS whose byte 0 names the failed tag and whose bytes 2 and 3 hold status 41h and the error. Every other outstanding tag is then reported as aborted.

A run can hold the data phases of a disk until a number of tags is outstanding. Reaching that count releases every tag then outstanding, and each of them starts its data phase once its own random delay has run out, even after completions have brought the count down again. Tags issued later wait for the count to be reached once more, or for the run to lift the hold.

A run can also have a disk answer its next FLUSH CACHE EXT with a D2H Register FIS carrying ERR (status 51h) and a chosen error register, and can park the data phases of an LBA range, so that their tags stay outstanding until the run releases them. It can delay the D2H FIS that answers each queued command by a fixed number of clk_sata cycles, so that commands pile up in the port's queues, and it can hold back every Set Device Bits FIS, so that tags whose data has moved stay outstanding until the run lets them go. Once, it can follow the DMA Setup of a read with a second read DMA Setup for another outstanding tag, which the port must drop. It can also send each DMA Activate a fixed number of clk_sata cycles after the DMA Setup or the Data FIS before it. Finally, it can send an error FIS (Set Device Bits, or D2H Register if the run asks for it) at a chosen clk_sata cycle, ahead of any control FIS that waits, failing the lowest tag that it has acknowledged.

Checks
------

The scoreboard follows every command from its SQE to its CQE. The table lists what fails a run.

.. list-table::
   :header-rows: 1

   * - area
     - check
   * - SQE fetch
     - ID 0, two beats at a 64-byte slot of a created SQ; the slot was written and covered by an accepted tail doorbell (never past the tail); a slot is fetched again only after its port could have dropped it (no free tag, no signature, error recovery, a host or sata reset) and never after its CQE (R1); in a deleted SQ, only a slot posted and still open at the delete, once
   * - deleted SQ
     - an entry whose last R beat is taken at or after the clk_core edge that took its SQ's delete packet never reaches a disk and gets no CQE. An entry back earlier may run. After the delete a packet of unknown type is sent. A command of the SQ still open when it is taken gets no CQE, and 1,000 cycles later the open commands are closed. A create of an SQ that exists ends its commands as a delete does, and their CQEs are not held to the new queue's head range
   * - command at the disk
     - READ or WRITE FPDMA QUEUED as the opcode asks, device 40h with FUA in bit 7, disk LBA scaled by eight on 4 KiB namespaces, sector count in features (0 is 65,536), tag in count bits 7:3 and not already outstanding; a command rejected by the checks of ``interface.rst`` never reaches a disk; no command before the signature or before the D2H FIS of the previous one, none while READ LOG EXT runs, and after an error FIS none whose first dword is offered later than the reaction time of ``interface.rst`` (the fourth clk_sata edge after the error's last dword, or the second after the last dword of a Data FIS sent ahead of it)
   * - flush
     - FLUSH CACHE EXT only with no tag outstanding at the disk; a successful flush CQE only if a FLUSH CACHE EXT issued after that flush's fetch was answered without error before the CQE's W beat; a flush whose only such answers carried ERR completes with the mapped status (UNC before IDNF, any other error Internal Error) and no READ LOG EXT follows
   * - flush wait
     - once a flush is pending at a port, no read or write whose SQE fetch came more than 2,060 clk_core cycles (511 clk_sata cycles and 16 clk_core cycles for the wait counter's start and the barrier register) after the flush reached the port may reach the disk before a FLUSH CACHE EXT. The flush's arrival at the port is not seen at the pins, and the documents give no bound on its time from fetch to port, so the bench bounds the arrival by the first read or write fetched after the flush that reaches that disk. SQEs return in order on ID 0 and the translator keeps their order for each port, so that command cannot pass the flush. The wait restarts when the flush is fetched again, it is not judged for a flush fetched while its port could drop entries, and every reset clears it
   * - error recovery
     - READ LOG EXT only after the error FIS, with log 10h and count 1, and never while a data phase runs
   * - data
     - data reads (ID 8+p) fall inside the buffer of a write for port p, data writes inside the buffer of a read for port p, with strobes only on buffer bytes; PRP list reads (ID 1, one aligned beat) only inside list pages; after a successful read every byte of its buffer equals the disk, and after a successful write every sector on the disk equals the buffer
   * - read completion (R2)
     - when the W beat of a successful read's CQE is taken, the buffer in memory already holds the disk data, which means that every data beat had its write response
   * - CQE
     - ID 0, one beat with 16 strobes on the CQ's tail slot (the address is the slot or its 32-byte line), slots in order, never into a full CQ (by the newest head the block has taken), phase tag, dwords 0 and 1 zero, SQ identifier and CID of an open command, one CQE per command, status (SCT, SC, DNR) as ``interface.rst`` maps it, reserved bits zero. After a core reset a CQE write into a deleted CQ is allowed only if its AW was taken within 64 clk_core edges of the reset being asserted, judged at the AW because its W beat can wait behind earlier data bursts
   * - other CQs past a full one
     - in the ``queues`` run, while CQ 5 is held full with the completion of an invalid command waiting for it, two reads on CQ 1, rung one after the other, each have their CQE within 6,000 clk_core cycles. While CQ 15 (one usable slot) is held full with a second invalid command waiting for it, an invalid command on SQ 16 has its CQE within 600 cycles of its doorbell and a read behind it for port 1 within 3,600. While reads on ports 0 and 1 have completed at their disks and wait for CQs 28 and 29 (three of four slots used, heads held), a read on port 0 for CQ 25 completes within 3,000 cycles. Every doorbell value in this case is below 4, the size of those CQs
   * - SQ created again over a waiting grant
     - in the ``queues`` run, SQ 14 is deleted and created again while its SQE reads are answered 1,200 clk_core cycles late, so that its next grant waits. The read in slot 0 of the new queue completes within 4,000 cycles with SQ head 1, and the entry after it reports head 2. The create must be taken while reads of the deleted queue are still outstanding, or the case is not reached and the run fails
   * - deleted SQ with commands in flight
     - in the ``queues`` run, six reads and writes of SQ 18 wait at disk 3 when SQ 18 and CQ 18 are deleted and created again, and a write's CQE of SQ 19 waits on AW (``axi_awready`` held low for 400 cycles) when SQ 19 is deleted and created again. The packet after a delete is taken only once every command of the SQ has ended at the ports (disk done, read data in memory with its write responses, CQE written). The six commands of SQ 18 get no CQE. The CQE of SQ 19's write, offered before the delete, is written before the create is taken, so no CQE reports the deleted queue's head for the new SQ 19
   * - delete with every tag held
     - in the ``queues`` run, the packet after the delete of SQ 29 is taken within 2,000 clk_core cycles while its refused entry has found no tag and the head of the full CQ 28 is held, and the packet after the delete of SQ 28 within 8,000 cycles with the head still held
   * - reserved tag across a host reset
     - in the ``reset_core`` and ``reset_host`` runs, the read on port 0 after the old read's data phase has run completes with success, and its CQE follows the write responses of its data
   * - AXI error cut by a sata reset
     - in the ``reset_sata`` run, the 1 KiB read with an error response, cut before the response of its last data write, completes with Command Abort Requested, as the outcome order of ``interface.rst`` gives
   * - priority classes
     - in the ``queues`` run, over 63 fetches after the first round, high, medium and low SQs with weights 3, 2 and 1 get 28, 21 and 14 fetches, each within 3. After an urgent doorbell is taken, the urgent SQ is fetched within the next four fetches and then at least every other fetch until it is empty, because a queue is granted at most every other cycle. With weights 7, 0 and 0, low SQs 26 and 27 in the group of eight of high SQ 30 get fetch counts within one of each other while high SQs 30 and 17 hold entries. For each class in turn, SQs 1 to 4, 9 to 12, 17 to 20 and 25 to 28 (four in every group of eight) hold eight refused entries each and nothing else does. Groups take turns and so do the members of a group, so from the 33rd fetch on, while all sixteen hold entries, each fetch is from the SQ of the fetch sixteen before it. The grant stalls often while their SQE reads are outstanding, so a round robin place of any group and class that moves in a cycle without a grant breaks the turn
   * - weighted rounds under paced fetches
     - in the ``queues`` run, the high, medium and low SQs of the priority classes case take 48 refused entries each, twice, with weights 0, 0 and 1 and then 0, 2 and 0, while SQE reads are answered 40 to 48 clk_host cycles after AR. A grant then waits in its stage for a return slot, and the next grant is made in the cycle that it advances. A round holds one high, one medium and two low grants in the first setting and one, three and one in the second. The first sixteen fetches of each setting are not judged, because the round under way keeps the old credits (at most nine grants) and the next can begin before all three doorbells are taken. After them, eight rounds must each hold exactly these shares, split at some phase of the round length, and every SQ must still be fetched after the eighth. At least one judged fetch in eight must go out with five other SQE reads outstanding, or the return slots did not pace the fetches and the case is not reached
   * - round robin after a fast grant
     - in the ``queues`` run, SQ b of a pair a < b in one class and group of eight first takes two entries alone. After 300 to 703 idle cycles, with AR always ready and SQE reads answered after two clk_host cycles, a takes two entries and b one, and b's tail doorbell is taken in the cycle after a's. The SQE reads must go out for a's first entry, b's first, then a's second. Seven pairs cover every group and class, each in four rounds over the four clk_core phases of clk_sata. A pair of doorbells not taken in consecutive cycles fails the run, since the case is then not reached
   * - class credit of a fast grant
     - in the ``queues`` run, with every weight 0, a round holds one grant for each class. SQ a of high or medium class takes two entries and SQ b of a lower class one, after 300 to 303 idle cycles and with the SQE reads served as above, and b's tail doorbell is taken in the cycle after a's. The fast grant of a's first entry begins a round as its class's one grant, so the SQE reads on AR, judged by slot address, must go out for a's first entry, b's first, then a's second. SQs 4 and 7 (high and medium), 21 and 11 (high and low), and 13 and 31 (medium and low) run twelve repeats each over the four clk_core phases of clk_sata. Before its repeats a takes nine entries alone, one more than the largest credit under the earlier weights, so that a's class has no credit left, and then a and b take one entry each, rung in the same way, so that b's class has used its grant too. A fast grant that spends no credit then fails every repeat. Each class holds entries in one SQ at a time, so the case does not depend on the round robin within a class. A pair of doorbells not taken in consecutive cycles fails the run
   * - SQ head in CQE
     - never behind the head reported before for that SQ, never past its tail, and past the completed entry's own slot
   * - MSI-X
     - one request per CQE of a CQ with IEN set, only after that CQE's write response, in the order of those responses, with the CQ's vector; valid and vector held until taken. A CQE write that gets an error response raises no request
   * - fatal error
     - ``err_fatal`` only after an injected SQE fetch or CQE write error, with code 1h or 2h, the first code held until core reset
   * - AXI rules
     - size 5, INCR, no burst across 4 KiB, IDs 0, 1 and 8 to 15 only, at most 16 beats, ``wlast`` on the last beat only, valid and payload held until taken
   * - ``axi_rready`` with no read in flight
     - ``axi_rready`` is not low for more than seven consecutive clk_host cycles while the slave holds no read that it has accepted and not ended. The block may hold it low in the cycle after a last beat and while its four-beat read buffer waits for the staging banks. The pair hold, which must not apply with no data read outstanding, keeps it low for eight cycles
   * - ``axi_rready`` inside a burst
     - in the last case of the ``bursts`` run, a beat never waits with ``axi_rready`` low while a read burst of any ID has had its first beat taken and not its last. A full read buffer also holds ``axi_rready`` low and is not seen at the ports, so the case offers only one beat every third clk_host cycle, which the block drains faster
   * - FIS rules
     - only Register H2D and Data FISes from the block, H2D of five dwords with C set, Data FISes of at most 2048 dwords and only while a write data phase has been opened (DMA Setup, then auto-activate or DMA Activate), each started only once the DMA Setup with auto-activate or the DMA Activate that allows it has been sent whole (judged at its first dword), never more data than the DMA Setup count; valid and data held until taken
   * - resets
     - from the second edge of a reset's own clock after it is asserted until the edge that samples its release: ``db_ready`` low in core reset, every AXI valid and ready output low in host reset, every ``fis_tx_valid`` and ``fis_rx_ready`` low in sata reset
   * - first cycle after reset
     - a doorbell beat offered through the release of ``rst_core_n`` is taken by the second clk_core edge after the release is sampled; the signature offered from the release of ``rst_sata_n`` is taken by the second clk_sata edge
   * - end of run
     - every command has its CQE (or was ended by a core reset or a fatal error), no MSI-X request is missing, every disk is idle. Commands dropped by a core reset still run at their disks, so the bench first waits up to 100,000 clk_core cycles for every disk to have no outstanding tag and no data phase, then 64 more cycles, and only then checks. A disk that is still busy fails the run. Before those checks every SQ still created is deleted, each delete followed by a packet of unknown type that must be taken within 200 cycles. No command is left by then, so only a command count of the SQ that never fell back can hold ``db_ready`` low. The ``queues`` run gives one command to every SQ index that its cases leave unused, so that this covers all 32
   * - core reset behind read data
     - in the ``reset_core`` run, a read on every port has sent its data and Set Device Bits, and its data writes wait 3,000 clk_core cycles for responses, when the core reset comes. Reads parked at each disk hold the lower tags, so that the read is on tag (6 + p) % 8 of port p and each of tags 0 to 7 is met once. A read issued on each port after the reset must not take that tag, which stays reserved until the walker reports the old data done. On it the new read would take that done as its own, and the R2 check fails its CQE, since its own data writes are answered 400 cycles late. The run fails if an old read's data write has had its response before the new reads reach their disks, since the case is then not reached
   * - 32 tags after power-up
     - in the ``tags`` run, which starts from random flop values, CQ 1 and SQs 2 to 9 (SQ 2 + p for port p) take 33 one-block reads and writes each. The disks answer every command's D2H FIS and park its data phase, and once no disk has taken a command for 2,000 cycles every disk must hold 32 tags
   * - tags held across a core reset
     - in the ``reset_core`` run, 32 parked one-block reads and writes hold every tag of every port at its disk when the core is reset. The old commands then end in one of three ways: their disks run and complete them, a sata reset follows, or host and sata resets are asserted with the core reset and the sata reset is released first. In each case 33 parked commands per port must then put 32 tags on every disk, as after power-up. A port that held fewer than 32 tags before the reset fails the run, since the case is then not reached

Runs
----

Every run starts with the same power-on reset, in which ``div_sync`` is pulsed and a namespace packet waits on the doorbell stream until the release. The three resets are released at one clk_sata edge, except in the ``tags`` run, where ``rst_sata_n`` is released 16 cycles ahead of the other two. The ``tags`` run is also the only one given ``+verilator+rand+reset+2``, so that every flop of the block starts from a value drawn from the run's seed. Runs then create their own queues with IEN set unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - what it covers
   * - ``smoke``
     - one queue pair per port, an eight-sector write per port, then reads of those sectors and of fresh ones, and a flush per port; then a 17-sector write per port (two Data FISes) with auto-activate off and every DMA Activate sent 200 clk_sata cycles late, long after the rows are staged
     - the basic path in both directions, a Data FIS only on its DMA Activate
   * - ``prp``
     - MDTS 2 (16 KiB) with 512 B (ports 0 and 2) and 4 KiB (ports 1 and 3) namespaces: PRP1 only, PRP1 and PRP2, a list, chained lists (the list starts 16 bytes before a page end), offsets from 16 bytes up, written and read back; four writes of 5 to 8 sectors on port 4 whose buffers start 16 bytes past a 32-byte line, with disk 4 taking a dword in only a quarter of its cycles and the host answering reads within two clk_host cycles, so that the last one-row beat meets a transmit ring with one free row; one block over MDTS at each size; invalid opcode, PSDT, namespace, unaligned PRP1, an LBA past 2^48 and a namespace detached after use; with MDTS 0, reads of 65,536 disk sectors at both sizes and one 4 KiB block more
     - R9, R13, the command checks
   * - ``queues``
     - four one-entry SQs of high class with their doorbells back to back; two doorbells for one queue in consecutive beats, wrapping a 16-entry SQ; a 4-entry CQ with its head held, so that it fills, then freed one step at a time; a 3-entry CQ filled from its creation with the head held, so that the full test falls on an odd number of posts, and two reads on CQ 1 while it stays full; two SQs on one CQ; 48, 36 and 24 entries on high, medium and low SQs and 8 on an urgent SQ rung part-way, all failing the opcode check so that no port slows the fetches; 48 entries on each of those high, medium and low SQs, twice, with weights 0, 0 and 1 and then 0, 2 and 0 and SQE reads answered 40 to 48 clk_host cycles late; a 65,536-entry SQ and CQ; doorbells the block must ignore (value not below the size, a queue not created, an SQ and a CQ just deleted), then those two queues created again at new addresses and used from slot 0; SQ 20 deleted in the beat after its tail doorbell, so that the doorbell's fetch is granted before the delete and its SQE comes back after it; low SQs 26 and 27 beside high SQ 30; pairs of SQs rung one cycle apart after an idle period, in one class with weights 7, 0 and 0 and in two classes with every weight 0; an invalid command held behind the full CQ 15; SQ 14 deleted and created again while its next grant waits for slow SQE reads; SQ 18 deleted with six commands at disk 3, and SQ 19 with a CQE waiting on AW; SQ 29 deleted while its refused entry waits for a tag and every tag is held by a command of SQ 28 waiting for the full CQ 28, first with 256 refused commands and then with 256 flushes, and SQ 28 deleted after it
     - R1, R3, R9, D2, the SQ head per SQ, the priority classes, weighted rounds under paced fetches, round robin within a class and after a fast grant, the class credit of a fast grant, completions for other CQs past a full one, a delete that meets a granted fetch, an SQ created again over a waiting grant, a delete with commands in flight, a delete while every tag waits for a full CQ
   * - ``tags``
     - from random flop values, 33 parked one-block reads and writes on each port, ended by a sata reset; then disk 2 holds its data phases until 32 tags are out, with 40 reads queued, while the other ports run; twenty reads parked on disk 6 (tags 0 to 19), then four single reads that each take tag 20 with the CQ head held, each due within 6,000 clk_core cycles; 33 rounds of one flush per port, each on its own SQ whose two-entry CQ takes one CQE and then stays full, so that every flush after the first completes at its disk and waits for its CQE with its tag free at the port, which walks every port through tags 0 to 31; then a sata reset after which disk 5 withholds its signature for 5,000 cycles, with commands queued for it and for other ports
     - 32 tags after power-up and more, no deadlock, a port without signature, a reused tag that no head doorbell follows, no tag given out again before its CQE
   * - ``errors``
     - UNC among six outstanding tags, IDNF by D2H FIS while a 12 KiB write data phase (two Data FISes) runs, aborted commands resubmitted; SLVERR and DECERR on read data, write data and PRP list reads; a 12 KiB read on port 0 whose buffer starts 48 bytes into its page, with an error on its second (chained) list page, so that the rows dropped after the error end inside a burst; a flush among queued writes and reads; flushes that disk 2 answers with ERR, first with ABRT, then with UNC and IDNF together while a second flush follows; ABRT in the NCQ log for one of three tags on disk 1; one flush on every disk behind four one-sector reads and followed by 24 more, one every 200 clk_core cycles, while the disks answer each queued command 100 clk_sata cycles late, so that tags stay outstanding past the flush wait and reads are still queued at each port when it ends; a stray read DMA Setup on every disk for a parked read, between the DMA Setup and the Data FIS of another read; the error sweep below; an error response to an SQE fetch and then to a CQE write, core reset, a CQE write error alone, core reset
     - R4, R14, flush ordering, failed flushes, the flush wait, a FIS the port does not expect, the port's reaction time after an error FIS
   * - ``reset_core``
     - first, every tag of every port held at its disk across a core reset, three times over as the checks describe; then traffic on all ports, ``rst_core_n`` for 40 cycles in mid-traffic with an in-phase ``div_sync`` pulse inside it and a doorbell beat offered through the release, queues re-created at new addresses, more traffic; then on every port reads parked at the disk and one read whose write responses are held, a second core reset once that read is done at its disk, and one read per port after it; then a read parked at disk 0 across a core and host reset asserted together, whose data phase runs after the reset while AW is held, and a new read on port 0
     - R5, R6 (FIS and phase checks run through the reset), tags reserved across a core reset and given back, T1
   * - ``reset_host``
     - traffic on all ports, ``rst_host_n`` for 40 clk_core cycles in mid-traffic, all AXI transactions dropped by the slave, aborted commands resubmitted, more traffic; then twenty one-sector writes on every port that have moved all their data while the disks hold their Set Device Bits, a second host reset, and the completions let go; then a third host reset with clk_host idle, and traffic after it; then the read parked at disk 0 of ``reset_core`` with a core reset and, 50 cycles later, a host reset
     - R5, R7, T1, tags 0 to 19 of every port cut by a host reset after their data phase
   * - ``reset_sata``
     - traffic on all ports, ``rst_sata_n`` for 40 clk_core cycles in mid-traffic, signatures from the first cycle after it, aborted commands resubmitted, more traffic; then a second sata reset with clk_sata idle, and traffic after it; then a read whose last data write waits 300 cycles for its response when a sata reset comes, and a 1 KiB read with an error response to its first data write, completed by its disk, cut the same way
     - R5, R7, T2
   * - ``bursts``
     - six 8 KiB writes each on ports 0 and 1 (one staging pair), then on ports 4 and 5, with a slave that answers at once and serves R bursts of one pair back to back, so that many reads are in flight for one pair; then two rounds of one-sector writes, one port at a time, so that each write's data burst is the only read in flight; then eight one-sector writes on each of ports 2 to 5 with the beats of different IDs interleaved one by one and reads due 6 to 16 clk_host cycles after AR; then a 4 KiB write on each of ports 0 to 3 with the beats interleaved and the pair whose burst just ended served first, so that its beats meet another burst under way. Fails on any FIS stall and on an R burst for the same pair taken within eight clk_host cycles of the last while no burst is under way
     - R8, the pair hold applied only with reads outstanding and never inside a burst
   * - ``latency``
     - one read at a time on an urgent queue, nothing else running, with the doorbell taken once at each of the four clk_core phases of clk_sata
     - ``doorbell_latency_cycles``, the worst of the four
   * - ``idle``
     - one round of traffic, then 4,000 cycles with queues empty and ports idle, in which no AXI or FIS output may change and no valid may rise
     - the idle window for power
   * - ``workload``
     - two SQs of 256 entries on each port, each topped up to 15 open commands every 10 clk_core cycles, with reads, writes and flushes 1:1:6 and reads and writes of one sector on 512 B namespaces; host reads due 6 to 16 clk_host cycles after AR; 8,000 cycles of warm-up and a 32,000-cycle window (``+warmup_cycles=N`` and ``+window_cycles=N`` change them); prints each stream's busy cycles and stalls, and fails when ``fis_stall_cycles`` is above 0 or ``command_interval_cycles`` above 16
     - R8, R10, throughput and activity for power

Where a run covers a reset, commands open at the reset may complete with success or with Command Abort Requested. Commands at a disk when its link reset comes must be aborted.

A run that waits too long for its commands prints the open ones and ends at once. A watchdog ends every run after 150,000 clk_core cycles (300,000 for ``prp``, ``queues``, ``errors`` and ``workload``, 40,000 for ``latency`` and ``idle``), and ``+watchdog_cycles=N`` overrides it. ``+verbose`` prints every AXI and FIS transfer and every CQE with its command and status.

Error sweep
~~~~~~~~~~~

The ``errors`` run meets an error FIS with the arrival of a new read at an idle port, in clk_sata steps. Every disk first holds a parked read, the tag that the error fails. One read is then rung on each port in turn, 32 clk_core cycles apart, and its disk sends an error FIS that ends a set number of clk_sata cycles after the doorbell was taken. For the sweep the host answers every read after two clk_host cycles without back-pressure and nothing else runs, so a read reaches its port a fixed time after its doorbell. The disks answer the new reads 16 clk_sata cycles late, so that the error keeps its time on the receive stream. The new reads are parked too. A read that the port sent after the recovery is the failing tag of the next round, and the last ones run when the sweep ends.

Four rounds set the error's end at 10, 10, 11 and 11 clk_sata cycles after the doorbell, as a Set Device Bits FIS in the first and third and as a D2H Register FIS in the second and fourth. The read on port 0 is the first of its round and wakes the idle clk_sata, which costs it one cycle, so port 0 gets its error one cycle later than the others. The run prints, for each round and port, the clk_sata cycles from the error's last dword to the first dword of the read. At seeds 1 to 3 every port gives the same:

.. list-table::
   :header-rows: 1

   * - error FIS ends after the doorbell
     - Set Device Bits
     - D2H Register
   * - 10 (11 on port 0)
     - read sent after the recovery, 151
     - read sent after the recovery, 151
   * - 11 (12 on port 0)
     - 4
     - 4

Every port thus meets both kinds of error FIS at the last time at which it still sends the read, 4 cycles after the error and so exactly at the bound, and one cycle past it, where a port that reacts a cycle late sends the read after 5 cycles. The run fails if a port does not show both outcomes, since the sweep would then not test its reaction. The sweep adds about 3,800 clk_core cycles to the run.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - line
     - run
     - how it is measured
   * - ``FIGURE fis_stall_cycles N``
     - workload
     - clk_sata cycles of the window, summed over ports and directions. Transmit: ``fis_tx_valid`` low with ``fis_tx_ready`` high from the first dword of a write's first Data FIS to the last dword of its last. Receive: ``fis_rx_valid`` high with ``fis_rx_ready`` low over the same span of a read. The disks hold ``fis_tx_ready`` high and present read data without gaps, so every counted cycle is the block's.
   * - ``FIGURE fis_busy_pct N``
     - workload
     - the lowest, over the sixteen streams, of the share of window clk_sata cycles with a dword transfer
   * - ``FIGURE command_interval_cycles N``
     - workload
     - window clk_core cycles divided by the NCQ commands that reached the disks in the window plus the flush CQEs written in it, rounded up
   * - ``FIGURE doorbell_latency_cycles N``
     - latency
     - clk_core cycles from the edge that takes the doorbell beat to the edge after which ``axi_arvalid`` is high with that slot's address, the worst over the four phases
   * - ``FIGURE window_start_ns N``, ``FIGURE window_end_ns N``
     - idle, workload
     - the simulation time of the window, for the power analysis

Workload window
~~~~~~~~~~~~~~~

The workload figures must describe the sustained state, so the window opens only once the command rate has settled. The offer fills all sixteen SQs to 15 open commands in its first round, and the count stays at 239 or 240 from then on. We counted commands (NCQ commands at the disks and flush CQEs) in 1,000-cycle bins from the start of the offer, averaged over seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - cycles from start
     - commands per 1,000 cycles
   * - 1,000 and 2,000
     - 44 and 43
   * - 3,000 to 8,000
     - 61 to 69
   * - 8,000 to 60,000
     - 63 to 76, mean 69

The rate reaches its long-run value (a command every 14.5 cycles) by about 4,000 cycles, and the warm-up is 8,000 cycles. With the 32,000-cycle window, seeds 1 to 20 give 13.89 to 15.50 cycles per command. At seeds 1 to 4 a 60,000-cycle window after 20,000 cycles gives 14.21 to 14.83, against 13.89 to 15.50 for the run's window, so the run's figure stays within one cycle of the sustained value. The run takes about 1.4 s of simulation.

Logic the ports cannot reach
----------------------------

Mutant 6 of the draw on the current RTL, and mutant 29 of the draw on the RTL of release 1.2, change logic that no input sequence at the ports reaches. The mutant tool cannot show this, since its equivalence proof gives up on a design of this size, so we show it here from the RTL, with a proof or a probe. ``make check-unreached`` runs both (``checks/unreached.sh``), and ``make check-own-cases`` runs them on two patched copies of the RTL in ``tests/cases``, on which each must fail.

Read-shape FIFO (mutant 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 6 inverts bit 1 of ``fill`` in the full test of ``u_read_shapes`` in the staging (``rtl/nsb_host_fifo.v:29``), so a push is refused at six beats in place of four. The two differ only if a push meets a FIFO that holds four beats. It never does:

- A walker read is accepted (``read_accept``) only when every bank's read slot is empty or issues in that cycle, so when beat k+1 is accepted, every row of beat k has issued at the latest in that cycle.
- A row issued in cycle t is in ``walker_stage_two`` in cycle t+2, and the head beat leaves the FIFO (``beat_done``) in the cycle that its last row is there. Rows come back in issue order and no row of a beat issues before the rows of the beat ahead of it, so the head is always the oldest beat with rows out.
- Let beat k be accepted in cycle A(k) and its last row issue in cycle I(k). Its slots load at the edge after the accept, so I(k) is at least A(k) + 1, and A(k+1) is at least I(k). When beat m is pushed, I(m-3) is at most A(m-2), at most I(m-2) - 1, at most A(m-1) - 1, at most I(m-1) - 2 and so at most A(m) - 2. Beat m-3 therefore leaves at I(m-3) + 2, in the cycle of the push or earlier, and older beats have left before.
- At a push the FIFO holds at most beats m-1, m-2 and m-3, and m-3 leaves in the same cycle, so the fill is at most three at a push and never reaches four.

``checks/shape_fifo.sby`` proves this with ``abc pdr``: from one reset on, with every input of ``nsb_staging`` free and the banks' read data free, ``fill`` is never 4. It takes about 80 s. With the acceptance rule removed (``checks_unreached_shape_accept.patch``) the proof fails.

Cancel or cut at a tag's allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of release 1.2, mutant 29 held ``clear`` at 0 in the cut state of tag slot 2 of the poster. ``clear`` is a core reset or the allocation of tag 2, so the mutant changed the tag's state only in a cycle where the tag is cleared and is also cancelled (``cancel_hit``) or cut by a host or sata reset (``host_cut``). The mended poster has no such register, but the probe below still checks that these never meet:

- An allocation never meets a reset cut. The probe counts a cut only for a tag with a context (``context_valid``), since a cut of a tag without one marks only flags that its allocation clears. The translator allocates only a tag whose ``allocated`` bit is clear, and that bit is cleared only by a core reset or by the poster's free of the tag, which clears ``context_valid`` at the same edge. ``context_valid`` rises only with the allocation, one cycle after ``allocated`` is set. At an allocation the tag's context is therefore invalid.
- An allocation never meets a cancel. A cancel names the tag of the send stage, sent within two cycles of the far-domain reset that spoils it, or the tag of a port command register cut by a host reset, one a cycle and at most nine cycles after the reset. That tag stays allocated until the poster frees it, which happens only at the write response of its CQE. The CQE needs the pick, the tag record read, the CQ configuration read, the pointer update and an AXI write, more cycles than the cancels take, and a tag cut by a host reset alone cannot be posted before its cancel marks it as seen by the port.
- In a core reset the poster keeps every tag's flags, so that a reserved tag goes on recording its events, and a cut can be taken in any cycle that a host or sata reset overlaps. No allocation meets it, because ``clear`` is an allocation outside a core reset, and an allocation still registered in the reset's first cycle clears nothing.

The second point rests on cycle counts, and a formal proof over the translator and the poster would have to model the ports, since free completion inputs can complete a tag still in the send stage. We did not write that model. A probe (``checks/poster_cut_probe.sv``) is bound into the poster in a separate build of the bench and fails on any allocation that meets a cancel or a cut of its tag. Over the twelve runs at seeds 1 to 3 on the mended RTL it counted 16,884 allocations, 648 cycles with reset cuts, no cancel and no meeting. With the translator patched to cancel every tag as it allocates it (``checks_unreached_cancel_on_allocate.patch``) the probe fails in every run.

Neither logic is needed for the function. Each is a design question, entered in ``design_review.rst``.

Known misses
------------

- The 65,536-entry queue is created and used, but its pointers never wrap, because that would take 65,536 commands.
- The largest transfers at the NCQ limit (65,536 sectors) are checked up to the command at the disk, which fails them with IDNF. Their data is never moved.
- The order between SQs is checked only in the ``queues`` run, with fixed weights and entries that never reach a port. Class shares are judged exactly only with one SQ per class and slow SQE reads, and within three fetches in the priority classes case. The fetches just after a change of weights are not judged, so the rule that the round under way keeps the old weights is not checked. Whether a grant waits in its stage for a return slot is not seen at the ports. The paced case takes a fetch that goes out with five other SQE reads outstanding as the sign of it. At seeds 1 to 3 that holds for 24 to 39 of the 72 judged fetches, the others going out with two to four, and the case asks for one in eight. Round robin within a class is checked for two low SQs behind a high SQ of their group, and for four SQs in every group with one class at a time holding entries, whose first two rounds are not judged. A fast grant is judged only for the SQ rung one cycle after it, in the same class and group, or in a lower class with every weight 0. Its credit is therefore seen only where a round holds one grant for each class, and an urgent fast grant, which spends no credit, is not judged for the classes. Whether a grant took the fast path is not seen at the ports, so these cases rest on the idle period before each pair of doorbells.
- The SQ head in a CQE is checked against a range rather than an exact value, because the point at which an entry reaches the translator is not seen at the ports.
- The SQE whose fetch failed may be counted in later SQ heads or not. The bench accepts both.
- When ``db_ready`` is low outside reset is checked only after a delete: at the end of each run, where it must rise soon, and for SQs deleted with commands open, where the next packet must wait. The limit of eight held MSI-X requests is not checked.
- Data moved for a command that ends aborted (host or sata reset, NCQ recovery) is not checked, and neither are the zeros that the block must send to a disk after a host reset.
- Stalls in the ``bursts`` run are counted with auto-activate on and single-FIS writes, so gaps while a DMA Activate is awaited are not exercised there.
- The slave interleaves beats of different IDs on R only in the last two cases of the ``bursts`` run, or in any run given ``+interleave_reads``. Elsewhere it serves one read burst at a time.
- ``axi_rready`` inside a burst is checked only in the last case of the ``bursts`` run, where beats come slowly enough that the read buffer cannot fill. A probe of the buffer in a separate build saw at most one beat in it there at seeds 1 to 10, and four when the same case offered a beat in every clk_host cycle, so the check cannot be used under full load.
- Apart from the stray read DMA Setup in the ``errors`` run, the disks never send a FIS that the port does not expect, so the rule that such a FIS is dropped is exercised for that case only.
- Weighted round robin weights and MDTS are sent, but a settings packet during traffic is not.
- The flush wait takes a flush's arrival at the port to be no later than the disk command of the first read or write fetched after it. That command may sit in the port's queue or wait for the disk's D2H FIS first, so a port that waits too long by that time still passes. The trigger at eight pending flushes is not checked at all.
- Mutant 6 survives, because the logic that it changes cannot be reached from the ports (see above).
- The translator's own tag bitmap is seen only where the port has freed a tag whose CQE still waits, which the ``tags`` run sets up behind full CQs. The short time after a tag is given out and before the port reports it busy is covered only where one SQ feeds one port back to back.
- Whether the clk_sata idle gate opens is seen at the ports only when a needed edge is missing. A gate that stays open shows only in power. A status bit that the gate's enable reads wrongly either keeps the gate open or closes it while a row from one port alone waits in its crossing. The second case only delays the acknowledge until the next FIS or command wakes the domain, because the port has no other work then, so it too shows only in power.
- A tag completion that waits behind a full CQ and asks for a slot again with no head doorbell changes only timing and activity while it is the only one, because the poster picks the other tags of its port in between, so such extra retries are not seen then. Two such completions on two ports take turns and starve a higher tag of either port, which the ``queues`` run sees. The completion of a command that failed a check holds a tag too and is picked in the same way.
- No run cancels a tag: over the twelve runs at seeds 1 to 3 the poster probe counted 12,594 allocations, 255 cycles with reset cuts and no cancel. The cancel half of the poster's argument above therefore rests on the RTL alone, and no outcome of a cancel is seen at the ports. A host or sata reset never meets a command in the translator's send stage or port registers, as the last item says for core resets.
- The error sweep runs with the transmit stream idle, so the allowance for a command held behind a Data FIS (the second clk_sata edge after that FIS's last dword) is checked wherever it occurs but is not set up on purpose. In the sweep the earliest read is offered 3 clk_sata cycles after the error ends, so an error D2H Register FIS never meets a command whose H2D FIS is already complete. The port would take such a FIS as the command's answer, and the disk model would still send its own.
- The one-row beat into a full transmit ring depends on the disk not taking the ring's oldest row in the few cycles between the walker's reservation and its write. At sign-off's seed it happens in the ``prp`` run, as the caught mutant shows, but the run itself does not check that it happened.
- Over the 32,000-cycle window ``command_interval_cycles`` is 15 at sign-off's seed (14.78 before rounding) and 15 or 16 at seeds 1 to 10 (15.19 on average before rounding, 15.86 at worst), and the coverage build gives the same figure at sign-off's seed. The margin to the bound of 16 is therefore under one cycle at several seeds.
- The read buffer's wait for the staging banks has no bound in the specification, so the ``axi_rready`` check with no read in flight rests on a bound of seven cycles, one less than the pair hold. Over the twelve runs at seeds 1 to 10 the longest such stretch on the RTL of commit 265c58a was five cycles, once, in ``reset_core`` at seed 2 while both disks of pair 3 sent read data.
- A held group is released when the count is reached, but a tag whose random phase delay has not run out starts later than the others, so an injected error is not sure to meet every tag of the group outstanding. Over seeds 1 to 10 the UNC case always failed its tag with six outstanding and the IDNF case always during the 12 KiB write phase. The ABRT case had three tags outstanding at nine seeds, but at seed 4 the first read completed before the failing read's delay ran out, so the error aborted one other tag and not two.
- The reservation of tags across a core reset is judged for one tag on each port (tags 0 to 7 over the eight ports), and only for a read whose Set Device Bits was taken before the reset and whose data done comes after it. Flushes are not judged. Tags whose disk completes them after the reset are judged only for their return to use, by the count of 32 tags at each disk.
- The random start of the ``tags`` run is one draw for each seed, and the power-up is judged only by the count of tags at each disk. The ``reset_core`` cases with every tag held use one release order each, and a host reset alone after the core reset is not among them.
- At every core reset of the ``reset_core`` runs over seeds 1 to 10, no command was in the translator's send stage or port registers, so the rule that such commands reserve no tag is not exercised. A tag wrongly reserved would stay so until the next sata reset, and only the count of 32 tags at each disk, made in the ``tags`` and ``reset_core`` runs alone, would see it.
- Reserved tags are exercised only for a read whose data phase starts after the resets. A write whose data done came before the core reset, so that the tag waits for its port completion alone, and a command whose host reset cancel is pending at a core reset are not set up. A tag that stayed reserved for good would cost the port one tag, which is seen only where a run counts 32 tags at each disk.
- For an AXI error cut by a sata reset only the order with the reset before the last data response is checked. Which status a reset just after that response gives is left free, and is not checked.
