Detailed routing after a timing ECO (eco-1)
===========================================

The ECO stage repairs the last hold misses at FF and setup misses at SS on the routed database, with parasitics extracted from the wires, and must then route what it changed. The open question was what the detailed router does with a database that is already routed. We measured it on a small block, since the whole design takes about two hours and 40 GB to route (``runs/pass-11.rst``).

The block is the arbiter alone (``nsb_arbiter`` at ``NUM_QUEUES=8``), taken through the ORFS flow to global routing with RVT cells: 8,131 instances, 7,944 nets, a clock tree and a 1,111 ps clock. It is not the design, and its figures do not scale to it one for one. It was routed in full with ``route_in_steps`` and then given an ECO as the stage does it: RCX extraction at FF alone, the hold uncertainty raised to 52.07 ps so that 31 endpoints fail, ``repair_timing -hold``, the unchanged cells locked around ``detailed_placement``, and ``global_route -start_incremental`` and ``-end_incremental`` around the edits::

    [INFO RSZ-0046] Found 30 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.

This left 58 nets without wires, the new ones and the driver nets that repair split. ``repair_timing`` drops the wires of a net that it splits, and ``global_route -end_incremental`` those of nets whose cells moved, so the stage's own ``dbWire_destroy`` found nothing left to remove here. It stays in the stage for a resized cell, whose wires neither tool is seen to drop.

Variants
--------

Each variant routed the same ECO database in its own session. Runs with 4 threads had a second run beside them on the machine. The 2-thread runs read no timing libraries.

=======================================================  =======  ===========================================  ==========  =========  ==================================================
variant                                                  threads  router's violations by row                   time (s)    peak (GB)  result
=======================================================  =======  ===========================================  ==========  =========  ==================================================
full route of the block before the ECO, flow schedule    4        1,491, 260, 262, 7, 0                        520         3.53       clean, every net wired
full route before the ECO, stock ``detailed_route``      4        2,070, 298, 184, 3, 0                        420         3.98       clean, every net wired
(a) stock ``detailed_route``                             4        213,903 after the first iteration            136         3.96       crashed in the connectivity check
(b) flow schedule, wires kept                            2        15,490 at 30% of the first row               stopped     1.86       stopped at 351 s by another job's memory guard
(c) flow schedule from its first near-marker row         4        0 at the first row, in 0.0 s                 47          0.87       58 nets left without wires
(d) first row, then the near-marker rows                 4        15,490 at 50% of the first row               stopped     3.19       stopped at 233 s, longer than a whole first row
(f) first row with rip-up mode 3                         4        214,079 after the first row                  93          3.12       crashed in the connectivity check
(g) guides of untouched nets cleared, rows as (d)        4        26,456 after the first row                   91          2.63       DRT-0206, session stopped
(e) every signal wire destroyed, flow schedule           4        1,518, 273, then 70% of the third row        stopped     3.58       stopped when the design's route started
(e) every signal wire destroyed, flow schedule           2        1,518, 273, 231, 7, 0                        974         1.99       clean, every net wired
=======================================================  =======  ===========================================  ==========  =========  ==================================================

Times are from the end of loading to the end of routing and include pin access (39 to 51 s at 4 threads, 87 s at 2). The peak is the session's own high-water mark. The first row of (b) is the same as that of (d).

The router does not keep the existing wires. Pin access and track assignment run over every net that has guides, and a row that rips up all nets then leaves hundreds of thousands of violations beside the old wires. The connectivity check at the end of the row stops the session::

    Error: _04187_ 5 pin not visited #guides = 39
    Error: checkConnectivity break, net weight_medium[7]
    Signal 11 received

The rows that rip up near markers alone skip every worker when there is no marker, and a net without wires makes none. In (c) the first such row ended in 0.0 s with no violation, and the router closed as if the block were clean::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 36052 um.

Afterwards the same 58 nets had no wire.

Only (e) gave a routed and connected block. With every signal wire destroyed and the global routes kept, the whole schedule ran as on a fresh route, row for row (1,518 against 1,491 violations after the first row, 164 against 148 s), and ended with no violation and every net of two or more pins wired.

- ``flow/eco.tcl`` destroys every signal wire when it has changed a cell and then runs ``route_in_steps`` from its first row. No shorter schedule is safe.
- On the design, a session that changes anything therefore costs a whole route: about 1 hour 50 minutes and 40 to 42 GB with 14 threads (``runs/pass-11.rst``, ``runs/route-5.rst``), plus the session's load and two extractions. A hold session and a setup session that both repair take two routes. Each runs under the memory watch with the route stage's limit, and nothing else of size may run beside it.

The stage on the block
----------------------

``flow/eco.tcl`` ran on the same block from its routed database, with one thread and the hold uncertainty at 50.07 ps. The session read the kit's RVT cells alone, because the block holds no LVT or SLVT masters, and was otherwise the stage of commit 5bc001f, which set no parasitic estimates.

=========================================  ==================  ==================
figure                                     before              after
=========================================  ==================  ==================
hold at FF, WNS / TNS (ps)                 -0.29 / -0.29       +1.96 / 0.0
cells                                      7,692               7,722
=========================================  ==================  ==================

The hold session found 31 endpoints inside the 2 ps margin, inserted 30 hold buffers, moved none of the other cells (0.5 um at most) and rerouted 60 changed nets with the rest. The schedule's rows left 1,527, 273, 247, 4 and 0 violations in 443, 453, 441, 148 and 1 s, and the antenna check found no violation. The session took 1,655 s and 1.80 GB.

A second hold session on the result, with the stage of 72124f1, found nothing to repair and wrote the database unchanged without routing::

    eco: no min violation at the fast corner, database unchanged

The setup session at SS did not complete. The block was synthesized by ORFS against the FF library, so setup at SS starts at -766 ps (TNS -196,337 ps). Repair first stopped for want of layer resistance::

    [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer.

so the stage now sets the flow's parasitic estimates ahead of repair. On the next run, repair stopped while rebuffering a net that the hold session had rerouted::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place530/Y' and net 'net529' at grid (58995, 35625): found route to 1 pins, expected 8

With ``-skip_buffering`` repair stopped at the same net. That is not resolved. The global routes read back for a net that the hold session rerouted appear not to reach all its pins.

Not checked
-----------

- ``drt::check_drc`` on the two full routes reported 102 corner and metal spacing markers where the router counted none, and took 7.3 GB. It was not run on the variants, so their cleanliness rests on the router's own count and the wire check.
- The connectivity check counts nets of two or more pins without wires. It does not follow each wire to every pin.
- Rip-up mode 2 (near markers on the grid) was not run on its own. Like mode 0 it works from markers.
- The design's route end step failed in pass-11 (DRT-0297), and the ECO's route ends the same way. The stage has not run on the design.
- The setup session has not run to its end on any block (RSZ-0074 above), so neither its route nor its report after repair has been seen.
- On 7,944 nets the router's memory grew with its thread count (1.99 GB with 2 threads, 3.58 GB with 4). That is unlike the design, where the batches set it (``runs/route-3.rst``).
