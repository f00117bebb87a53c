Sigtuna-NSB interface
=====================

Sigtuna-NSB takes NVMe I/O queue traffic from the PCIe controller, fetches submission queue entries (SQEs) from host memory, turns reads, writes and flushes into native command queuing (NCQ) commands for eight SATA disks, moves the data between host memory and the disks, and posts completion queue entries (CQEs) with MSI-X requests. Admin commands stay with the front-end firmware, which forwards queue creation and the namespace map to the block as configuration packets.

This note gives everything that is seen at the ports, fully enough to verify the block from. Field positions are bit positions within the named word, bit 0 being the least significant. NVMe structures follow the NVM Express Base Specification, revision 1.4c (section 4.2 for the submission queue entry, 4.3 for PRP entries and lists, 4.6 for the completion queue entry, 5.4 and 5.5 for queue creation). ATA and SATA structures follow Serial ATA Revision 3.x, section 10.5 (FIS types) and section 13.6 (native command queuing).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - use
   * - ``clk_core``
     - in
     - root
     - 900 MHz clock, also ``scan_clk`` in scan shift
   * - ``div_sync``
     - in
     - clk_core
     - divider sync pulse shared with the neighbouring blocks
   * - ``rst_core_n``, ``rst_host_n``, ``rst_sata_n``
     - in
     - own domain
     - synchronous resets, active low
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     - in
     - scan_clk
     - scan controls and chain inputs (0 in functional use)
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - chain outputs, low while ``scan_mode`` is low
   * - ``db_data[63:0]``, ``db_last``, ``db_valid``, ``db_ready``
     - in, in, in, out
     - clk_core
     - doorbell and configuration packet stream
   * - ``msix_vector[10:0]``, ``msix_valid``, ``msix_ready``
     - out, out, in
     - clk_core
     - MSI-X requests
   * - ``err_fatal``, ``err_code[3:0]``
     - out
     - clk_core
     - fatal error to the front-end firmware
   * - ``axi_ar*``, ``axi_r*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - AXI4 master
     - clk_host
     - ID 4 bits, address 64 bits, data 256 bits
   * - ``fis_tx_data[255:0]``, ``fis_tx_last[7:0]``, ``fis_tx_valid[7:0]``, ``fis_tx_ready[7:0]``
     - out, out, out, in
     - clk_sata
     - FIS stream to the disks
   * - ``fis_rx_data[255:0]``, ``fis_rx_last[7:0]``, ``fis_rx_valid[7:0]``, ``fis_rx_ready[7:0]``
     - in, in, in, out
     - clk_sata
     - FIS stream from the disks

Port p of a FIS bus is ``data[32p+31:32p]`` with bit p of ``last``, ``valid`` and ``ready``. The AXI signals are ``axi_arid[3:0]``, ``axi_araddr[63:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``, ``axi_awid[3:0]``, ``axi_awaddr[63:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid`` and ``axi_bready``. Every stream uses the usual valid and ready rule: a transfer happens on a rising edge of its clock where both are high, and a source never withdraws valid or changes its data before the transfer.

Clocks and phase
----------------

All clocks come from ``clk_core``. The block divides it by two for clk_host (450 MHz) and by four for clk_sata (225 MHz), so the divided clocks are synchronous to clk_core and their rising edges fall on clk_core rising edges.

``div_sync`` sets the phase. Number the clk_core rising edge that samples ``div_sync`` high as edge 0. From then on clk_host rises at every even edge and clk_sata at every edge whose number is a multiple of four, so edge 4 is the first rising edge of both. A ``div_sync`` pulse that agrees with the running phase changes nothing. One that does not may come only while ``rst_host_n`` and ``rst_sata_n`` are both asserted, and the block must then be held in those resets for at least 16 more clk_core cycles. The neighbouring blocks use the same rule, so a word launched on a clk_sata edge by either side is captured four clk_core periods later.

The AXI outputs change only just after a clk_host rising edge, and the AXI inputs are sampled on clk_host rising edges. The FIS outputs and inputs do the same on clk_sata edges. Doorbell, MSI-X and error signals use every clk_core edge.

Resets
------

Each reset is synchronous to its own domain, active low, and must be held for at least 32 clk_core cycles (eight clk_sata cycles). A reset acts on its own domain alone. No port accepts a transfer while the logic behind it is in reset: ``db_ready`` and ``msix_valid`` are low while clk_core is in reset, so a core reset withdraws a waiting MSI-X request, every AXI valid and ready output is low while clk_host is in reset, and every ``fis_tx_valid`` and ``fis_rx_ready`` is low while clk_sata is in reset. The clock divider and its gates take no reset, so the divided edges keep their phase through every reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - Deletes every queue and clears the namespace map and the controller settings. Doorbells for a queue that is not created are ignored, so the firmware re-creates the queues, with their pointers and phase at the start values. Commands already at a port run to their end at the disk. Their completions are discarded without a CQE. Such a command's tag is given to a new command only once the disk has completed the old one and any data phase that the disk started for it has ended, even if a host reset comes in between. AXI transactions already issued complete and their results are dropped.
   * - ``rst_host_n``
     - Asserted together with the reset of the PCIe controller's AXI port, so every outstanding AXI transaction is dropped on both sides. SQEs whose fetch was outstanding are fetched again once clk_host runs. A command whose data phase was cut completes with the status Command Abort Requested and DNR clear, so the host can retry it. The disk still receives or sends its whole data phase: data from the disk is dropped, and data to the disk is sent as zeros, which the retried write overwrites. A CQE write whose write response had not been taken on the clk_core side before the reset is issued again, to the same slot with the same content, so the host can see one entry written twice.
   * - ``rst_sata_n``
     - Asserted together with a link reset of the disks, so every command at a disk is lost and any FIS in progress is ended. Every command that had reached a port completes with the status Command Abort Requested and DNR clear. After the reset a port accepts the first complete FIS from its disk, which is the disk's signature (a D2H Register FIS), and issues no command until it has seen it. Commands for a port without a signature wait in their queues without blocking other queues.

A packet on the doorbell stream that was accepted before ``rst_core_n`` is asserted has taken effect. An access in the first cycle after a reset ends is served normally: ``db_ready`` may be high in the first clk_core cycle after ``rst_core_n`` is released, and the AXI and FIS ports work from the first edge of their clock after their reset.

Doorbell and configuration stream
---------------------------------

The stream carries packets of one to three 64-bit beats, with ``db_last`` high on the last beat. The packet type is ``db_data[63:60]`` of the first beat. A packet with an unknown type, with the wrong number of beats, or naming a queue number outside 1 to ``NUM_QUEUES`` is dropped whole, with no other effect. ``db_ready`` is low in reset, for one cycle after a create packet while the configuration RAM is written, and after a delete I/O SQ or create I/O SQ packet until the SQ's earlier commands have ended (see Submission queue handling).

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
     - first beat
     - later beats
   * - 1h
     - SQ tail doorbell
     - 1
     - [15:0] new tail, [31:16] SQ identifier
     -
   * - 2h
     - CQ head doorbell
     - 1
     - [15:0] new head, [31:16] CQ identifier
     -
   * - 3h
     - create I/O CQ
     - 2
     - [31:0] command dword 10, [59:32] command dword 11 bits 27:0
     - base address (PRP entry 1)
   * - 4h
     - create I/O SQ
     - 2
     - [31:0] command dword 10, [59:32] command dword 11 bits 27:0
     - base address
   * - 5h
     - delete I/O SQ
     - 1
     - [15:0] SQ identifier
     -
   * - 6h
     - delete I/O CQ
     - 1
     - [15:0] CQ identifier
     -
   * - 7h
     - namespace map entry
     - 1
     - [3:0] namespace identifier (1 to 8), [10:8] port, [12] 4 KiB logical blocks (else 512 bytes), [13] attached
     -
   * - 8h
     - controller settings
     - 1
     - [3:0] MDTS, [15:8] low priority weight, [23:16] medium priority weight, [31:24] high priority weight
     -

The dwords of a create packet are those of the admin command (NVM Express Base Specification, sections 5.4 and 5.5), with bits 31:28 of dword 11 dropped: dword 10 holds QSIZE [31:16] (zero-based) and QID [15:0]. Dword 11 of create I/O CQ holds the interrupt vector [26:16] (11 bits are kept), IEN [1] and PC [0]. Dword 11 of create I/O SQ holds CQID [27:16] (the low six bits are kept), QPRIO [2:1] and PC [0]. The firmware answers the admin commands itself, so it sends only valid creations: PC set, base 4 KiB aligned, an SQ whose CQ exists. A create packet for a queue that exists replaces it.

Queue identifiers 1 to ``NUM_QUEUES`` are held; SQ q and CQ q share index q-1 in the tables. ``NUM_QUEUES`` is 64 unless the README states another value for this release. Queue sizes run up to 65,536 entries. Priority classes (QPRIO) are 0 urgent, 1 high, 2 medium, 3 low. Weights are zero-based, as in the Arbitration feature, and MDTS is a power of two in units of 4 KiB, 0 meaning no limit beyond one NCQ command. After ``rst_core_n`` the weights are 0 and MDTS is 0.

Doorbells hold absolute values. Two doorbells for one queue take effect in stream order, so the later value wins, and a doorbell that is not ahead of the queue's own pointer is still taken as written. A doorbell whose value is not below the queue size, or for a queue that is not created, is ignored. With nothing else running, the read of the first entry that an SQ tail doorbell adds is on AR within 10 clk_core cycles, counted from the edge that takes the doorbell beat to the edge after which ``axi_arvalid`` is high with that entry's address.

Submission queue handling
-------------------------

The fetch arbiter serves the created SQs that hold entries, one grant per clk_core cycle at most. Urgent SQs come first, in round robin. A queue is granted at most every other clk_core cycle, so while only one urgent SQ holds entries, grants to other classes fall between its grants. The rest share the grants by weighted round robin between the high, medium and low classes, with weight plus one grants a round for each class, and round robin within a class. New weights take effect when the class credits are next loaded, at the start of a round, and the round under way keeps the old ones. Each grant fetches the entry at the SQ's fetch head and advances the head by one, wrapping at the queue size. Entries of one SQ run in slot order, each once. Their reads are issued in slot order. When the fetch head is moved back, for a port without a free tag or after a host reset, the reads start again from the earlier slot, and a read granted before the move can still be issued ahead of them (for example slot 14, then 12, 13 and 14). The order between SQs is the arbiter's.

The block handles the SQE fields below and ignores the rest. Read (02h) and write (01h) move (NLB + 1) logical blocks of the namespace from SLBA. A flush (00h) commits the disk's write cache.

.. list-table::
   :header-rows: 1

   * - dword
     - field
   * - 0
     - [7:0] opcode, [15:14] PSDT, [31:16] command identifier (CID)
   * - 1
     - namespace identifier (NSID)
   * - 6 and 7
     - PRP entry 1
   * - 8 and 9
     - PRP entry 2
   * - 10 and 11
     - starting LBA (SLBA)
   * - 12
     - [15:0] NLB (zero-based), [30] FUA

A command that fails a check completes at once with the status given. It reaches no disk, reads no PRP list and moves no data. The checks are made in this order:

.. list-table::
   :header-rows: 1

   * - check
     - status (SCT, SC, DNR)
   * - opcode is 00h, 01h or 02h
     - 0, 01h Invalid Command Opcode, 1
   * - PSDT is 0
     - 0, 02h Invalid Field in Command, 1
   * - NSID names an attached namespace
     - 0, 0Bh Invalid Namespace or Format, 1
   * - for read and write, the transfer is within MDTS and within 65,536 disk sectors
     - 0, 02h Invalid Field in Command, 1
   * - for read and write, PRP entry 1 is 16-byte aligned
     - 0, 02h Invalid Field in Command, 1
   * - for read and write, the last disk sector is below 2^48
     - 0, 80h LBA Out of Range, 1

Until its CQE is written, such a command holds one of the disk tags described below, taken from the ports in turn among those with a tag free, whether or not a port has a signature. Its completion therefore waits for a full CQ as any other does, and the block goes on taking entries. While no port has a free tag, the command waits in the translator, unless its SQ is deleted, which discards it.

Disks use 512-byte sectors. A namespace with 4 KiB logical blocks is scaled by eight: the disk LBA is SLBA x 8 and the sector count (NLB + 1) x 8. The 16-byte PRP alignment is a limit of this block, narrower than the dword alignment that NVMe allows, and the firmware reports it to the host.

Data pointers follow the NVM Express Base Specification, section 4.3, with a 4 KiB memory page. PRP entry 1 gives the first page and its offset. If the transfer ends within the second page, PRP entry 2 points at that page. If it needs more pages, PRP entry 2 points at a PRP list, whose last entry in a list page points at the next list page.

A delete packet ends the SQ's fetches. Number the clk_core edge that takes the packet's beat as edge D. Reads of entries that were granted before edge D can still be issued on AR after it, each once and in slot order, for entries up to the last tail taken before edge D. An entry whose SQE data (the last R beat of its read) is taken at edge D or later is discarded: it reaches no port, gets no CQE, and an error response to its read raises no fatal error. An entry whose data was taken before edge D either runs as a command or is discarded in the same way. The same holds if the SQ is created again before those reads return, since their entries belong to the deleted queue.

From edge D on, commands of the SQ still run at their disks and move their data, but get no CQE and no MSI-X request, unless their CQE asked for a CQ slot at edge D or earlier and got one. ``db_ready`` is low from edge D until each of these commands has ended, with its data and CQE writes answered or its completion dropped, so the next packet is taken only then. The firmware completes the Delete I/O Submission Queue command once a packet that it sent after the delete has been taken (one of unknown type will do). The wait needs no CQ space and no head doorbell, even while every tag is held by completions that wait for a full CQ. It ends once the disks have completed the commands, the host has answered their writes and ``msix_ready`` has taken the MSI-X requests ahead of them. A create I/O SQ packet first ends the SQ as a delete does, with edge D the edge that takes its last beat, and the new SQ takes effect once the old commands have ended. A command whose CQ is deleted while its SQ remains waits as for a full CQ. A delete of the SQ drops it. If a CQ with that identifier is created first, the CQE is written there, at the latest after the next CQ head doorbell that takes effect.

An entry read after the delete must not run, because the host frees the SQ's memory once the Delete I/O Submission Queue command completes (notes *NVM Express - Admin Command Set*, section *Delete I/O Submission Queue command (OPC 00h) & Delete I/O Completion Queue command (OPC 04h)*). A read granted before the delete can still return after the firmware has completed that command, so it may return whatever the host has written there since.

Command issue at the disks
--------------------------

Each disk has up to 32 NCQ tags. A read or write is issued as READ FPDMA QUEUED (60h) or WRITE FPDMA QUEUED (61h) with its own tag. If the port of a fetched SQE has no free tag, or has no signature since its last reset, the block drops that SQE and every later SQE of the same SQ that it has already fetched, moves the SQ's fetch head back to the dropped slot, and skips the SQ until that port frees a tag or becomes ready. Other queues go on.

Flush has no queued form. FLUSH CACHE EXT may be issued only while the port has no NCQ command outstanding, since a disk that receives it with tags outstanding aborts them. A port therefore collects flushes while it goes on issuing queued reads and writes. Reads keep their arrival order among themselves, and so do writes, and the two kinds alternate while both wait, starting with a write after each FLUSH CACHE EXT. Once eight flushes are pending, or the oldest has waited 511 clk_sata cycles, the port issues the reads and writes queued at that moment. Until the last of these has been issued, later reads and writes may be issued too, but none after the oldest flush has waited 511 clk_sata cycles. The port then waits until its outstanding tags complete and issues one FLUSH CACHE EXT. It is also issued as soon as no read or write can be issued and no tag is outstanding. Every flush that reached the port before that issue completes on the disk's D2H Register FIS. A read or write that arrived after a flush may reach the disk before that flush's FLUSH CACHE EXT, which NVMe allows, because a flush covers only commands completed before it was submitted.

Completion queue handling
-------------------------

A CQE is posted at the CQ's tail slot with the CQ's current phase tag, and the tail advances, inverting the phase on wrap. The CQ is full when the slot after the tail is the head. The block never writes a full CQ: completions for it wait, and completions for other CQs go ahead. Slots of one CQ are filled in order. Two commands completing at once, whether on one CQ or on two, may take their slots in either order.

.. list-table::
   :header-rows: 1

   * - CQE dword
     - content
   * - 0, 1
     - 0
   * - 2
     - [15:0] SQ head pointer, [31:16] SQ identifier
   * - 3
     - [15:0] CID, [16] phase tag, [24:17] status code, [27:25] status code type, [31] DNR; other bits 0

The SQ head pointer is that SQ's consumed position when the CQE is built: the slot after the last SQE of that SQ that reached the translator and was not dropped. SQs that share a CQ each report their own head.

A read's CQE is written only after the write response of the last data beat of that read. MSI-X follows the write response of the CQE.

.. list-table::
   :header-rows: 1

   * - outcome
     - status (SCT, SC, DNR)
   * - success
     - 0, 00h, 0
   * - AXI error on a data beat or a PRP list read
     - 0, 04h Data Transfer Error, 0
   * - disk error, UNC in the error register
     - 2, 81h Unrecovered Read Error, 0
   * - disk error, IDNF in the error register
     - 0, 80h LBA Out of Range, 1
   * - disk error, any other
     - 0, 06h Internal Error, 0
   * - command discarded by the disk in NCQ error recovery, or lost in a reset
     - 0, 07h Command Abort Requested, 0

When outcomes meet, the CQE reports the first of:

- the port's status, which is a disk error, or Command Abort Requested for a command discarded in NCQ recovery or lost in a sata reset
- Data Transfer Error, if the data transfer with the error had ended before a host or sata reset cut the command
- Command Abort Requested for a command cut by a host reset, or by a sata reset after its disk had completed it

A data transfer ends with its last AXI response: the write response of a read's last data write, or the last read beat of a write's data or PRP list. An error in a transfer that a reset cuts before its end is not reported, because the abort already lets the host retry the command. The block sees the last response a few cycles after it is given, so a reset that comes just after it can give either status.

MSI-X and fatal errors
----------------------

For each CQE on a CQ created with IEN set, the block requests that CQ's interrupt vector on ``msix_vector`` once the CQE's write response has arrived. Requests keep the order of their write responses. There is no coalescing, so every CQE gives one request. Up to eight requests wait inside the block while ``msix_ready`` is low. Further CQE write responses then wait in the block and on B, where the write responses of other IDs wait behind them, and completions stall. None is lost or reordered.

An error response (SLVERR or DECERR) to an SQE fetch or a CQE write cannot be tied to a command. The block then raises ``err_fatal`` and holds ``err_code`` until ``rst_core_n``. The first error is kept. The SQE is not used, and the CQE is not retried and raises no MSI-X request. The block goes on after ``err_fatal``, and other commands complete as usual.

.. list-table::
   :header-rows: 1

   * - ``err_code``
     - cause
   * - 1h
     - error response to an SQE fetch
   * - 2h
     - error response to a CQE write

AXI master
----------

The block uses INCR bursts of 32-byte beats (``axi_arsize`` and ``axi_awsize`` 5, ``axi_arburst`` and ``axi_awburst`` 1). No burst crosses a 4 KiB boundary. Write strobes mark the bytes written, and a read of a partial beat ignores the other bytes.

.. list-table::
   :header-rows: 1

   * - transfer
     - channel
     - ID
     - burst
   * - SQE fetch
     - read
     - 0
     - 2 beats at the 64-byte aligned slot address
   * - PRP list read
     - read
     - 1
     - 1 beat, the aligned 32 bytes holding four list entries
   * - data to a disk, port p
     - read
     - 8 + p
     - up to 16 beats
   * - CQE write
     - write
     - 0
     - 1 beat at the 32-byte aligned address that holds the slot, with strobes on the slot's 16 bytes
   * - data from a disk, port p
     - write
     - 8 + p
     - up to 16 beats

Read data of one ID returns in order and IDs may interleave. The block asserts ``axi_rready`` and ``axi_bready`` whenever it can take a beat, except that it holds ``axi_rready`` low for eight clk_host cycles between two data bursts for ports of one staging pair (ports 0 and 1, 2 and 3, 4 and 5, 6 and 7), so that the transmit gearboxes keep their turn at the banks. The hold applies only to a pair that has a data read outstanding, so after the last beat of a pair's only read ``axi_rready`` is low for one clk_host cycle and then rises once the four-beat read buffer has room. While a pair with a read outstanding is held, a beat of another ID is taken after it has waited one cycle with ``axi_rready`` low. Neither the hold nor the low cycle after a last beat applies while a read burst of any ID has had its first beat taken and not its last, so interleaved read data is never held. Write data follows the order of the write addresses.

FIS streams
-----------

Each port carries whole FISes as 32-bit dwords, with ``fis_*_last`` on the last dword. The link layer outside the block adds and checks CRC, scrambling and primitives, and discards a FIS that fails, so the first dword after any reset starts a new FIS. Byte 0 of a FIS is bits 7:0 of its first dword. The block sends one FIS at a time on each port and keeps ``fis_tx_valid`` high from the first to the last dword of a FIS, unless its staging data runs out. It takes every FIS it receives, holding ``fis_rx_ready`` low only while its receive staging is full or three data phase words wait for the walker.

.. list-table::
   :header-rows: 1

   * - FIS
     - type
     - direction
     - dwords
     - fields used
   * - Register, host to device
     - 27h
     - to disk
     - 5
     - dword 0: [15] C = 1, [23:16] command, [31:24] features 7:0. Dword 1: [23:0] LBA 23:0, [31:24] device. Dword 2: [23:0] LBA 47:24, [31:24] features 15:8. Dword 3: [15:0] count
   * - Register, device to host
     - 34h
     - from disk
     - 5
     - dword 0: [23:16] status, [31:24] error
   * - DMA Activate
     - 39h
     - from disk
     - 1
     -
   * - DMA Setup
     - 41h
     - from disk
     - 7
     - dword 0: [13] D (1 is device to host), [15] A (auto-activate). Dword 1: [4:0] tag. Dword 4: buffer offset. Dword 5: transfer count in bytes
   * - Data
     - 46h
     - both
     - 1 + up to 2048
     - dword 0 is the header, data follows
   * - Set Device Bits
     - A1h
     - from disk
     - 2
     - dword 0: [18:16] status bits 2:0, [22:20] status bits 6:4, [31:24] error. Dword 1: completed tags
   * - PIO Setup
     - 5Fh
     - from disk
     - 5
     - dword 0: [13] D, [23:16] status, [31:24] error. Dword 4: [15:0] transfer count

Status bit 7 is BSY and bit 0 is ERR. A queued command has features = sector count (0 meaning 65,536), count [7:3] = tag, device = 40h with bit 7 set for FUA. FLUSH CACHE EXT has device 40h and the other fields 0. READ LOG EXT (2Fh) reads log 10h: LBA 7:0 = 10h, count = 1.

A port follows this order with its disk:

1. After reset it waits for a D2H Register FIS, the signature.
2. It sends a queued command and waits for the disk's D2H Register FIS with BSY clear before it sends the next command.
3. The disk starts a data phase with a DMA Setup FIS for one outstanding tag. The block never enables non-zero buffer offsets, so a command's data moves in one data phase, with buffer offset 0 and the whole transfer as its count. A port runs at most one data phase in each direction at a time. For a read (D = 1) the disk then sends Data FISes. For a write (D = 0) the port sends one Data FIS of up to 8 KiB at once if A is set, and otherwise on each DMA Activate.
4. The disk completes tags with Set Device Bits FISes, whose dword 1 has a bit set for each tag done.
5. An ERR bit in a Set Device Bits or D2H Register FIS stops the port's queue. The port waits for its data phases to end, sends READ LOG EXT, and takes the PIO Setup FIS and the 512-byte Data FIS that follow. Byte 0 of that log holds the failed tag in bits 4:0, and bytes 2 and 3 its status and error. The failed tag completes with the status mapped from that error, and every other outstanding tag completes with Command Abort Requested. The port then issues again.
6. A FIS that the port does not expect in its state is dropped and has no other effect.

The queue stops within a fixed time of the error FIS. Number the clk_sata edge that takes the last dword of the error FIS as edge 0. The port can still send one command that it took on before it saw the error, and the first dword of that command is offered, with ``fis_tx_valid`` high, by edge 4, or by the second edge after the one that takes the last dword of a Data FIS sent ahead of it. No other command goes out before READ LOG EXT. The command that goes out is outstanding at the disk when the error is read, so it completes with Command Abort Requested unless the log names its tag.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two SQ tail doorbells for one queue
     - the later value holds; entries up to it are fetched once each
   * - a doorbell in the cycle the arbiter grants that queue
     - the grant uses the old tail, the next grant the new one
   * - a CQE and a CQ head doorbell for one CQ in the same cycles
     - both take effect; the full test uses the newest head it has seen, never a head older than the one in the packet stream before it
   * - two completions for one CQ within the pointer record's read-modify-write window
     - the second uses the tail and phase of the first, so they take consecutive slots
   * - two tags of one port completing in one Set Device Bits FIS
     - both complete, in either order
   * - a transmit gearbox and the walker at one staging bank
     - the gearbox goes first
   * - a flush and queued commands at one port
     - as in command issue above
   * - a disk error with a data phase running
     - the data phase finishes before READ LOG EXT is sent
   * - an SQ delete packet and entries of that SQ already granted or fetched
     - reads already granted may still be issued; an entry whose SQE data is taken from the delete's edge on is discarded, with no port command and no CQE, and one whose data came earlier runs or is discarded

Sustained workload
------------------

The block must stream one dword per clk_sata cycle on every port in both directions, and translate a command at least every 16 clk_core cycles. Both figures apply to the sustained workload: two SQs on each port kept at 15 open commands each, reads, writes and flushes in the ratio 1:1:6, reads and writes of one 512-byte sector, and host reads answered 6 to 16 clk_host cycles after AR. At most six SQE reads are outstanding, so a command every 16 clk_core cycles needs an SQE read round trip of at most 96 clk_core cycles, from the fetch request to the entry reaching the translator. About 17 of those cycles are spent inside the block. A transmit stall is a clk_sata cycle in which ``fis_tx_valid`` is low and ``fis_tx_ready`` high anywhere between the first and last data dword of a transfer, gaps between FISes included. A receive stall is a cycle with ``fis_rx_valid`` high and ``fis_rx_ready`` low in the same span. The sustained workload has no stalls.
