Leaf cells, root-net tree and chains by leaf (pass-11)
======================================================

A clone of commit f509bdb built with ``make grt THREADS=8``. Its synthesis, floorplan and placement stages had the same input hashes as pass-10's and were taken from it, so the run started at the tree (53 minutes to the repaired database). The tree stage reported::

    clock gate split: 582 of 767 leaf gates split, 3210 copies added
    clock tree: 808 leaf buffers for ungated registers
    scan reorder: leaf changes along the chains 39018 before, 5907 after, 37 idle buffers removed

and hold repair::

    [INFO RSZ-0046] Found 6009 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5596 hold buffers.

Global routing ended without overflow after 20 extra rounds (18 minutes), at 28.8% of the derated resources and 2.55 m of wire (2.72 m in pass-10).

Figures at SS unless marked, placement estimates up to 4_cts and global-route parasitics after:

========================================  ====================  ==================
figure                                    pass-10               pass-11
========================================  ====================  ==================
cells after the tree                      228,397               213,766
hold buffers                              15,517                5,596
cells at 5_2_repaired (no taps, macros)   234,473               210,026
area / utilization after global route     40,494 um2 / 62.3%    35,306 um2 / 56.9%
SLVT share of cells                       8.6%                  2.9%
setup clk_core at 4_cts (WNS / TNS, ps)   -29.0 / -507          -0.3 / -0.3
hold at FF at 4_cts, core / host / sata   -11.0 / -4.4 / -1.1   -3.4 / -0.3 / -0.0
setup after global route, core WNS / TNS  -45.4 / -1,175        -23.8 / -304
setup after global route, host / sata     +7.5 / +139.8         +31.4 / +186.1
hold at FF after global route             -11.0 / -19.8 / -1.4  -7.3 / -7.2 / -0.8
========================================  ====================  ==================

The clock report on 5_2_repaired, on placement estimates (the same tree as tree-4's main3):

==============  =====  =====
figure          SS     FF
==============  =====  =====
insertion core  483.1  337.0
insertion host  474.4  323.2
insertion sata  464.4  332.1
skew core       72.5   61.2
skew host       89.9   70.0
skew sata       73.6   65.4
worst pair      65.6   52.7
==============  =====  =====

Every crossing's registers are within 80 ps at both corners, and every pair of clocks meets setup and hold at SS (worst hold +7.1 ps, clk_sata to clk_host). Insertion still misses 350 and 420 ps at SS, clk_host skew misses 80 ps at SS, and the pairs differ by up to 65.6 ps against about 20.

- The worst setup paths after global routing are again the doorbell decode from ``cq_doorbell_queue[4]_reg`` to ``u_arbiter.not_empty[*]_reg`` (-23.8 ps), which launches from the always-on root behind its balance chain.
- The setup session at SS after hold repair no longer undoes the hold repair: hold at FF was -3.4 ps at 4_cts and -7.3 ps after global routing, against -55.9 ps in pass-8. The remaining misses are left to the ECO on the routed database.
- 138 nets with one pin are reported during repair (RSZ-0104), as in pass-10 (269); they were not traced.

The picture ``runs/pass11_grt.png`` shows the repaired database, cells coloured by unit (grey: tree, repair and hold buffers).

Detailed route
--------------

The route stage of commit 80a9bba ran on this database with 14 threads, the router alone on the machine under jemalloc, in the router's own schedule with workers of 14 gcells (``runs/route-4.rst``). Pin access and track assignment took about 12 minutes and 14 GB. The monitor's samples (``build/nsb/logs/5_route.memory``) and the flow's own lines::

    detail route: iteration 0 (14 0 3 8 0 8 0.95 1 1) left 50727 violations in 1952 s
    detail route: iteration 1 (14 -2 3 8 8 8 0.95 1 1) left 10566 violations in 1646 s

======================  ===========  ===========  ===========  ===========
iteration               batch 1      batch 2      batch 3      batch 4
======================  ===========  ===========  ===========  ===========
0, peak resident (GB)   31.2         33.4         36.4         39.1
1, peak resident (GB)   39.3         38.5         38.4         38.7
======================  ===========  ===========  ===========  ===========

Between batches the resident size fell to 13 to 18 GB. In the second iteration every batch starts with the whole design routed, so each holds about as much as the last batch of the first. No swap was used, and the peak of 39.3 GB stays under the watch's limit of 45 GB on the 48 GB machine, where the stock schedule was projected at about 57 GB (``runs/route-3.rst``). Each of the first two iterations took under 35 minutes, against about four hours for the first iteration of route-2 with swap.

The later rows rip up only near the markers, and went fast::

    detail route: iteration 2 (14 -5 3 8 8 8 0.95 1 1) left 9881 violations in 1339 s
    detail route: iteration 3 (14 0 8 8 32 16 0.95 0 0) left 277 violations in 447 s
    detail route: iteration 4 (14 -1 8 8 32 16 0.95 0 0) left 2 violations in 71 s
    detail route: iteration 5 (14 -2 8 8 32 16 0.95 0 0) left 2 violations in 7 s
    detail route: iteration 6 (14 -3 8 8 32 16 0.95 0 0) left 0 violations in 32 s
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 2070309 um.
    Total number of vias = 2498319.

So the design routed to no violation in seven iterations and 1 hour 38 minutes of routing (1 hour 50 minutes with pin access), with 39.3 GB at most. The rows past the third peaked at about 32 GB. Writing the routes back into the database then failed inside the router's own end step, and the session crashed on exit, so no ``5_route.odb`` was written::

    [ERROR DRT-0297] inst p8uy<garbage> not found in db
    Error: detail_route.tcl, 62 DRT-0297
    Signal 11 received
    ...
    5# grt::FastRouteCore::~FastRouteCore() in /usr/local/bin/openroad.bin

The instance name is corrupted, so the router's copy of the design was damaged by then. On route-3's block the same sequence (one step at size 14, ``drt::step_end``, ``write_db``) wrote its database without error, also under jemalloc. What differs here is the size, the flow's session (libraries and constraints loaded, ``-output_drc``), and a schedule that stopped at no violation. The next attempt runs the same schedule with one of those changed at a time, starting with glibc's allocator (about 5% more memory), and checks the end step on a smaller slice of the flow first.
