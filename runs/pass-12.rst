Routed under glibc (pass-12)
============================

A clone of commit d2b6b9b (the RTL of 18d2178, with the SQ delete fix) built from an empty build folder with ``make grt`` and then ``make route``, 8 threads up to global routing and 14 for the router. Synthesis to the repaired global routes took 64 minutes (synthesis 3, floorplan and global placement 13, repair 4, tree 1, balance and repair 17, global routing and repair 29). The tree stage reported::

    clock gate split: 585 of 767 leaf gates split, 3029 copies added
    clock tree: 855 leaf buffers for ungated registers
    scan reorder: leaf changes along the chains 39473 before, 5697 after, 29 idle buffers removed

and hold repair::

    [INFO RSZ-0046] Found 6139 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5898 hold buffers.

Global routing ended without overflow after 15 extra rounds, at 28.1% of the derated resources and 2.49 m of wire.

Figures at SS unless marked, placement estimates up to 4_cts (and for hold at FF after global routing, as the one-corner report estimates), global-route parasitics for setup after global routing:

========================================  ==================  ==================
figure                                    pass-11             pass-12
========================================  ==================  ==================
synthesized cells                         184,761             184,989
cells at 3_place                          198,585             198,579
hold buffers                              5,596               5,898
cells at 5_2_repaired (no taps, macros)   210,026             209,880
area / utilization after global route     35,306 um2 / 56.9%  35,220 um2 / 56.8%
SLVT share of cells                       2.9%                2.7%
setup clk_core at 4_cts (WNS / TNS, ps)   -0.3 / -0.3         -0.3 / -0.3
hold at FF at 4_cts, core / host / sata   -3.4 / -0.3 / -0.0  -20.3 / -0.1 / -0.9
setup after global route, core WNS / TNS  -23.8 / -304        +0.7 / 0
setup after global route, host / sata     +31.4 / +186.1      +55.3 / +194.8
hold at FF after global route             -7.3 / -7.2 / -0.8  -20.3 / -9.4 / -15.4
========================================  ==================  ==================

- Setup after global routing is met in every domain, the first time in any pass.
- Hold at FF was -0.1 ps after the hold session and -20.3 ps after the setup session that follows it. The worst path ends at an SRAM write address (``u_qptr.u_pointers.u_macro/waddr_in[2]``), whose only buffer, ``place31634``, the setup session resized from BUFx2 (LVT) to BUFx3 (SLVT). The tree stage now repairs hold once more after that session, and the setup repairs after hold repair no longer remove buffers (commit 190ac70, not in this pass).
- The hold repairs' margin was written as 0.01 in sessions whose time unit is ps, so they aimed at zero slack. It is 10 ps from commit 0bab513 (not in this pass).
- 280 nets with one pin were reported in repair after global routing (RSZ-0104), against 138 in pass-11. They were not traced.

A hold session at FF alone on the global routes was tried before the route and dropped. In a new session the routes come back from the database's guides with pins left uncovered (GRT-0304 on many nets, EST-0026 on more than 1,000 pins), and hold at FF then read -123.3 ps on clk_host and -137.0 ps on clk_sata at 2,646 endpoints, against -9.4 and -15.4 ps on placement estimates. Repair on those figures would have buffered paths that do not fail, so the session was stopped before it changed anything, and the routed database's misses are left to the ECO.

Detailed route
--------------

The route stage ran three times on the same ``5_2_repaired.odb``, 14 threads, the router alone on the machine:

=========  ============================================  ==============================================================
start      allocator                                     outcome
=========  ============================================  ==============================================================
09:51      glibc, trim threshold 1 MB (ab9c06e)          first iteration 1,307 s and 41.5 GB; stopped by the watch at
                                                         45.3 GB, 80% through the second (``runs/route-5.rst``)
10:45      jemalloc, sized deletes counted (b81eda4)     twelve sized deletes of 40 bytes on blocks of 160 before the
                                                         router started; pin access slowed from 9 to more
                                                         than 49 minutes by the shared counters, so it was stopped
12:14      jemalloc, sized deletes freed by jemalloc's   see below
           record (d74fe95)
=========  ============================================  ==============================================================

The counting run's lines, right after the LEF files were read::

    [INFO ODB-0227] LEF file: .../fakeregfile_64x64.lef, created 1 library cells
    sized_free: delete of 40 bytes on a block of 160
    (eleven more alike)
    [INFO DRT-0149] Reading tech and libs.

jemalloc files a block freed by sized delete under the size that the caller gives, so each of these would put a 160-byte block in the 40-byte bin, and two objects could later share memory. They come between the LEF files and the router's start, while the session reads the Liberty files, the database and the constraints. That fits pass-11's corrupted instance name and its crash in a destructor at exit. Route-3's lab session read the database alone, which would explain why its probe saw no mismatch. The preload now drops the size and lets jemalloc look the block up.

The third start routed the design. Pin access took 4 minutes, and the rows ran::

    detail route: iteration 0 (14 0 3 8 0 8 0.95 1 1) left 48327 violations in 1085 s
    detail route: iteration 1 (14 -2 3 8 8 8 0.95 1 1) left 10288 violations in 1030 s
    detail route: iteration 2 (14 -5 3 8 8 8 0.95 1 1) left 9426 violations in 1085 s
    detail route: iteration 3 (14 0 8 8 32 16 0.95 0 0) left 199 violations in 447 s
    detail route: iteration 4 (14 -1 8 8 32 16 0.95 0 0) left 0 violations in 74 s
    [INFO DRT-0198] Complete detail routing.
    detail route: database written
    peak rss 38.75 GB, exit 0

The end step passed, no swap was used, and the session exited normally, against the DRT-0297 and the crash at exit of pass-11 under plain jemalloc. The route took 1 hour 8 minutes with 2.02 m of wire and 2,471,822 vias, and ``check_antennas`` found no violation. The swap file that was switched on as a guard during this run stayed empty.
