Sigtuna-NSB specification
=========================

Sigtuna-NSB is the NVMe-to-SATA command and data bridge of the eight-port drive adapter. It is one flat block on ASAP7 at 900 MHz, with about 50,000 standard cells and 14 SRAM macros. What is seen at its ports is in ``interface.rst``. This note gives the structure behind the ports: clocks, units, crossings, memories and the floorplan. The testbench and its runs are in ``verification.rst``, and the protocol models in ``models.rst``.

Clocking
--------

Every clock comes from the ``clk_core`` pin. The clock unit (``nsb_clocks``) holds a two-bit phase counter on clk_core. Only ``div_sync`` loads it, and it takes no reset, because a core reset alone must not move the divided edges. ``div_sync`` passes an input register, and the counter is loaded so that it reads the edge number modulo four (edge numbers as in ``interface.rst``). The gates open for the edges where it reads 0, and for clk_host also 2.

The divided clocks are made by clock gate cells (``nsb_clock_gate``) on the root. Each divided domain has two gates:

- a main gate, enabled as ``phase_hit & (busy | wake | any_reset)``, which stops the domain when it is idle;
- an always-on gate, enabled as ``phase_hit``, which clocks the domain's reset sampler and, for clk_sata, the FIS input and output registers.

``phase_hit`` for clk_host is high in the clk_core cycles that end on an even edge, and for clk_sata in those that end on a multiple of four. The enable registers take no reset. ``busy`` and ``wake`` are status bits of the domain and of the crossings into it, each registered on clk_core before the enable logic. ``any_reset`` is high while any of the three domains is in reset, so that every crossing sees both of its sides clocked while its handshake is cleared. In scan shift ``scan_mode`` drives the test enable of every gate, so the divider and the idle gates are bypassed and every register takes ``scan_clk``.

clk_core has two root gates as well. The main gate clocks the arbiter, the pointer table, the translator, the completion poster and the clk_core ends of the crossings. It is enabled while one of those units reports work, while either divided domain's main gate is enabled by its status or a reset, for 16 cycles after the last of these, and in any cycle with ``db_valid`` high. The always-on gate has its enable tied high and clocks the intake, so a doorbell beat is taken on the edge it arrives and the main gate opens for the next edge, the first that reads the intake's events. The doorbell latency is therefore the same whether the core was stopped or not. The clock unit's own registers stay on the root.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - insertion ceiling
     - gated by
   * - clk_core
     - 1.111 ns
     - 33.3 ps
     - 350 ps
     - root gates, then leaf gates
   * - clk_host
     - 2.222 ns
     - 66.7 ps
     - 420 ps
     - root gates, then leaf gates
   * - clk_sata
     - 4.444 ns
     - 133.3 ps
     - 420 ps
     - root gates, then leaf gates
   * - scan_clk
     - 10 ns
     - 300 ps
     - none
     - none

Hold uncertainty is 8 ps for every clock. The setup uncertainty is 3% of each period.

Resets
------

Each reset port is sampled by one register in its own domain: ``rst_core_n`` on clk_core, ``rst_host_n`` and ``rst_sata_n`` on their always-on clocks. The sampled, active-high flags (``core_reset``, ``host_reset``, ``sata_reset``) are the synchronous resets of their domains. A unit that must react to another domain's reset registers that domain's flag in its own domain first. What each reset does at the ports is in ``interface.rst``. Inside the block:

- ``core_reset`` clears the queue tables, the arbiter pointers, the tag bitmaps and the tag contexts of the completion poster. The ports keep their own tag-busy bitmaps, and the translator allocates only tags that are free in both, so a tag still running at a disk is not reused. A completion that arrives for a tag with no valid context is dropped.
- A port clears a tag's busy bit when it sends the completion, but the walker can still be waiting for the write responses of that read's data. A tag reused at that point would take the old data done as its own, and its CQE would overtake its data. The poster therefore keeps each tag's ``port_seen`` and ``data_seen`` flags through a core reset, and a tag without a context is reserved while the two are not both set. A command without a data phase (a flush or a refused command) has ``data_seen`` set from its allocation, and a posted command has both, so a free tag is never reserved. The reset marks the commands still in the translator's send stage or port registers, or waiting there for their cancel, as ended, since it drops them before their launch. A launched command's tag therefore stays reserved until its port completion has arrived and, if that completion says a data phase word was queued for the tag, the data done too. A sata reset counts as the port completion, because the ports lose every command. A host reset counts as the data done where the port completion has arrived or a sata reset has been seen, because the done can then never come. A tag still at its port keeps waiting, since its disk can start the data phase after the host reset and the walker then runs it without a context and reports a done. The walker's mark after a sata reset ends the wait of the tags that the sata reset cut. At power-up the flags hold arbitrary values, and the host and sata resets held together set them all. The translator allocates no reserved tag. The poster takes port completions and data dones during a core reset as well, so that none of these events is missed.
- The AXI master registers ``core_reset`` on clk_host. While that copy is high, a CQE word still waiting on the clk_host side is taken without being issued, and the poster gets a response in its place, so a stale CQE never reaches a queue that the host re-creates at the same address. A CQE already shown on AW completes.
- ``host_reset`` clears the AXI master, the walker and the staging rings. The completion poster marks every read and write outstanding at that moment as aborted. It stops waiting for the data of those whose port completion is in, and the others wait for it, because the disk can still start a data phase after the reset. The ports see the flag, clear their queued data phase words and end their running data phases on their own: receive data is dropped, and transmit data is sent as zeros.
- A read or write held in a port's command register when ``host_reset`` is seen (without ``sata_reset``) is cancelled by the translator through its cancel channel, one tag per cycle after any cancel from the send stage, and completes with Command Abort Requested. The register takes no new command until its cancel has gone out.
- ``sata_reset`` clears the ports. The completion poster completes every command that had reached a port with Command Abort Requested, and the walker drops its data phases for those ports. A dropped phase still reports its data done once its bursts on AXI have ended, and after the last of these dones the walker sends a mark. The poster posts a cut read or write after its done, or after the mark if the walker had no phase for it. A mark that the poster takes while it still sees ``sata_reset`` belongs to an earlier reset and is ignored, because a reset lasts longer than the mark's trip.

Crossings
---------

No two functional clocks are asynchronous, and every crossing is timed as a synchronous path. A launch from clk_core into a divided domain gets one core period in the worst edge pair, as does a crossing back, and clk_host to clk_sata gets one host period. We plan no multicycle path, so every crossing is register to register with no logic between, and its two registers are placed together.

All words cross through ``nsb_handoff``, a toggle handshake. The source loads a data register and flips a toggle. The destination captures both on its next edge, presents the word, and flips an acknowledge toggle when it is taken, which the source captures in turn. Each side also captures the other side's reset flag and clears its toggles while either side is in reset, so a reset of one domain alone leaves the handshake idle on both sides. A word in flight during a reset of either side is lost, and the units above handle that loss as described under resets. The handoffs whose clk_core side belongs to the fetch and CQE paths take only the divided domain's reset, so a word in flight across a core reset alone is still delivered. The arbiter and poster keep their fetch records and sent CQE writes through a core reset, marked stale, until the returns arrive, and drop the returns. A handoff carries one word per round trip, which is about six clk_core cycles from clk_core to clk_host and back, and about six clk_host cycles between clk_host and clk_sata.

Status levels (a port's tag-busy bitmap and its ready flag, reset flags) cross as plain register pairs, since each bit is read on its own.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - clock unit
     - ``nsb_clocks``
     - clk_core
     - phase counter, main and always-on gates, reset samplers
   * - queue intake
     - ``nsb_intake``
     - clk_core
     - parses doorbell and configuration packets, writes the configuration RAM and the namespace map
   * - fetch arbiter
     - ``nsb_arbiter``
     - clk_core
     - SQ tail and fetch head per queue in flops, urgent class then weighted round robin, one grant per cycle
   * - pointer table
     - ``nsb_qptr``
     - clk_core
     - CQ tail, phase and head per CQ in the two-port register file, with forwarding
   * - translator
     - ``nsb_translator``
     - clk_core
     - SQE checks, LBA scaling, tag allocation, tag context writes, NCQ command to the port
   * - completion poster
     - ``nsb_completion``
     - clk_core
     - per-tag status to CQE in slot order per CQ with phase tag, MSI-X after the CQE write response
   * - AXI master
     - ``nsb_axi``
     - clk_host
     - read and write channels, ID routing, outstanding-request tracking
   * - PRP walker
     - ``nsb_prp``
     - clk_host
     - PRP1, PRP2 and chained lists in 4 KiB pages, PRP prefetch, data between AXI and staging
   * - staging
     - ``nsb_staging``
     - clk_host
     - the eight staging banks in four pairs, bank arbitration
   * - port
     - ``nsb_port`` (eight)
     - clk_sata
     - FIS transmit and receive, gearboxes, command queue, tag bitmap, flush drain, NCQ error recovery

``nsb_axi``, ``nsb_prp`` and ``nsb_staging`` sit in ``nsb_host``, which groups the clk_host side behind one set of handoffs.

Command path
------------

A doorbell must reach ``axi_arvalid`` within 10 clk_core cycles when nothing else is running. The budget is: intake decode 1, tail update and not-empty 1, grant 1, configuration read 2, address add 1, crossing into clk_host 2, AR register 2. The grant advances the fetch head and clears not-empty in its own cycle, so grants issue back to back and never fetch past the tail. The translator accepts a new command every 16 clk_core cycles or faster.

The completion poster reads a CQ record, posts the CQE and writes the record back two cycles later. A second completion for the same CQ inside that window takes the tail and phase forwarded from the one in flight, and a CQ head doorbell is merged the same way. The SQ head reported in a CQE is kept in flops for each SQ and updated when that SQ's entry reaches the translator, so SQs that share a CQ report their own heads.

A read's CQE is posted only after the walker has the write responses of all the read's data, so the host never sees a completion ahead of its data. The poster waits for two events of each read or write: the port's completion and the walker's end of the data phase, which carries any AXI error. A flush has only the first. A failed or discarded command may have had no data phase. The port keeps a bit per tag, set when it queues a data phase word for the walker, and sends it with the completion, so the poster stops waiting for data only when that bit is clear. Every phase word that reaches the walker ends in a data done.

Unit rules
----------

The rules below complete the plan where it left a choice open.

- The main gates stay open for 16 clk_core cycles after the last busy or wake bit falls, because a gate that closed two cycles after a crossing went idle could swallow the edge on which an AXI handshake completed.
- The arbiter picks in two levels: a registered candidate per group of eight queues and class, then round robin over the groups. Weighted round robin gives each class weight + 1 credits, reloaded when no class that has credit has a candidate. A queue is granted at most every other cycle, and the arbiter launches a fetch only while fewer than six fetches wait for their returns, so no fetch waits on the clk_host side across a core reset. When no queue has a candidate and the grant stage is empty, a doorbell is granted in the cycle its tail is written, so tail update and grant share one cycle of the budget above. With clk_host stopped, the doorbell latency is then 9 clk_core cycles for a beat taken between clk_host edges and 10 for one taken on a clk_host edge, because AR changes only after a clk_host edge. While clk_host still runs from earlier work, the fetch does not wait for its main gate to open and the latency is two cycles shorter.
- The translator takes the lowest tag that is free in its own bitmap and in the port's ``tag_busy``, and that the poster has not reserved. A flush takes a tag and sends no tag context. A command that fails a check takes a tag as well, and the poster sets its port completion from the allocation, so its CQE waits for a full CQ like the others and the in-order translator goes on. It writes only its record and needs no port signature. Such tags are taken from the ports in turn, so that many refused commands waiting for one full CQ do not use up the tags of a single port, and while all 256 are in use the translator looks again. An entry whose SQ has been deleted or created again since the arbiter handed it over, and that finds no tag, is discarded instead of looking again or going back to its SQ. Otherwise every tag could be held by completions for a full CQ whose head doorbell waits behind the delete. A command not yet sent to its port when that port's domain (or, for reads and writes, clk_host) is reset completes with Command Abort Requested.
- The poster keeps a three-bit outcome per tag. A port error wins over a data error, which wins over an abort. A data done's error bit is dropped once the tag is aborted, so a transfer that a reset cut before its done reports the abort. Completions for a full CQ wait, and are tried again when a CQ head doorbell arrives. Up to eight CQEs and eight MSI-X requests can wait.
- The AXI master puts a fetch straight into the AR register, so ARs issue at most every second clk_host cycle. Fetches have priority on AR and CQE writes on AW. The eight-cycle ``axi_rready`` hold applies only to a pair that has reads outstanding, and only while no read burst is under way.
- The walker keeps a context-present bit per tag. A data phase whose tag has no context is ended with the error bit, its receive data dropped and its transmit data sent as zeros, so stale PRP entries are never used. The first four list entries are prefetched when the context arrives. After a list read error the rest of the phase is zero-filled or dropped.
- A port takes the first complete D2H Register FIS after reset as the signature and drops other FISes before it. Reads and writes wait in two eight-deep queues, one for each kind, and flushes in a 32-bit mask. The port batches flushes as ``interface.rst`` describes (eight pending, or 511 clk_sata cycles), because a flush that drained the port at once left its queue full for most of the workload and held the in-order translator. A flush answered with ERR completes with the mapped status and starts no log read. When UNC and IDNF are both set, UNC wins. Tags set in a Set Device Bits FIS that also carries ERR still complete as successes.
- The port issues reads and writes alternately while both queues hold work, and a write goes first after each FLUSH CACHE EXT. After the flush both streams are idle, and a read sent first holds the write's D2H Register FIS and DMA Setup behind its own Data FIS, so the transmit stream stayed idle for a whole read and the drain that followed ended on writes. In one arrival-order queue a write behind reads waited for the D2H Register FIS that the disk sends only between read Data FISes, so the transmit stream idled, and a drain that ended on writes left the receive stream idle. For the same reason later reads and writes may join a drain until the ones queued at the barrier have all been issued, or the oldest flush has waited 511 clk_sata cycles. With the single queue the workload gave a command interval of 18 to 20 clk_core cycles, and with the two queues 16 to 18.
- The translator sends each command through a register of its own port, ahead of that port's handoff, so a port that is slow to take commands holds back only commands behind it in the translator's in-order stream. A reset of the far domain empties these registers, and the poster completes their tags with Command Abort Requested.
- The AXI master issues an SQE fetch only when the SQE is sure of a place on its way back (the assembly register, a four-entry return queue or the return handoff), so SQE beats can never hold ``axi_rready`` low in front of walker data. Without this rule a port whose queue was full behind a flush held the translator, the SQE beats behind it filled the read buffer, and the write data that would have drained the port could not arrive.
- A port takes a flush even when its read and write queues are full, since a flush takes no queue entry.
- An error response to a PRP list prefetch clears the tag's context-present bit, so the phase ends with the error bit. A phase already running for that tag gets the error bit too.
- At a host or sata reset, a read or write is aborted unless both its walker and its port have reported, because a write whose rows were staged but not sent reaches the disk as zeros.
- A port queues up to four data phase words and lowers ``fis_rx_ready`` while three are waiting, so a DMA Setup is never lost. A Data FIS to the disk starts only when three rows, or the rest of the phase, are staged. At a FIS boundary a Data FIS goes ahead of a command FIS.

Unit interfaces
---------------

Every interface below is valid and ready in the clock of the unit that drives it. The top (``nsb``) puts an ``nsb_handoff`` wherever the two ends are in different domains.

.. list-table::
   :header-rows: 1

   * - interface
     - from, to
     - word
   * - fetch request
     - arbiter (clk_core), ``nsb_host``
     - [57:0] slot address bits 63:6
   * - fetch return
     - ``nsb_host``, translator (clk_core)
     - [511:0] the 64-byte SQE (byte 0 in bits 7:0), [512] error response
   * - CQE write
     - completion (clk_core), ``nsb_host``
     - [127:0] the CQE, [187:128] slot address bits 63:4
   * - CQE response
     - ``nsb_host``, completion (clk_core)
     - [0] error response
   * - tag context
     - translator (clk_core), ``nsb_host``
     - [4:0] tag, [7:5] port, [69:8] PRP entry 1 bits 63:2, [130:70] PRP entry 2 bits 63:3, [131] PRP entry 2 is a list pointer, [157:132] transfer length in bytes
   * - command
     - translator (clk_core), port p (clk_sata)
     - [4:0] tag, [52:5] disk LBA, [68:53] sector count (0 is 65,536), [70:69] kind (0 read, 1 write, 2 flush), [71] FUA
   * - port completion
     - port p (clk_sata), completion (clk_core)
     - [4:0] tag, [12:5] status code, [15:13] status code type, [16] DNR, [17] a data phase word was queued for the tag
   * - data phase
     - port p (clk_sata), ``nsb_host``
     - [4:0] tag, [30:5] transfer count in bytes, [31] direction (1 is disk to host)
   * - receive row
     - port p (clk_sata), ``nsb_host``
     - [127:0] sixteen bytes of a read, in transfer order
   * - transmit row
     - ``nsb_host``, port p (clk_sata)
     - [127:0] sixteen bytes of a write, in transfer order
   * - data done
     - ``nsb_host``, completion (clk_core)
     - [4:0] tag, [7:5] port, [8] AXI error in the data phase or its PRP list reads, [9] mark after a sata reset (other bits 0)

Each port also drives two levels into clk_core: ``tag_busy[31:0]``, a bit for each tag from the accepted command until its completion is taken, and ``ready``, high once the port has its disk's signature and is not in error recovery. The translator allocates a tag only if it is free in its own bitmap and in ``tag_busy`` and is not reserved, and only for a port that is ready.

The tag context is sent, and taken, before the command reaches the port, so the walker holds it before the disk can start the data phase. The transfer length rides along so that the walker can tell whether PRP entry 2 is a page or a list. The walker keeps the byte count and progress of the one data phase running on each port and direction in registers, loaded from the data phase word.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - wrapper
     - clock
     - contents
   * - queue pointers
     - ``fakeregfile_64x64`` (two-port)
     - ``nsb_rf_64x64``
     - clk_core
     - CQ tail, phase and head per CQ
   * - queue configuration
     - ``fakeram7_64x256``
     - ``nsb_sram_64x256``
     - clk_core
     - SQ and CQ base, size, priority class, CQ binding, interrupt vector and enable
   * - tag context 0
     - ``fakeram_256x128``
     - ``nsb_sram_256x128``
     - clk_core
     - SQ, CID, opcode, CQ, status
   * - tag context 1
     - ``fakeram_256x128``
     - ``nsb_sram_256x128``
     - clk_host
     - PRP entry 1 bits 63:2, PRP entry 2 bits 63:3, list flag
   * - PRP entries 0 and 1
     - ``fakeram_256x128`` (two)
     - ``nsb_sram_256x128``
     - clk_host
     - four prefetched list entries per tag
   * - staging 0 to 7
     - ``fakeram_256x128`` (eight)
     - ``nsb_sram_256x128``
     - clk_host
     - 4 KiB per port, 2 KiB each way

Tag contexts are addressed by port and tag (port x 32 + tag). Every SRAM output is registered before logic at clk_core. The macros ship with typical timing only, so they are timed with a 10% derate. The kit ships no usable simulation model for ``fakeram7_64x256`` and ``fakeregfile_64x64``, and its ``fakeram_256x128`` model ORs each write into the old word, so we use our own models with the macros' pin names (``tb/models``). A read of the register file at the address written in the same cycle returns the old word.

The staging banks are used in mirrored pairs. A pair serves two ports, and each port's 4 KiB is striped across both banks of its pair in 16-byte rows. A 32-byte AXI beat is then one row in each bank and takes one clk_host cycle. Each bank does one access per clk_host cycle. At the sustained load a port moves 128 bits each way every eight clk_host cycles, so a bank is about half busy. The gearboxes have priority at the banks. The walker never gives one pair two bursts in a row: its data requests rotate over the pairs, and if two R bursts for one pair still meet, ``axi_rready`` is held low for eight clk_host cycles between them. Each gearbox direction holds four 128-bit rows, the crossing register included.

Sizes and floorplan
-------------------

The first synthesis replaced the plan's estimate of 50,000 cells. At ``NUM_QUEUES`` 32 the netlist has about 185,000 cells, of which about 51,800 are flops, and after the scan swap the cells take about 31,600 um2. The 14 macros take 18,644 um2 (12 x ``fakeram_256x128`` at 16.72 x 84 um, ``fakeram7_64x256`` at 33.25 x 46.8 um, ``fakeregfile_64x64`` at 8.36 x 28 um). At 53% the core is then (31,600 + 18,644) / 0.53 = 94,800 um2, which at 1.6 to 1 gives 388.8 x 244.08 um once width and height are put on the 0.432 um and 2.16 um grids. A 2.16 um margin surrounds the core, so the die is 393.12 x 248.40 um (97,651 um2, against the goal of 98,000). This outline is frozen: the floorplan script fixes it, and the utilization of each netlist is judged against it.

- The eight staging banks stand flush with the north core edge in four mirrored pairs, pins facing a 35 um channel that holds the two ports' gearboxes and FIS logic under their FIS pins. Four pairs of 2 x 16.72 um plus four channels take 274 um of the 389 um width.
- The tag context pair and the PRP pair stand on the south edge with channels of 14 um between their pin edges, the PRP pair backed against the east edge. The 84 um banks leave no room to stack logic beneath them, so they take the south edge itself.
- The configuration RAM and the pointer register file sit against the west edge near the doorbell pins, and the clock and sync pins enter mid-west.
- Every macro has a 2 um halo. Row pieces under 14 um beside a macro are removed, since they would get no tap.
- The grid has M1 and M2 rails, M5 and M6 straps, M7 straps at the M8 and M9 mesh pitch (M6 and M8 both run horizontally and cannot be joined directly), and the M9 straps are the supply pins. Signals use M1 to M7.

Clock tree and scan order
-------------------------

The clock enters mid-west through one strong buffer beside the pin, which drives the six root gates of the clock unit and a trunk for the unit's own registers. Each root gate drives a trunk of its own, two BUFx24 to the centre of the core, and from there an H-tree of four levels over the whole core. Every tap of every domain is therefore the same wire length from the entry, and a closed root gate stops its trunk too. Below the taps every register sits exactly one leaf cell below the tree:

- Each synthesized leaf gate is copied so that every copy clocks at most 20 registers within 30 um.
- Registers on a root net directly get a BUFx4f leaf buffer for each such group, whose delay is close to a leaf gate's.
- Each leaf cell hangs on the tap of the 97 x 61 um box it stands in.
- The tree builder builds the tap nets only, in clusters of eight on BUFx12, and its root buffer takes the place of the tap. Nothing is built above a tap or below a leaf cell.
- Each SRAM clock pin gets its own BUFx12 beside the pin, fed from the nearest cluster net, so that the macro stands where a leaf cell would.
- At the slow corner the taps of each root are first brought to the latest tap's mean arrival by buffers ahead of them. The roots are then brought to the latest main root's mean arrival by buffers ahead of each root gate and of the unit's trunk.

The scan chains are stitched by location at placement and reordered once the tree exists, so that each chain visits its flops leaf by leaf and only one shift hop per leaf crosses between clock nets. The chains keep their flops and lengths.

Configuration RAM and pointer record
------------------------------------

The intake owns the configuration RAM (``u_intake/u_config``), one 256-bit word per queue index. A create packet writes only its own half of the word, so the intake reads the word when the first beat of the packet arrives and writes the merged word after the second beat. The arbiter reads the SQ half at each grant and the completion poster reads the CQ half for each CQE. The intake has the first turn at the RAM, then the arbiter, then the poster. Bits 255 to 122 are written as zero and never read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by
     - read by
   * - [51:0]
     - SQ base address bits 63:12
     - create I/O SQ
     - arbiter, slot address
   * - [57:52]
     - CQ index of the SQ (CQID - 1, six bits)
     - create I/O SQ
     - arbiter, into the fetch record
   * - [109:58]
     - CQ base address bits 63:12
     - create I/O CQ
     - completion poster, CQE address
   * - [120:110]
     - interrupt vector
     - create I/O CQ
     - completion poster, MSI-X
   * - [121]
     - IEN
     - create I/O CQ
     - completion poster, MSI-X

The SQ size, priority class and created flag, the SQ tail and fetch head, and the per-SQ head reported in CQEs are held in flops, because the grant needs them in its own cycle. The CQ created flag is a flop in the pointer table.

The pointer table (``u_qptr/u_pointers``) holds one record per CQ in the two-port register file. A create writes the record, and a CQE slot request or a CQ head doorbell reads it and writes it back two cycles later. The two records written last are kept in flops, and an operation on the same CQ takes the newer of them in place of the word read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value after create
   * - [15:0]
     - tail, the next slot to post
     - 0
   * - [16]
     - phase tag of the next post
     - 1
   * - [32:17]
     - head, as last written by the host
     - 0
   * - [48:33]
     - last slot (QSIZE, zero-based)
     - QSIZE
   * - [63:49]
     - zero
     - 0

Tag context 0 (``u_translator/u_tag_context_0``) holds the command record that the poster needs to build a CQE, and the outcome of a command that failed a check. The per-tag completion state (context valid, port completion seen and its status, data done seen and its error, aborted) stays in flops in the poster.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - SQ index
   * - [21:6]
     - command identifier
   * - [27:22]
     - CQ index
   * - [35:28]
     - opcode
   * - [51:36]
     - NLB
   * - [54:52]
     - outcome of a failed check, 0 for a command that passed them
