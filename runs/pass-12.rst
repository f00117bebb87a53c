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

Final database and sign-off
---------------------------

``make final gds`` filled the routed database and streamed the GDS in 7 minutes (209,880 cells without fill and taps, 56.76% utilization, SLVT 2.72% of cells). ``signoff run signoff/nsb.toml`` then ran on the clone, whose folder has no copy of the locked files beside it, so ``lock`` was not compared there (N/A). What had ended when this record was written, after 50 minutes:

===========  ======================  ==================================================================
check        result                  figures
===========  ======================  ==================================================================
size         PASS 2 of 2
design       PASS 14 of 14
bench        PASS 15 of 15
coverage     PASS 3 of 3
mutants      PASS 2 of 2
equiv        PASS 6 of 6             final netlist against the synthesized one
gatesim      24 of 25                every test passes on the synthesized and the final netlist from
                                     three random starts and from all ones; the item that fails is the
                                     pending row, which now has nothing under it
crossings    PASS 2 of 2
placement    PASS 4 of 4
lvs          PASS 7 of 7
drc          PASS 3 of 3             the fakeram cells are empty in the GDS, so the SRAMs themselves
                                     are not checked
parasitics   PASS 3 of 3
corners      PASS 11 of 11
grid         PASS 7 of 7
structure    FAIL 4 of 6             30 constant outputs (the AXI address bits 4 to 0, the upper
                                     length bits, size and burst) and 2 unread inputs (``axi_bresp[0]``,
                                     ``axi_rresp[0]``) not yet listed under ``[[allow]]``
electrical   FAIL 6 of 13            slew over 0.32 ns at 417 pins at SS (worst 0.387 ns) and at 68 and
                                     88 pins at TT and FF, among them clock pins of leaf clock gates
                                     (0.399 ns at FF); 7 ``scan_in`` ports with no input buffer
slack        FAIL 30 of 36           setup met in both modes at every corner; hold misses 447 endpoints
                                     at SS (-112.5 ps), 959 at TT and 2,259 at FF (-138.6 ps) in func
===========  ======================  ==================================================================

The worst hold paths run between registers on one leaf of a late branch (``u_host.u_staging.bank_data[4][108]_reg`` to ``bank_data[4][73]_reg/SI`` at SS) and from a clk_sata leaf into ``spare_data`` at FF. The extracted clock report (``make check-clock`` with the finish stage's SPEF) shows why:

==============  =====  =====
figure          SS     FF
==============  =====  =====
insertion core  462.7  318.5
insertion host  609.9  457.3
insertion sata  565.2  439.0
skew core       98.6   68.4
skew host       240.6  205.4
skew sata       206.4  193.4
worst pair      95.1   109.4
==============  =====  =====

Mean arrivals at SS are 414.8, 432.3 and 422.5 ps, so the skew comes from a few late branches. The latest clk_host sink's path at SS::

     12   71.3   34.1   28.2 2511.6 ^ clkbuf_4_6_0_clk_host/Y (BUFx12_ASAP7_75t_SL)
      6   37.3   47.3  146.5 2658.1 ^ clkbuf_leaf_52_clk_host/Y (BUFx12_ASAP7_75t_SL)
      8   16.4   56.0   82.9 2741.0 ^ _301063__copy_5/GCLK (ICGx4_ASAP7_75t_SL)

A BUFx12 that drives 37 fF takes 146.5 ps, and a leaf gate with 16 fF 82.9 ps: the routed wires of the builder's last levels are far slower than the placement estimate on M5, which put these domains at 464 to 474 ps. These wires were not yet traced by layer. The trunk of tree-5 changes only the levels above the taps, so the leaf and cluster nets need their own fix (layer and rule for the builder's lowest nets, or smaller clusters) before the next pass. The stage report of the finish session, with both corners loaded, read hold at FF as -198.3 ps on clk_sata, the divided clocks' mixed latency, and is not used here.

Own checks on the final database (``make checks``, 6 of 6 passed):

- ``SCAN PASS 16 chains shift``, on the chains as reordered by leaf, 3,001 to 3,339 flops a chain.
- ``RESET X PASS every control output known after each reset alone``.
- Utilization 56.76% (52.96% at the floorplan), SLVT 2.72% of cells and 4.17% of cell area.
- Idle power 7.13% of the workload's with standard cells alone (1.738 against 24.376 mW), and 17.58% with the configuration RAM's idle 2.548 mW counted. TT, extracted parasitics, typical-only SRAM views, so an estimate.

Later in the same run, ``rtl`` failed 3 of 6 items: the final netlist's next states differed from the RTL at 34,002 of 52,319 registers, at 11 outputs (``msix_vector`` among them) and at 1,397 macro inputs, with 357 registers of the RTL and 170 unnamed registers of the netlist (``_301354_`` and on) left without a partner. ``equiv`` (final against synthesized) and every gate-level run passed on the same netlist, so the difference lies between the RTL and the synthesized netlist's register names or structure as that check pairs them. The cause was not found in this session.

Still later: ``constrained`` (19 of 19), ``sdc`` (20 of 20) and ``macros`` (15 of 15) passed, and ``clocks`` failed 2 of 16 items, the clock slew at TT in both modes (87.6 ps at ``port_lane[4].sata_completion_data[5]_reg/CLK`` against 60, at 137 of 51,767 pins). The views and their check on this database are in ``runs/views-2.rst``.

``ir`` passed, static, with the M9 straps as ideal sources: 2.23% drop on VDD (15.6 mV worst) and 2.14% on VSS (15.0 mV), against 3%.

The run ended after 2 hours 21 minutes (``routing`` alone took 8,424 s of the run's clock, and passed 5 of 5; ``exceptions`` 3 of 3, ``goals`` 4 of 4)::

    SIGNOFF FAIL nsb (not signed off): 21 passed; failed: gatesim, rtl, structure, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``gatesim`` failed only on its stale pending row, which is gone. ``record`` has no ``runs/signoff.csv`` row yet, since that is written by the release run.
